# Top level zpr, the spine with eight partitions

include = "signoff/zpr_common.toml"
# make bench-seeds-zpr points source at a copy of the design file per seed
design = "$source/designs/zpr.json"

[vars]
source = "."
# make power-runs-LEVEL sets SS and FF in runs of their own
power_corner = "TT"

[files]
synth = "build/zpr/synth/zpr.v"
def = "build/zpr/layout/final.def"
gds = "build/zpr/layout/final.gds"

# Power at the typical corner on the bench's workload; each partition counts
# at its own run's figure
[power]
corner = "$power_corner"

# Release 1.5 goals against release 1.4's layout (run 55): the spine's logic
# power 10% below 9.875 mW and no more cell area than 6,200.7 um2. The hold
# delay cells (at most 760) are counted by make hold-cells.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 8.888

[[goal]]
figure = "cell_area_um2"
max = 6200.7

# Faults of the registers that only the bench's retry and carry cases
# catch or were written to catch
[[fault]]
patch = "tests/faults/lock_status_before_carry.patch"
fails = "bench:run/test=cfg_lock"

[[fault]]
patch = "tests/faults/refusal_kept.patch"
fails = "bench:run/test=cfg_lock"

[[fault]]
patch = "tests/faults/refused_ctrl_enable.patch"
fails = "bench:run/test=cfg_lock"

# The pairing unit's two-pixel list and the dispatcher's hold on it, which
# only the case that follows the turnaround run catches
[[fault]]
patch = "tests/faults/third_pixel_withheld.patch"
fails = "bench:run/test=turnaround"

# Release 1.7's match of a result's buffer and pixel number to the head's
[[fault]]
patch = "tests/faults/repeated_number_taken.patch"
fails = "bench:run/test=reset_cross"

# The pairing unit's job counts, which only the simulation assertions that
# make bench-assertions evaluates catch
[[fault]]
name = "job_count_kept"
patch = "tests/faults/job_count_kept.patch"
command = "make bench-assertions"
says = "bench assertions: FAIL"

# Faults planted in the top's files, each caught by an own check of make
# signoff. CHECK_ONLY=1 runs a check on the files already built.
[[fault]]
name = "power_table_sum"
build = "python3 tests/faults/top_power_sum.py"
command = "make power-report-zpr CHECK_ONLY=1 POWER_RUN_zpr_tt=build/power_inputs/zpr POWER_RUN_zpr_group_tt=build/power_inputs/zpr_group"
says = "the classes sum to"
needs = ["build/power_inputs/zpr/power/*", "build/power_inputs/zpr/activity/activity.tcl", "build/zpr/layout/final.v",
  "build/power_inputs/zpr_group/power/*", "build/power_inputs/zpr_group/activity/activity.tcl"]

[[fault]]
name = "activity_clock"
build = "python3 tests/faults/top_activity_clock.py"
command = "make power-activity CHECK_ONLY=1 POWER_RUN_zpr_tt=build/power_inputs/zpr POWER_RUN_zpr_group_tt=build/power_inputs/zpr_group"
says = "no activity for the clock port clk"
needs = ["build/power_inputs/zpr/power/*", "build/power_inputs/zpr/activity/activity.tcl",
  "build/power_inputs/zpr_group/power/*", "build/power_inputs/zpr_group/activity/activity.tcl"]

[[fault]]
name = "tree_insertion"
build = "python3 tests/faults/top_tree_insertion.py"
command = "make tree-balance CHECK_ONLY=1"
says = "tree balance: FAIL"
needs = ["build/zpr/layout/5_cts.odb", "build/zpr_group/views/zpr_group_*_budget.lib"]

[[fault]]
name = "port_budget"
build = "python3 tests/faults/top_port_budget.py"
command = "make port-budgets CHECK_ONLY=1"
says = "1 over budget"

[[fault]]
name = "view_arc"
build = "python3 tests/faults/top_view_arc.py"
command = "make view-arcs CHECK_ONLY=1"
says = "view arcs: FAIL zpr slow clk max arc"
needs = ["build/zpr/views/zpr_*.lib", "build/zpr_group/views/zpr_group_*.lib"]

[[fault]]
name = "flop_scan_enable"
build = "python3 tests/faults/top_flop_scan_enable.py"
command = "make scan-sim-zpr CHECK_ONLY=1"
says = "FAIL zpr: 1 of 59 chains failed"
needs = ["build/zpr/layout/final.v", "build/zpr_group/layout/final.v"]

[[fault]]
name = "spare_master"
build = "python3 tests/faults/top_spare_master.py"
command = "make spare-table-zpr CHECK_ONLY=1"
says = "master NAND2x1_ASAP7_75t_L, the settings give NAND2xp5_ASAP7_75t_L"
needs = ["build/zpr/layout/final.def"]

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/top_slvt_share.py"
command = "make slvt-zpr CHECK_ONLY=1"
says = "FAIL SLVT share"
needs = ["build/zpr/layout/final.v"]

[[fault]]
name = "hold_cells"
build = "python3 tests/faults/top_hold_cells.py"
command = "make hold-cells CHECK_ONLY=1"
says = "FAIL hold delay cells"
needs = ["build/zpr/layout/final.v", "build/zpr_group/layout/final.v"]

[[fault]]
name = "floorplan_channel"
build = "python3 tests/faults/top_floorplan_channel.py"
command = "make check-floorplan-zpr CHECK_ONLY=1"
says = "FAIL channels"
needs = ["build/zpr/layout/1_floorplan.def", "build/zpr/layout/4_place.def"]

[[fault]]
name = "latency_entry"
build = "python3 tests/faults/top_latency_entry.py"
command = "make latency-table CHECK_ONLY=1"
says = "12 cycles, more than 11"

[[fault]]
name = "handoff_stale"
build = "python3 tests/faults/top_handoff_stale.py"
command = "make handoff CHECK_ONLY=1"
says = "reports older than their level's netlist or SPEF"
needs = ["build/zpr_group/layout/final.gds", "build/zpr_group/layout/final.v", "build/zpr_group/views/zpr_group_*.lib",
  "build/zpr/layout/final.gds", "build/zpr/layout/final.v", "build/zpr/views/zpr_*.lib", "build/flat/*.spef"]
