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

# report the registers' mean clock arrival, from which the port budgets count
set report [open $layout/${design}_$corner.rpt a]
puts $report [format "mean register clock arrival %.2f ps" [mean_clock_arrival clk]]
close $report

# report the utilization once, with the slow view
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set line [format "utilization: %.1f%% of the core, %.1f%% of the area outside macros (%.0f um2 cells, %.0f um2 macros, %.0f um2 core)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}] \
    $cell_area $macro_area $core_area]
  puts $line
  set report [open $layout/${design}_utilization.rpt w]
  puts $report $line
  close $report
}

# write this corner's Liberty view
write_timing_model -library_name ${design}_$corner $layout/${design}_$corner.lib
puts "views: wrote $layout/${design}_$corner.lib"

# Draw each supply stripe of the abstract as abutting pieces of at most
# supply_pin_piece um. The metal is the same; a drop analysis at the top, which
# feeds a block's current in at the middle of each pin shape, then spreads it
# along the stripe as the partition's own grid draws it, and not at one point.
proc split_supply_pins {path piece} {
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set supply 0
  set split 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set supply [expr {$pin in {VDD VSS}}]
    } elseif {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
      set supply 0
    }
    if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]
        && [expr {$x1 - $x0}] > $piece && [expr {$x1 - $x0}] > [expr {$y1 - $y0}]} {
      set count [expr {int(ceil(($x1 - $x0) / $piece))}]
      set step [expr {($x1 - $x0) / $count}]
      for {set index 0} {$index < $count} {incr index} {
        set left [expr {$x0 + $index * $step}]
        set right [expr {$index == $count - 1 ? $x1 : $x0 + ($index + 1) * $step}]
        lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $right $y1]
      }
      incr split
    } else {
      lappend out $line
    }
  }
  if {$split == 0} {
    error "views: no supply stripe longer than $piece um in $path"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "views: drew $split supply stripes in pieces of at most $piece um"
}

# write the outline, pins and obstructions once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $layout/$design.lef
  if {[info exists supply_pin_piece]} {
    split_supply_pins $layout/$design.lef $supply_pin_piece
  }
  puts "views: wrote $layout/$design.lef"
}
