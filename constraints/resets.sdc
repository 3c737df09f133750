# Asynchronous resets

# Launch each reset from its domain clock, so that plain timing counts its paths as constrained; the maximum delays below bound them.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] 0 [get_ports presetn]

# Bound rst_n to its synchronizer (and in shift to every register through the bypass), since it has no clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $reset_bound
# Bound presetn to its synchronizer (and in shift to every APB register through the bypass), since it has no clock.
set_max_delay -ignore_clock_latency -from [get_ports presetn] $reset_bound
# Skip hold on rst_n, since its assertion has no phase relation to clk.
set_false_path -hold -from [get_ports rst_n]
# Skip hold on presetn, since its assertion has no phase relation to pclk.
set_false_path -hold -from [get_ports presetn]
