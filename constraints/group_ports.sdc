# Partition ports

# Every port is registered at the boundary, so the partition's side needs only
# a register, its hold delay and a short wire, and the spine gets most of the
# period. Flat timing's budget report measures the spine's side in all eight
# placed contexts, and the shares below cover the worst context at SS by
# 60 ps or more: 838 ps for the job handshake's ready, 792 ps for jobs,
# 758 ps for the bank read request, 701 ps for bank read data, 713 ps for
# results, 626 ps for the configuration, 621 ps for returned words, 587 ps
# for group reads and at most 518 ps elsewhere.
set outside [at_mean_arrival clk]
set job_ready_budget [expr {0.82 * $clk_period}]
set job_budget [expr {0.77 * $clk_period}]
set wide [expr {0.75 * $clk_period}]
set middle [expr {0.70 * $clk_period}]
set narrow [expr {0.55 * $clk_period}]

# The registered outputs change no earlier than the partition's clock-to-output
# at FF: 40 ps past the mean arrival for group reads, 42 ps for bank read data
# and 26 ps for the job handshake's ready (views of release 1.4). Less the 8 ps
# hold uncertainty and a 10 ps margin, rounded down to 5 ps, these give the
# min output budgets below, so that the top's hold repair, which reads the
# fast view held to them, does not pad paths that the partition already holds.
set read_hold -20
set ready_hold -5

# bank writes from the ingest
set_input_delay {*}$outside -max $narrow [get_ports bank_wr_*]
set_input_delay {*}$outside -min 0 [get_ports bank_wr_*]

# bank reads through the crossbar
set_input_delay {*}$outside -max $wide [get_ports {bank_rd_valid bank_rd_sel* bank_rd_addr*}]
set_input_delay {*}$outside -min 0 [get_ports {bank_rd_valid bank_rd_sel* bank_rd_addr*}]
set_output_delay {*}$outside -max $middle [get_ports bank_rd_data*]
set_output_delay {*}$outside -min $read_hold [get_ports bank_rd_data*]

# group reads and returned words
set_output_delay {*}$outside -max $middle [get_ports grp_rd_*]
set_output_delay {*}$outside -min $read_hold [get_ports grp_rd_*]
set_input_delay {*}$outside -max $middle [get_ports grp_word*]
set_input_delay {*}$outside -min 0 [get_ports grp_word*]

# jobs from the dispatcher
set_input_delay {*}$outside -max $job_budget [get_ports {job_valid job_data*}]
set_input_delay {*}$outside -min 0 [get_ports {job_valid job_data*}]
set_output_delay {*}$outside -max $job_ready_budget [get_ports job_ready]
set_output_delay {*}$outside -min $ready_hold [get_ports job_ready]

# results to the pairing unit
# Hold the results 25 ps past the mean arrival, because the pairing unit's
# capture registers sit up to 19 ps later than the partitions' registers at SS.
set_output_delay {*}$outside -max $middle [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min -25 [get_ports {res_valid res_data*}]
set_input_delay {*}$outside -max $narrow [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# configuration and the synchronized reset
set_input_delay {*}$outside -max $middle [get_ports {cfg_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* rst_n}]
