# Placement

source $::env(FLOW_DIR)/load.tcl

set reports $layout/reports
file mkdir $reports

# place for timing from the rough places of the scan stage
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# repair slew, load and fanout, scan enable included
repair_design
detailed_placement
check_placement -verbose

# check supplies with every cell placed
connect_supplies
check_supplies

# stop on an endpoint without constraints
estimate_parasitics -placement
tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock}
if {[regexp -nocase {warning} $setup_messages]} {
  error "unconstrained endpoints or unclocked registers after placement"
}

# report placed timing at the slow corner
set timing_report $reports/4_place_timing.rpt
tee -file $timing_report {report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3}
tee -file $timing_report -append {report_checks -path_delay min -group_path_count 3 -digits 3}
tee -file $timing_report -append {report_tns -digits 3}
tee -file $timing_report -append {report_wns -digits 3}
tee -file $reports/4_place_area.rpt report_design_area
set row_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "place: cells %.1f um2 in %.1f um2 of rows (%.1f%%)" $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
# report the scan enable tree
proc tree_size {net} {
  set loads 0
  set buffers 0
  set widest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lassign [tree_size [[$inst getFirstOutput] getNet]] below_buffers below_widest
      incr buffers [expr {1 + $below_buffers}]
      set widest [expr {max($widest, $below_widest)}]
    }
  }
  return [list $buffers [expr {max($widest, $loads)}]]
}
set enable_net [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
lassign [tree_size $enable_net] buffers widest
puts "place: scan enable tree has $buffers buffers, largest fanout $widest"

save_stage 4_place
