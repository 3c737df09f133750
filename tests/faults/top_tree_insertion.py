# Deliberate test bug: the top's settings give the partition 30 ps more
# clock insertion than it has, so that the partitions' flip-flops seem late

from plant import set_setting

set_setting("flow/zpr.settings.tcl", "partition_clock_insertion", "200.0")
