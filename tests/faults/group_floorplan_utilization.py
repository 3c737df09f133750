# Deliberate test bug: the partition's settings aim its floorplan at 60%
# utilization, against the 56% that its floorplan holds

from plant import set_setting

set_setting("flow/zpr_group.settings.tcl", "core_utilization", "0.60")
