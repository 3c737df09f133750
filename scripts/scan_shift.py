#!/usr/bin/env python3
"""Scan shift simulation of a routed netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time

GROUPS = 8
GROUP_CHAINS = 6
KIT_MODEL_FILES = ["AO", "INVBUF", "OA", "SIMPLE"]
CELL = re.compile(r"^(\s*)([A-Za-z]\w*)_ASAP7_75t_(?:L|R|SL)(\s)")
NO_FUNCTION = re.compile(r"^\s*(?:FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
SPARE_FLOP = re.compile(r"^\s*SDFH\w*\s+(spare_\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)")
STATEMENT = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONSTANT = re.compile(r"^\d*'[bBhHdD]")
FLAVOUR = re.compile(r"_ASAP7_75t_(?:L|R|SL)$")
RESULT = re.compile(r"^chain (\d+): listed (\d+), measured (-?\d+), inverting (\d+) of (\d+), mismatches (\d+) -> (PASS|FAIL)$", re.M)

# Clock gates, the buffers and inverters allowed between scan_en and a
# gate's test enable, and the output pins named in a failure
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(?:BUFx|HB\d)")
INVERTER = re.compile(r"^INVx")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# Held ports in shift mode
HELD_HIGH = ["scan_mode", "scan_en", "rst_n", "presetn"]
CLOCKS = ["clk", "pclk"]


def say(message):
    print(f"scan-sim: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} is missing: {path}")
    return path


def newest_netlist(layout):
    final = os.path.join(layout, "final.v")
    if os.path.isfile(final):
        return final
    staged = [name for name in os.listdir(layout) if re.match(r"\d+_.*\.v$", name)] if os.path.isdir(layout) else []
    if not staged:
        return final
    staged.sort(key=lambda name: (int(name.split("_")[0]), os.path.getmtime(os.path.join(layout, name))))
    return os.path.join(layout, staged[-1])


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "chain" or len(fields) < 4:
                fail(f"{path}: unreadable line: {line.strip()}")
            index = int(fields[1])
            if index in chains:
                fail(f"{path}: chain {index} is listed twice")
            chains[index] = {"clock": fields[2], "length": int(fields[3])}
    if not chains:
        fail(f"{path}: no chains")
    return chains


def module_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{module}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"{path}: module {module} is missing")
    body = match.group(1)
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        width = int(high) - int(low) + 1 if high else 1
        ports[name] = (direction, width)
    return ports, text


def scan_flop_count(text, module):
    match = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.M | re.S)
    body = match.group(1)
    spares = SPARE_FLOP.findall(body)
    total = sum(1 for master in INSTANCE.findall(body) if master.startswith("SDFH"))
    return total - len(spares), spares


# Spare flip-flops are on no chain: each of their inputs must be on the
# cluster's tie-low net.
def check_spare_flops(where, spares):
    for name, pins in spares:
        cluster = re.match(r"spare_(\w+?)_SDFF_\d+$", name)
        connections = dict(PIN.findall(pins))
        tie = f"spare_{cluster.group(1)}_tielo" if cluster else None
        for pin in ["CLK", "D", "SE", "SI"]:
            if connections.get(pin) != tie:
                fail(f"{where}: spare flip-flop {name} has {pin} on {connections.get(pin)}, not its tie-low net")
    say(f"{where}: {len(spares)} spare flip-flops off the chains, clock, data and scan inputs tied low")


def module_body(text, module):
    match = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"module {module} is missing")
    return match.group(1)


def test_enable_source(net, port, ports, buffers, drivers):
    """Follow a net back through buffers; give the cell count on reaching the port, or why not."""
    seen = set()
    inverters = 0
    while net != port:
        if net in buffers:
            if net in seen:
                return None, f"{net} is in a loop of buffers"
            seen.add(net)
            _, master, net = buffers[net]
            inverters += bool(INVERTER.match(master))
            continue
        if not net:
            reason = "unconnected"
        elif CONSTANT.match(net):
            reason = f"tied to {net}"
        elif net.split("[")[0] in ports:
            reason = f"on port {net}"
        elif net in drivers:
            name, master, pin = drivers[net][0]
            reason = f"on {net}, driven by {name} ({master} pin {pin})"
        else:
            reason = f"on {net}, which no cell output drives"
        if seen:
            reason += f", after {len(seen)} buffer stage{'s' if len(seen) != 1 else ''}"
        return None, reason
    if inverters % 2:
        return None, f"on the inverse of scan_en, through {inverters} inverter{'s' if inverters != 1 else ''}"
    return len(seen), None


# A clock gate whose test enable is not scan_en stays closed in shift, so
# the chains through its registers stop. Check each gate's SE, and at the top
# each partition's scan_en pin, back to the level's scan_en port through
# buffers only. Repair builds the scan_en tree of buffers and inverter pairs,
# so an inverter counts as a buffer when the path holds an even number.
def check_clock_gates(where, text, module, ports):
    body = module_body(text, module)
    buffers = {}
    drivers = {}
    gates = []
    partitions = []
    for master, name, pins in STATEMENT.findall(body):
        connections = dict(PIN.findall(pins))
        kind = FLAVOUR.sub("", master)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append((name, master, pin))
        if (BUFFER.match(kind) or INVERTER.match(kind)) and FLAVOUR.search(master) and connections.get("Y"):
            buffers[connections["Y"]] = (name, master, connections.get("A", ""))
        elif GATE.match(kind) and FLAVOUR.search(master):
            gates.append((name, master, connections.get("SE", "")))
        elif master == "zpr_group":
            partitions.append((name, master, connections.get("scan_en", "")))

    # Compare with a plain count, so that a statement the pattern misses fails.
    listed = sum(1 for master in INSTANCE.findall(body) if GATE.match(master) and FLAVOUR.search(master))
    if listed != len(gates):
        fail(f"{where}: {listed} clock gates in the netlist, {len(gates)} read")

    # Trace every gate and partition pin.
    faults = []
    depths = []
    for name, master, net in gates + partitions:
        pin = "scan_en" if master == "zpr_group" else "SE"
        depth, reason = test_enable_source(net, "scan_en", ports, buffers, drivers)
        if reason:
            faults.append(f"{where}: {name} ({master}) has {pin} {reason}, not on scan_en")
        else:
            depths.append(depth)
    for fault in faults:
        say(f"clock gate {fault}")
    if faults:
        fail(f"{where}: {len(faults)} of {len(gates) + len(partitions)} test enables not on scan_en")
    text = f"{where}: {len(gates)} clock gates"
    if partitions:
        text += f" and {len(partitions)} partition scan_en pins"
    say(f"{text} on scan_en, through at most {max(depths, default=0)} buffers and inverters")
    return len(gates)


def copy_netlist(source, target, masters):
    # Map every Vt to the RVT models and drop cells without function.
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if NO_FUNCTION.match(line):
                dropped += 1
                continue
            match = CELL.match(line)
            if match:
                masters.add(match.group(2))
                line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_R{match.group(3)}{line[match.end():]}"
            writer.write(line)
    return dropped


def kit_models(kit_dir, out_dir):
    # Strip the sequential primitives, which the simulator can't read and no
    # combinational cell uses.
    files = []
    defined = set()
    for kind in KIT_MODEL_FILES:
        matches = sorted(name for name in os.listdir(kit_dir) if name.startswith(f"asap7sc7p5t_{kind}_RVT_TT") and name.endswith(".v"))
        if not matches:
            fail(f"no {kind} RVT model in {kit_dir}")
        with open(os.path.join(kit_dir, matches[-1])) as handle:
            text = handle.read()
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
        defined.update(re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", text, re.M))
        target = os.path.join(out_dir, f"cells_{kind.lower()}.v")
        with open(target, "w") as handle:
            handle.write(text)
        files.append(target)
    return files, defined


def sequential_models(masters, defined, target):
    lines = ["// Scan flops and clock gates for simulation", "", "`timescale 1ns / 1ps", ""]
    missing = []
    for master in sorted(masters):
        name = f"{master}_ASAP7_75t_R"
        if master.startswith("SDFH"):
            lines += [
                f"module {name} (output reg QN, input D, input SE, input SI, input CLK);",
                "  always @(posedge CLK) QN <= ~(SE ? SI : D);",
                "endmodule",
                "",
            ]
        elif master.startswith("ICG"):
            lines += [
                f"module {name} (output GCLK, input ENA, input SE, input CLK);",
                "  ICGx2_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                "endmodule",
                "",
            ]
        elif master not in defined:
            missing.append(master)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


def testbench(target, dut, ports, chains, parameters):
    width = ports["scan_in"][1]
    lengths = ", ".join(str(chains[index]["length"]) for index in range(width))
    connections = []
    for name, (direction, size) in sorted(ports.items()):
        if name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name in HELD_HIGH:
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({size}'d0)")
        else:
            connections.append(f".{name}()")
    port_list = ",\n    ".join(connections)
    fill = parameters["fill"]
    burst = parameters["burst"]
    cycles = parameters["cycles"]
    text = f"""// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = {width};
  localparam int FILL = {fill};
  localparam int BURST = {burst};
  localparam int CYCLES = {cycles};
  localparam int LENGTHS [CHAINS] = '{{{lengths}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  {dut} dut (
    {port_list}
  );

  // Zeros to fill, a marked burst, zeros again
  function automatic bit pattern(int chain, int cycle);
    int unsigned mix;
    if (cycle < FILL || cycle >= FILL + BURST) return 1'b0;
    if (cycle == FILL) return 1'b1;
    mix = (cycle * 32'd2654435761) ^ (chain * 32'd40503) ^ 32'h5bd1e995;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'd2246822519;
    return mix[13];
  endfunction

  int mismatches [CHAINS];
  int arrival [CHAINS];
  bit settled [CHAINS];
  int errors;

  initial begin
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      arrival[chain] = -1;
    end
    $display("shift: %0d chains, %0d cycles", CHAINS, CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // drive this cycle's bits
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #4;

      // compare what the previous edges shifted out
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        bit expected;
        length = LENGTHS[chain];
        if (cycle == FILL) begin
          settled[chain] = scan_out[chain];
        end
        if (cycle > FILL && arrival[chain] < 0 && scan_out[chain] !== settled[chain]) begin
          arrival[chain] = cycle - FILL;
        end
        if (cycle >= length) begin
          expected = pattern(chain, cycle - length) ^ length[0];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
      end
      if (cycle % 500 == 0) begin
        $display("shift: cycle %0d of %0d", cycle, CYCLES);
      end

      // clock edge
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end

    // report each chain
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = mismatches[chain] == 0 && arrival[chain] == LENGTHS[chain] && settled[chain] == LENGTHS[chain][0];
      if (!good) errors++;
      $display("chain %0d: listed %0d, measured %0d, inverting %0d of %0d, mismatches %0d -> %s",
               chain, LENGTHS[chain], arrival[chain], settled[chain], LENGTHS[chain] % 2,
               mismatches[chain], good ? "PASS" : "FAIL");
    end
    $display("shift: %0d of %0d chains failed", errors, CHAINS);
    $finish;
  end

endmodule
"""
    with open(target, "w") as handle:
        handle.write(text)


def run(command, log_path, what, limit):
    say(f"{what}: {' '.join(shlex.quote(part) for part in command)}")
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        # Kill a run that hangs, since a time-out must fail.
        timer = threading.Timer(limit, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith(("shift:", "%Error", "Error")):
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
        timer.cancel()
    elapsed = time.time() - start
    say(f"{what}: exit {status} after {elapsed:.0f} s, log {log_path}")
    if elapsed >= limit:
        fail(f"{what} timed out after {limit} s")
    if status != 0:
        fail(f"{what} exited with {status}")
    return elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["zpr_group", "zpr"], required=True)
    parser.add_argument("--netlist", help="netlist of the level, by default its newest layout netlist")
    parser.add_argument("--chains", help="chain list of the level")
    parser.add_argument("--group-netlist", default="build/zpr_group/layout/final.v")
    parser.add_argument("--group-chains", default="build/zpr_group/layout/scan_chains.txt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--compiler", default="verilator", help="command that compiles the simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--compile-limit", type=int, default=1200, help="seconds")
    parser.add_argument("--run-limit", type=int, default=600, help="seconds")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    kit_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    if not os.path.isdir(kit_dir):
        fail(f"cell models are missing: {kit_dir}")
    models_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "models")
    icg_model = need_file(os.path.normpath(os.path.join(models_dir, "icg_asap7.sv")), "clock gate model")
    ram_model = need_file(os.path.normpath(os.path.join(models_dir, "fakeram_256x64.sv")), "memory model")

    # chain lists and netlists
    partition_level = args.level == "zpr_group"
    group_netlist = need_file(args.netlist if partition_level and args.netlist else args.group_netlist, "partition netlist")
    group_chains = read_chains(need_file(args.chains if partition_level and args.chains else args.group_chains, "partition chain list"))
    if sorted(group_chains) != list(range(GROUP_CHAINS)):
        fail(f"partition chains are {sorted(group_chains)}, not 0 to {GROUP_CHAINS - 1}")
    if partition_level:
        netlist = group_netlist
        chains = group_chains
    else:
        netlist = need_file(args.netlist or newest_netlist("build/zpr/layout"), "top netlist")
        top_chains = read_chains(need_file(args.chains or os.path.join(os.path.dirname(netlist), "scan_chains.txt"), "top chain list"))
        chains = dict(top_chains)
        # Give partition g's chain k the top's bit 6g + k.
        for group in range(GROUPS):
            for index, chain in group_chains.items():
                chains[GROUP_CHAINS * group + index] = chain
    say(f"level {args.level}, netlist {netlist}")

    # every port and chain present
    ports, text = module_ports(netlist, args.level)
    for name in ["scan_in", "scan_out", "scan_en", "scan_mode", "clk"]:
        if name not in ports:
            fail(f"{netlist}: port {name} is missing")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        fail(f"scan_in has {width} bits, scan_out {ports['scan_out'][1]}")
    if sorted(chains) != list(range(width)):
        fail(f"chains listed are {sorted(chains)}, the netlist has {width}")

    # every scan flop on a listed chain, every clock gate open in shift
    if partition_level:
        counts = [("partition", scan_flop_count(text, "zpr_group"), sum(chain["length"] for chain in group_chains.values()))]
        check_clock_gates("partition", text, "zpr_group", ports)
    else:
        group_ports, group_text = module_ports(group_netlist, "zpr_group")
        counts = [
            ("top", scan_flop_count(text, "zpr"), sum(chain["length"] for chain in top_chains.values())),
            ("partition", scan_flop_count(group_text, "zpr_group"), sum(chain["length"] for chain in group_chains.values())),
        ]
        if "scan_en" not in group_ports:
            fail(f"{group_netlist}: port scan_en is missing")
        top_gates = check_clock_gates("top", text, "zpr", ports)
        group_gates = check_clock_gates("partition", group_text, "zpr_group", group_ports)
        say(f"top: {top_gates + GROUPS * group_gates} clock gates in all, {top_gates} in the spine "
            f"and {group_gates} in each of {GROUPS} partitions")
        del group_text
    del text
    for where, (flops, spares), listed in counts:
        check_spare_flops(where, spares)
        say(f"{where}: {flops} scan flops, {listed} on the listed chains")
        if flops != listed:
            fail(f"{where}: {flops} scan flops but the chains list {listed}")

    # netlist copies and models
    masters = set()
    copies = []
    sources = {"zpr_group": netlist} if partition_level else {"zpr_group": group_netlist, "zpr": netlist}
    for module, source in sources.items():
        target = os.path.join(args.out, f"{module}_netlist.v")
        dropped = copy_netlist(source, target, masters)
        say(f"copied {source} to {target}, {dropped} fill and tap cells left out")
        copies.append(target)
    cell_files, defined = kit_models(kit_dir, args.out)
    sequential = os.path.join(args.out, "cells_sequential.v")
    sequential_models(masters, defined, sequential)

    # testbench
    longest = max(chain["length"] for chain in chains.values())

    # Make the burst twice the longest chain, so that for a whole chain length
    # every flop holds random data at once. A gate whose functional enable is
    # then low (its reset and gate_en flops at 1, its unit idle) must be held
    # open by scan_en, or its registers drop bits.
    parameters = {"fill": longest + 16, "burst": 2 * longest}
    parameters["cycles"] = parameters["fill"] + longest + parameters["burst"] + 16
    bench = os.path.join(args.out, "scan_tb.sv")
    testbench(bench, args.level, ports, chains, parameters)
    say(f"{width} chains, longest {longest}, {parameters['cycles']} shift cycles")

    # compile and run
    binary_dir = os.path.join(args.out, "obj")
    compile_command = shlex.split(args.compiler) + [
        "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
        "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", "scan_tb", "--Mdir", binary_dir, "-o", "scan_sim",
        "--threads", "1", "--build-jobs", str(args.threads), "--verilate-jobs", str(args.threads),
        "-CFLAGS", "-O1",
        icg_model, ram_model, sequential, *cell_files, *copies, bench,
    ]
    compile_seconds = run(compile_command, os.path.join(args.out, "compile.log"), "compile", args.compile_limit)
    sim_log = os.path.join(args.out, "sim.log")
    sim_seconds = run([os.path.join(binary_dir, "scan_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], sim_log, "simulate", args.run_limit)

    # judge every chain
    with open(sim_log) as handle:
        results = {int(match[0]): match for match in RESULT.findall(handle.read())}
    failures = 0
    for index in range(width):
        if index not in results:
            say(f"chain {index}: no result")
            failures += 1
            continue
        _, listed, measured, inverting, expected, mismatches, verdict = results[index]
        say(f"chain {index} ({chains[index]['clock']}): listed {listed}, measured {measured}, "
            f"inverting {inverting} (expected {expected}), mismatches {mismatches}: {verdict}")
        if verdict != "PASS":
            failures += 1
    say(f"compile {compile_seconds:.0f} s, simulation {sim_seconds:.0f} s, total {time.time() - started:.0f} s")
    if failures:
        say(f"FAIL {args.level}: {failures} of {width} chains failed")
        sys.exit(1)
    say(f"PASS {args.level}: {width} chains")


if __name__ == "__main__":
    main()
