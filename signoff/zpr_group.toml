# Lane-group partition zpr_group

include = "signoff/zpr_group.limits.toml"
# make bench-seeds-zpr_group points source at a copy of the design file per seed
design = "$source/designs/zpr_group.json"

[vars]
source = "."
# make power-ss sets SS for the chip's worst case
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
