# Top level zpr, the spine with eight partitions

include = "signoff/zpr_common.toml"
design = "designs/zpr.json"

[files]
synth = "build/zpr/synth/zpr.v"
def = "build/zpr/layout/final.def"
gds = "build/zpr/layout/final.gds"
