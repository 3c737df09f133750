# Deliberate test bug: the top's power run has no activity for the clock
# port, so no cycle count can be taken

from plant import substitute

substitute("build/power_inputs/zpr/activity/activity.tcl", r'^set "::so::activity\(clk\)" \{[^}]*\}\n', "")
