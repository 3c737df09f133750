# Deliberate test bug: the top's settings give a channel between partition
# rows 1 um wider than the floorplan holds

from plant import set_setting

set_setting("flow/zpr.settings.tcl", "partition_channel", "6.034")
