# Partition ports

# Every port is registered at the boundary, so the partition's side needs only
# a register, its hold delay and a short wire, and the spine gets most of the
# period. Flat timing's budget report measures the spine's side in all eight
# placed contexts. At SS it took up to 795 ps for the job handshake and the
# bank read request through the crossbar's select tree, 733 ps for the
# configuration, 681 ps for bank read data, 640 ps for results, 621 ps for
# returned words, 587 ps for group reads and at most 486 ps elsewhere. Each
# group gets the share that covers its worst context with about 40 ps or more
# to spare.
set outside [at_mean_arrival clk]
set wide [expr {0.75 * $clk_period}]
set middle [expr {0.70 * $clk_period}]
set narrow [expr {0.55 * $clk_period}]

# bank writes from the ingest
set_input_delay {*}$outside -max $narrow [get_ports bank_wr_*]
set_input_delay {*}$outside -min 0 [get_ports bank_wr_*]

# bank reads through the crossbar
set_input_delay {*}$outside -max $wide [get_ports {bank_rd_valid bank_rd_sel* bank_rd_addr*}]
set_input_delay {*}$outside -min 0 [get_ports {bank_rd_valid bank_rd_sel* bank_rd_addr*}]
set_output_delay {*}$outside -max $middle [get_ports bank_rd_data*]
set_output_delay {*}$outside -min 0 [get_ports bank_rd_data*]

# group reads and returned words
set_output_delay {*}$outside -max $middle [get_ports grp_rd_*]
set_output_delay {*}$outside -min 0 [get_ports grp_rd_*]
set_input_delay {*}$outside -max $middle [get_ports grp_word*]
set_input_delay {*}$outside -min 0 [get_ports grp_word*]

# jobs from the dispatcher
set_input_delay {*}$outside -max $wide [get_ports {job_valid job_data*}]
set_input_delay {*}$outside -min 0 [get_ports {job_valid job_data*}]
set_output_delay {*}$outside -max $wide [get_ports job_ready]
set_output_delay {*}$outside -min 0 [get_ports job_ready]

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
