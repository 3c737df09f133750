# Detailed route and fill

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set reports $layout/reports
file mkdir $reports

# route on the saved guides, or route again where the database has none
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set guided 1
    break
  }
}
if {!$guided} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100
}
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1
save_stage 7_route

# Recover power on the extracted routes: cells with setup slack beyond the
# margin move to a higher threshold or a smaller drive of the same footprint,
# and the few nets whose pins moved are routed again.
extract_parasitics -ext_model_file $extraction_rules -for_timing
set_wire_rc -clock -layer $clock_wire_layer
read_constraints_after_tree
set recover_report $reports/7_recover.rpt
tee -file $recover_report {report_worst_slack -max -digits 1}
tee -file $recover_report -append {report_worst_slack -min -digits 1}
tee -file $recover_report -append report_design_area
repair_timing -recover_power $recover_power -match_cell_footprint -setup_margin $recover_setup_margin
restore_spare_flops
restore_planned_vt

# Repair slew below the limit by the settings' margin where they give one,
# with scan_mode free. The mode's constant on scan_mode hides the slews of
# its tree from timing, while sign-off's electrical check reads every net.
if {[info exists recover_slew_margin]} {
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin $recover_slew_margin
  read_constraints_after_tree
}
tee -file $recover_report -append {report_worst_slack -max -digits 1}
tee -file $recover_report -append {report_worst_slack -min -digits 1}
tee -file $recover_report -append report_design_area
report_hold_kinds "after power recovery" $hold_margin

# Repair hold on the extracted routes where the settings ask for it, so that
# the earlier stages can keep a smaller margin for what routing changes.
if {[info exists final_hold_margin]} {
  set hold_margin $final_hold_margin
  set shift_hold_margin $final_shift_hold_margin
  repair_hold_by_mode
  check_placement -verbose
  tee -file $recover_report -append {report_worst_slack -min -digits 1}
  report_hold_kinds "after hold repair on the extracted routes" $hold_margin
}
detailed_route -output_drc $reports/7_recover_drc.rpt -verbose 1
save_stage 7_recover

# fill the rows and connect every supply pin
filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_supplies

# count what the router's checker still finds
check_routing $reports/7_final_drc.rpt
set report [open $reports/7_final_drc.rpt]
set violations [regexp -all -nocase {violation type} [read $report]]
close $report
puts "finish: router check finds $violations violations"

# Write the layout before extraction, which drops the router's patches.
save_stage final

# time the extracted layout at both corners
extract_parasitics -ext_model_file $extraction_rules -for_timing
set_wire_rc -clock -layer $clock_wire_layer
read_constraints_after_tree
set timing_report $reports/7_final_timing.rpt
tee -file $timing_report {report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1}
tee -file $timing_report -append {report_checks -path_delay min -group_path_count 5 -digits 1}
tee -file $timing_report -append {report_clock_skew -digits 1}
tee -file $timing_report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $timing_report -append {report_wns -digits 1}
tee -file $timing_report -append {report_tns -digits 1}
tee -file $timing_report -append {report_worst_slack -min -digits 1}
tee -file $timing_report -append report_design_area
