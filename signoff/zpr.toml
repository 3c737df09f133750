# Top level zpr, the spine with eight partitions

include = "signoff/zpr_common.toml"
# make bench-seeds-zpr points source at a copy of the design file per seed
design = "$source/designs/zpr.json"

[vars]
source = "."
# make power-ss sets SS for the chip's worst case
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
