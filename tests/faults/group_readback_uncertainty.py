# Deliberate test bug: the partition's hand-off constraints for the
# functional mode at SS with 60 ps of setup uncertainty, against the
# flow's 30 ps

from plant import substitute

substitute("build/handoff_sdc/zpr_group_func_slow.sdc",
           r"^set_clock_uncertainty -setup 30 \[get_clocks clk\]$", "set_clock_uncertainty -setup 60 [get_clocks clk]")
