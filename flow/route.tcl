# Global route

source $::env(FLOW_DIR)/load.tcl

set reports $layout/reports
file mkdir $reports
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints_after_tree

# route with capacity held back on the crowded lower layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
set timing_report $reports/6_groute_timing.rpt
tee -file $timing_report {report_wns -digits 1}
tee -file $timing_report -append {report_tns -digits 1}
tee -file $timing_report -append {report_worst_slack -min -digits 1}
report_hold_kinds "on global routes" $hold_margin

# repair on the global routes, and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_by_mode
restore_spare_flops
restore_planned_vt
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/6_congestion_repaired.rpt

# repair antennas where the rules find any
estimate_parasitics -global_routing
set antennas [check_antennas -report_file $reports/6_antennas.rpt]
puts "groute: $antennas nets break antenna rules"
if {$antennas > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $reports/6_antennas_repaired.rpt
}

# report the routed estimate
estimate_parasitics -global_routing
report_hold_kinds "after repair on global routes" $hold_margin
tee -file $timing_report -append {report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1}
tee -file $timing_report -append {report_checks -path_delay min -group_path_count 5 -digits 1}
tee -file $timing_report -append {report_clock_skew -digits 1}
tee -file $timing_report -append {report_wns -digits 1}
tee -file $timing_report -append {report_tns -digits 1}
tee -file $timing_report -append {report_worst_slack -min -digits 1}
tee -file $timing_report -append report_design_area

connect_supplies
save_stage 6_groute
