# Top level zpr after a metal-only change on the release 1.3 layout

include = "signoff/zpr_common.toml"

# make eco-source writes the patched copy and its design file, and make
# eco-synth the copy's netlist
design = "$source/designs/zpr.json"

[vars]
eco = "build/eco/zpr"
source = "build/eco/src"

[files]
synth = "build/eco/synth/zpr.v"
def = "$eco/layout/final.def"
gds = "$eco/layout/final.gds"

# A metal-only change keeps every cell and its place, the fill, the pins and
# their order, the outline, the clock tree and the supply-only layers of the
# layout it starts from. The cells' pins are on M1, so a spare's new
# connections add vias from M1 to M2, and M1 to M7 carry signal wiring.
[frozen]
start = "$eco/base/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the change is made in metal on spare cells that the base layers already hold"

# no cell added or removed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
