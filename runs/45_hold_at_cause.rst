Run 45: frozen outlines, scan chains along the clock tree, hold margin per mode
===============================================================================

Hold repair added about 2,500 delay cells to each partition and 1,400 to the
top, about 21,500 over the die, and most of them sat on ``QN`` to ``SI``
connections of the scan chains. Those connections also toggle in functional
mode. This run finds the cause, fixes it, and freezes both outlines.

Frozen outlines
---------------

The partition's floorplan derived its outline from the synthesized area on
every run, so any later netlist would have moved the partition's pins and the
top with them. The settings now hold the outlines at RTL freeze as figures:
the partition's die 153.360 x 77.760 um and core 151.200 x 75.600 um, the
top's die 358.884 x 328.860 um, its channels of 5.184 um and its spine of
50.004 um. The floorplan stage reports the utilization that results,
56.0% of the partition core, and stops when the top's figures do not fit the
partition. Both floorplans came out byte for byte as before. The floorplan
check now fails on an outline that differs from its figures. With the
partition's die set to 153.414 um in a scratch copy of the settings it gave::

   FAIL outline die_width 153.360, die_height 77.760, core_width 151.200, core_height 75.600 um, frozen 153.414, 77.760, 151.200, 75.600
   check_floorplan: 1 failed

and with the top's channel set to 5.376 um::

   FAIL channels 5.184, 5.184, 5.184 um, frozen 5.376

The locked limits of both levels now carry goals on die area, 11,930 um2 and
118,030 um2, against 11,925.3 and 118,022.6 um2.

Cause of the hold repair
------------------------

The clock tree stage now reports hold slack at FF by kind of register input,
right after the tree and before any repair (partition, margin 15 ps)::

   hold after the tree: kind             pins      <15       <0     worst
   hold after the tree: macro input       300      110       25      -4.5
   hold after the tree: flop D           4798      224      197     -48.7
   hold after the tree: flop SE          4798        0        0      19.7
   hold after the tree: flop SI          4798     1720      126     -40.0

The chains were stitched by location after a first global placement, before
the tree existed. Neighbours on a chain therefore sat on different leaves of
the tree as often as not. A typical shift path at FF, read before repair::

   127.0  clock network delay, launch   u_fit.last_power[0][45]/CLK
    29.9  clock to QN
     0.1  wire to u_ctrl.coef_bin_down[3]/SI
   154.4  clock network delay, capture
     8.0  hold uncertainty
    -6.4  clock reconvergence pessimism
     7.3  library hold time
    -6.2  slack (VIOLATED), 21.2 ps short of the 15 ps repair margin

The hop sees 21 ps of skew between leaves after the common path is
removed. With a clock-to-output of about 30 ps, the 8 ps hold uncertainty,
a hold time of 3 to 6 ps and the 15 ps repair margin, any hop that is captured
later than it is launched needs a delay cell. The scan input's own hold time
is small and not the cause. The 15 ps margin, meant for functional paths
inside a partition, also applied to the shift paths.

The remaining functional misses are mostly port inputs. Their minimum input
delay is 0 from the mean clock arrival, and the port registers sit on leaves
up to about 22 ps later than the mean at FF, so each needs some delay. That
follows from the port budgets and was left as it is.

Fix
---

Once the tree is built, the clock tree stage stitches the chains of each
domain again: flops are handed to the domain's chains by clock leaf, in bands
along the core, and each chain runs from its latest leaf to its earliest,
flops of one leaf in order of distance. The chain ports, lengths and the
first-stage rule for synchronizers are kept. Hold repair then runs twice:
functional paths with their margin (15 ps partition, 10 ps top), and the
paths into the scan inputs with a shift margin (8 ps and 5 ps). The reasons
stand in the settings and the plan.

After the reorder the same report gave::

   hold after reordering: flop SI          4798       71        5     -50.8

The five left under zero are the chain heads, where the scan input port's
minimum delay of 0 meets the chain's latest leaf.

The first attempt broke the function. The partition's whole sign-off run
failed equivalence (36 registers of lane 4 read another flop), and the
gate-level runs failed with it::

   FAIL  equiv        5 of 6 items passed, 213 s
           fail registers: 36 of 4798 registers' next states differ from the synthesised netlist: g_lane[4].u_lane.state1[0], ...
   FAIL  gatesim      8 of 16 items passed, 844 s

The reorder took the tail of each chain as the first repeater after the old
last flop. Repair had turned that repeater into an inverter pair whose first
inverter also fed an OR gate, so moving its input to the new last flop changed
the OR gate's input. The tail is now the input of the buffer that drives the
scan output, and old repeaters are removed only where they drive nothing.
The project's equivalence run then passed on the partition's final netlist.

Results
-------

Delay cells are the instances that hold repair inserted, counted by
``scripts/cell_count.py --hold-cells``, with those whose output reaches a scan
input.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 43
     - Run 45
   * - hold delay cells, partition (on scan paths)
     - 2,516 (1,928)
     - 656 (25)
   * - hold delay cells, top (on scan paths)
     - 1,373 (781)
     - 644 (26)
   * - hold delay cells, whole die
     - 21,501
     - 5,892
   * - partition hold at FF, worst into SI / elsewhere
     - +12.9 / +15.6 ps
     - +9.1 / +16.7 ps
   * - partition hold at SS, worst into SI / elsewhere
     - +34.5 / +41.7 ps
     - +26.5 / +56.9 ps
   * - top hold at FF, worst into SI / elsewhere
     - +10.4 / +18.5 ps
     - +12.6 / +9.8 ps
   * - top hold at SS, worst into SI / elsewhere
     - +31.0 / +42.0 ps
     - +37.2 / +27.5 ps
   * - partition setup, func SS
     - +45.2 ps
     - +71.1 ps
   * - top setup, func SS
     - +103.7 ps
     - +44.1 ps
   * - partition power, TT
     - 34.8 mW
     - 34.5 mW
   * - chains, partition
     - six of 800, 800, 800, 800, 800, 798
     - unchanged
   * - chains, top spine
     - nine of 836 and one of 829 on clk, 83 on pclk
     - unchanged

The hold figures are the same in both modes, because the timer checks the
scan inputs in functional mode too. The sign-off runs time every endpoint
with the same clocks in ``func`` and ``shift``, so the modes differ only in
setup.

The top's worst setup is now a functional-mode path from ``scan_in[26]``
into the partition's ``scan_in[2]``, whose chain starts at its latest clock
leaf rather than next to the port. Functional mode gives scan ports 40% of
the core period, and the path meets it with 44 ps to spare. In shift mode
the same path has 10 ns.

Both levels were rebuilt and run whole with sign-off 1.6d, the partition
first, at commit dc027d3::

   SIGNOFF PASS zpr_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN zpr (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Both whole runs wrote their figures with ``--record``, so the record item
reads not applicable. Both goals on die area passed. The top's open item is
the mutant row, unchanged at 25 of 30 with the same five survivors. The scan
shift simulation passed on all 59 chains of the new layouts.
