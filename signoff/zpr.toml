# Top level zpr, the spine with eight partitions

include = "signoff/zpr_common.toml"
# make bench-seeds-zpr points source at a copy of the design file per seed
design = "$source/designs/zpr.json"

[vars]
source = "."

[files]
synth = "build/zpr/synth/zpr.v"
def = "build/zpr/layout/final.def"
gds = "build/zpr/layout/final.gds"
