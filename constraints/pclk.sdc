# APB clock

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# crossings between clk and pclk
set crossing_bound 1111

# Bound each APB request and its data to one core period, since the clocks are asynchronous.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound
# Bound each acknowledge and its read data to one core period, since the clocks are asynchronous.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound
# Skip hold from pclk to clk, because the receiving synchronizer has no phase relation to the sender.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Skip hold from clk to pclk, because the receiving synchronizer has no phase relation to the sender.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
