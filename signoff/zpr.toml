# Top level zpr, the spine with eight partitions

include = "signoff/zpr.limits.toml"
design = "designs/zpr.json"

[files]
synth = "build/zpr/synth/zpr.v"
def = "build/zpr/layout/final.def"
gds = "build/zpr/layout/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "zpr_group"
lef = "build/zpr_group/views/zpr_group.lef"
gds = "build/zpr_group/layout/final.gds"
lib = { slow = "build/zpr_group/views/zpr_group_slow.lib", typical = "build/zpr_group/views/zpr_group_typical.lib", fast = "build/zpr_group/views/zpr_group_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/zpr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zpr.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added in the layout"

# Scan ports in functional mode, other ports in shift mode, clocks and resets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
