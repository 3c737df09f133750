# Partition ports

# Every port is registered at the boundary, so the outside gets one share of
# the period for every port. The worst of the eight placed contexts is a bank
# read request: the crossbar register at mid-spine, an 8:1 select and about
# 160 um of wire to the far partition pins. At SS in LVT that is 56 ps clock to
# output, 94 ps for three select levels, 103 ps for two BUFx4 repeaters each
# driving 80 um (14 fF), 36 ps of wire RC at 32 ohm and 0.17 fF per um, and
# 15 ps of setup, or 350 ps with 5% derate and 30 ps of skew between the
# levels. The outside gets 45% (500 ps at 900 MHz), so the spine keeps 150 ps
# for detours, and the inside has 550 ps for a flop and buffers.
set port_share 0.45
set outside [at_mean_arrival clk]
set outside_delay [expr {$port_share * $clk_period}]

# bank writes from the ingest
set_input_delay {*}$outside -max $outside_delay [get_ports bank_wr_*]
set_input_delay {*}$outside -min 0 [get_ports bank_wr_*]

# bank reads through the crossbar
set_input_delay {*}$outside -max $outside_delay [get_ports {bank_rd_valid bank_rd_sel* bank_rd_addr*}]
set_input_delay {*}$outside -min 0 [get_ports {bank_rd_valid bank_rd_sel* bank_rd_addr*}]
set_output_delay {*}$outside -max $outside_delay [get_ports bank_rd_data*]
set_output_delay {*}$outside -min 0 [get_ports bank_rd_data*]

# group reads and returned words
set_output_delay {*}$outside -max $outside_delay [get_ports grp_rd_*]
set_output_delay {*}$outside -min 0 [get_ports grp_rd_*]
set_input_delay {*}$outside -max $outside_delay [get_ports grp_word*]
set_input_delay {*}$outside -min 0 [get_ports grp_word*]

# jobs from the dispatcher
set_input_delay {*}$outside -max $outside_delay [get_ports {job_valid job_data*}]
set_input_delay {*}$outside -min 0 [get_ports {job_valid job_data*}]
set_output_delay {*}$outside -max $outside_delay [get_ports job_ready]
set_output_delay {*}$outside -min 0 [get_ports job_ready]

# results to the pairing unit
set_output_delay {*}$outside -max $outside_delay [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data*}]
set_input_delay {*}$outside -max $outside_delay [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# configuration and the synchronized reset
set_input_delay {*}$outside -max $outside_delay [get_ports {cfg_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* rst_n}]
