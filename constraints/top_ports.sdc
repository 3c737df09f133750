# Spine ports

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# samples
set_input_delay {*}$core -max 400 [get_ports smp_*]
set_input_delay {*}$core -min 0 [get_ports smp_*]

# coarse peaks
set_input_delay {*}$core -max 500 [get_ports {cpk_data* cpk_valid}]
set_input_delay {*}$core -min 0 [get_ports {cpk_data* cpk_valid}]
set_output_delay {*}$core -max 500 [get_ports cpk_ready]
set_output_delay {*}$core -min 0 [get_ports cpk_ready]

# points
set_output_delay {*}$core -max 610 [get_ports {pts_data* pts_valid}]
set_output_delay {*}$core -min 0 [get_ports {pts_data* pts_valid}]
set_input_delay {*}$core -max 610 [get_ports pts_ready]
set_input_delay {*}$core -min 0 [get_ports pts_ready]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
