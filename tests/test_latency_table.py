# Latency table checks

import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "latency_table.py")


def bench_log(up, down, verdict="BENCH PASS"):
    lines = ["[100] latency batch 7 read"]
    for chirp, table in (("up", up), ("down", down)):
        lines.append(f"read latency in cycles, {chirp} chirp (rows are banks, columns groups 0 to 7)")
        for bank, row in enumerate(table):
            lines.append(f"  bank {bank}:" + "".join(f" {value:>2}" for value in row))
    lines += ["FIGURE read_latency_cycles 8", verdict]
    return "\n".join(lines) + "\n"


def flat(value):
    return [[value] * 8 for _ in range(8)]


def run(tmp_path, text, bound=11):
    log = tmp_path / "run.log"
    log.write_text(text)
    out = tmp_path / "table.rpt"
    result = subprocess.run([sys.executable, SCRIPT, "--log", str(log), "--out", str(out), "--max", str(bound)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout, out.read_text() if out.exists() else ""


# passing table

def test_equal_table_passes(tmp_path):
    code, output, table = run(tmp_path, bench_log(flat(8), flat(8)))
    assert code == 0
    assert "all 128 entries equal 8 cycles" in table


# failing tables

def test_unequal_entry_fails(tmp_path):
    up = flat(8)
    up[3][5] = 9
    code, output, _ = run(tmp_path, bench_log(up, flat(8)))
    assert code == 1
    assert "latencies differ" in output


def test_entry_over_bound_fails(tmp_path):
    code, output, _ = run(tmp_path, bench_log(flat(12), flat(12)))
    assert code == 1
    assert "more than 11" in output


def test_missing_row_fails(tmp_path):
    code, output, _ = run(tmp_path, bench_log(flat(8)[:7], flat(8)))
    assert code == 1
    assert "no row for bank 7" in output


def test_unseen_entry_fails(tmp_path):
    down = flat(8)
    down[0][0] = "-"
    code, output, _ = run(tmp_path, bench_log(flat(8), down))
    assert code == 1
    assert "unread entries" in output


def test_missing_table_fails(tmp_path):
    text = bench_log(flat(8), flat(8)).replace("down chirp", "other chirp")
    code, output, _ = run(tmp_path, text)
    assert code == 1
    assert "no down-chirp table" in output


def test_failed_bench_fails(tmp_path):
    code, output, _ = run(tmp_path, bench_log(flat(8), flat(8), verdict="BENCH FAIL: timeout"))
    assert code == 1
    assert "did not pass" in output
