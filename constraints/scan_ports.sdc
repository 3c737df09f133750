# Scan ports

# A chain's ports have 40% of its clock's period outside at the top, 4 ns in
# shift. A partition's chains reach the outside through the top's scan ports
# and wiring, so the partition sets a larger share before this file.
if {![info exists scan_share]} {
  set scan_share 0.4
}
if {![info exists scan_input_early]} {
  set scan_input_early 0
}
if {![info exists pclk_chains]} {
  set pclk_chains {}
}

# chains on clk
set scan_inputs {}
set scan_outputs {}
foreach port [get_ports scan_in*] {
  if {[regexp {\[(\d+)\]} [get_full_name $port] -> chain] && $chain in $pclk_chains} continue
  lappend scan_inputs $port
}
foreach port [get_ports scan_out*] {
  if {[regexp {\[(\d+)\]} [get_full_name $port] -> chain] && $chain in $pclk_chains} continue
  lappend scan_outputs $port
}
set scan_delay [expr {$scan_share * $clk_period}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_delay $scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$scan_input_early}] $scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max $scan_delay $scan_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $scan_outputs

# chains on pclk
foreach chain $pclk_chains {
  set scan_delay [expr {$scan_share * $pclk_period}]
  set_input_delay {*}[at_mean_arrival pclk] -max $scan_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}[at_mean_arrival pclk] -max $scan_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[at_mean_arrival pclk] -min 0 [get_ports "scan_out\[$chain\]"]
}

# Time a free scan_en from the clock edge, so that its tree fits in a core period and reaches the APB flops within the crossing bound.
if {$test_free} {
  set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
}
