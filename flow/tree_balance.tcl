# Clock tree balance between the spine and the partitions

source $::env(FLOW_DIR)/load.tcl

# BALANCE_REPORT and BALANCE_STAGE name another report and the database it
# reads, for a later database of the same tree
set path [expr {[info exists ::env(BALANCE_REPORT)] ? $::env(BALANCE_REPORT) : "$layout/reports/5_cts_balance.rpt"}]
set balance_stage [expr {[info exists ::env(BALANCE_STAGE)] ? $::env(BALANCE_STAGE) : "the clock tree stage"}]
file mkdir [file dirname $path]

# time the tree as the clock tree stage does
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints_after_tree
estimate_parasitics -placement

# The partitions' flip-flops are clocked at the arrival at their clock pins
# plus the partition's own insertion, which the settings give for each corner.
set insertion_of [dict create slow $partition_clock_insertion fast $partition_clock_insertion_fast]
set pins [get_pins -of_objects [get_cells -filter "ref_name == $partition_master"] -filter "name == clk"]
if {[llength $pins] == 0} {
  error "no clock pins of $partition_master"
}
set spine_sinks [::clock_arrival::sinks clk]
if {[dict size $spine_sinks] == 0} {
  error "no clock arrival at the spine's flip-flops"
}

# compare the means at each corner
set report [open $path w]
puts $report "# Mean clk arrival after $balance_stage, ps, from the top's clock port with its driving cell"
puts $report "# spine: the spine's flip-flops. pins: the partitions' clock pins. partitions: pins plus the partition's"
puts $report "# insertion from the settings (slow $partition_clock_insertion, fast $partition_clock_insertion_fast)."
puts $report [format "%-8s  %10s  %10s  %10s  %10s" corner spine pins partitions difference]
set worst 0.0
dict for {corner sinks} $spine_sinks {
  if {![dict exists $insertion_of $corner]} {
    error "the settings give no partition insertion for corner $corner"
  }
  set spine [::clock_arrival::mean $sinks]
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.e]+):(-?[0-9.e]+)} $text -> early late]} {
      error "no clk arrival at [get_full_name $pin] in $corner"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  set arrival [expr {$total / [llength $pins]}]
  set inside [expr {$arrival + [dict get $insertion_of $corner]}]
  set difference [expr {$inside - $spine}]
  set worst [expr {max($worst, abs($difference))}]
  set line [format "%-8s  %10.1f  %10.1f  %10.1f  %10.1f" $corner $spine $arrival $inside $difference]
  puts $report $line
  puts "tree balance: $line"
}
set verdict [expr {$worst <= $tree_balance_limit ? "PASS" : "FAIL"}]
puts $report [format "verdict %s, largest difference %.1f ps against %.1f ps" $verdict $worst $tree_balance_limit]
close $report
puts "tree balance: $verdict, largest difference [format %.1f $worst] ps"
if {$verdict ne "PASS"} {
  exit 1
}
