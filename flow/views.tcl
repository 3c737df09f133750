# Partition timing views

source $::env(FLOW_DIR)/load.tcl

set corner $::env(VIEW_CORNER)
file mkdir $layout

# time the extracted layout behind its tree
extract_parasitics -ext_model_file $extraction_rules -for_timing
read_constraints_after_tree
tee -file $layout/${design}_$corner.rpt {report_worst_slack -max -digits 1}
tee -file $layout/${design}_$corner.rpt -append {report_worst_slack -min -digits 1}
tee -file $layout/${design}_$corner.rpt -append {report_clock_latency -digits 1}

# write this corner's Liberty view
write_timing_model -library_name ${design}_$corner $layout/${design}_$corner.lib
puts "views: wrote $layout/${design}_$corner.lib"

# write the outline, pins and obstructions once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $layout/$design.lef
  puts "views: wrote $layout/$design.lef"
}
