# Lane-group partition zpr_group

include = "signoff/zpr_group.limits.toml"
# make bench-seeds-zpr_group points source at a copy of the design file per seed
design = "$source/designs/zpr_group.json"

[vars]
source = "."
# make power-runs-LEVEL sets SS and FF in runs of their own
power_corner = "TT"

[files]
synth = "build/zpr_group/synth/zpr_group.v"
def = "build/zpr_group/layout/final.def"
gds = "build/zpr_group/layout/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/zpr_group.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zpr_group.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added in the layout"

# Partition port budgets, set once for the eight placed contexts: every
# group gets 55% of the period or more, the scan ports 75%
[[timing.port]]
name = "scan_*"
input_pct = [0, 75]
output_pct = [0, 75]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset synchronizer to bypass and its clock gates open on scan_en, so scan_mode is read only at the top; the port keeps every partition's test interface the same as the top's scan controls"

# Power at the typical corner on the bench's workload
[power]
corner = "$power_corner"

# Release 1.5 goals against release 1.4's layout (run 53): the logic's power
# 10% below 12.229 mW, no more cell area than 4,122.2 um2, setup +10 ps
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 11.006

[[goal]]
figure = "cell_area_um2"
max = 4122.2

[[goal]]
figure = "setup_slack_ns"
min = 0.010

# Faults planted in the partition's files, each caught by an own check of
# make signoff. CHECK_ONLY=1 runs a check on the files already built.
[[fault]]
name = "power_table_ghost"
build = "python3 tests/faults/group_power_ghost.py"
command = "make power-report-zpr_group CHECK_ONLY=1 POWER_RUN_zpr_group_tt=build/power_inputs/zpr_group"
says = "instances of the table are not in the netlist"
needs = ["build/power_inputs/zpr_group/power/*", "build/power_inputs/zpr_group/activity/activity.tcl",
  "build/zpr_group/layout/final.v"]

[[fault]]
name = "gate_test_enable"
build = "python3 tests/faults/group_gate_test_enable.py"
command = "make scan-sim-zpr_group CHECK_ONLY=1"
says = "test enables not on scan_en"
needs = ["build/zpr_group/layout/final.v"]

[[fault]]
name = "spare_master"
build = "python3 tests/faults/group_spare_master.py"
command = "make spare-table-zpr_group CHECK_ONLY=1"
says = "master SDFHx2_ASAP7_75t_L, the settings give SDFHx1_ASAP7_75t_L"
needs = ["build/zpr_group/layout/final.def"]

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/group_slvt_share.py"
command = "make slvt-zpr_group CHECK_ONLY=1"
says = "FAIL SLVT share"
needs = ["build/zpr_group/layout/final.v"]

[[fault]]
name = "floorplan_utilization"
build = "python3 tests/faults/group_floorplan_utilization.py"
command = "make check-floorplan-zpr_group CHECK_ONLY=1"
says = "FAIL floorplan utilization"
needs = ["build/zpr_group/layout/1_floorplan.def", "build/zpr_group/layout/4_place.def"]

[[fault]]
name = "utilization_figure"
build = "python3 tests/faults/group_utilization_figure.py"
command = "make utilization CHECK_ONLY=1"
says = "utilization: no floorplan figure"
needs = ["build/zpr_group/layout/1_floorplan.def", "build/zpr_group/layout/4_place.def",
  "build/zpr/layout/1_floorplan.def", "build/zpr/layout/4_place.def"]

[[fault]]
name = "mutant_proof"
patch = "tests/faults/group_mutant_proof.patch"
command = "make mutant-proofs CHECK_ONLY=1"
says = "the mutant is different, expected equivalent"
needs = ["build/lib/*.lib"]

[[fault]]
name = "readback_uncertainty"
build = "python3 tests/faults/group_readback_uncertainty.py"
command = "make sdc-readback CHECK_ONLY=1 READBACK_CASES=zpr_group:func:slow"
says = "readback: FAIL, 1 of 1 cases differ"
needs = ["build/zpr_group/layout/final.v", "build/zpr/layout/final.v", "build/flat/zpr_group.spef", "build/flat/zpr.spef",
  "build/zpr_group/views/zpr_group_*.lib"]
