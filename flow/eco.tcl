# Metal-only ECO on the routed level

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $layout/reports
file mkdir $reports

# take the ECO settings, with defaults where the settings file has none
if {![info exists eco_release_nets]} {
  set eco_release_nets 0
}
if {![info exists eco_release_radius]} {
  set eco_release_radius 0.5
}

# record every cell's master and place
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places]
puts "eco: base holds [dict size $places_before] cells"

# apply the patch inside an incremental global route
global_route -start_incremental
source $::env(ECO_PATCH)
foreach name $eco_cut_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Hold every other net as special wiring, so that the router treats its
# shapes as fixed metal, since wire type FIXED and dont_touch don't stop it
# from moving them. The wires are detached, not destroyed, and go back after.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
  }
  $net setSpecial
  return [list $net $wire $swire]
}

proc release_net {held} {
  lassign $held net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
}

set routed [dict create]
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name to route"
  }
  dict set routed $name 1
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
    lappend held [hold_net $net]
  }
}
puts "eco: [llength $held] nets held, [dict size $routed] to route"

# Route the patched nets. Where the router leaves markers and the settings
# allow it, give back the held nets beside them, clock nets never, and route
# again, because wires over a spare cluster can block the way into its pins.
set released {}
set radius [expr {round($eco_release_radius * $dbu)}]
for {set round 1} {1} {incr round} {
  set drc_report $reports/eco_route_drc_$round.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set handle [open $drc_report]
  set markers [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} [read $handle]]
  close $handle
  puts "eco: route $round leaves [expr {[llength $markers] / 5}] markers"
  if {[llength $markers] == 0 || [llength $released] >= $eco_release_nets} {
    break
  }
  set near {}
  foreach item $held {
    lassign $item net wire swire
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    set gap -1
    foreach sbox [$swire getWires] {
      foreach {text x0 y0 x1 y1} $markers {
        set dx [expr {max(0, max(round($x0 * $dbu) - [$sbox xMax], [$sbox xMin] - round($x1 * $dbu)))}]
        set dy [expr {max(0, max(round($y0 * $dbu) - [$sbox yMax], [$sbox yMin] - round($y1 * $dbu)))}]
        set d [expr {max($dx, $dy)}]
        if {$d <= $radius && ($gap < 0 || $d < $gap)} {
          set gap $d
        }
      }
    }
    if {$gap >= 0} {
      lappend near [list $gap [$net getName] $item]
    }
  }
  if {[llength $near] == 0} {
    break
  }
  set give [lrange [lsort -integer -index 0 [lsort -index 1 $near]] 0 [expr {$eco_release_nets - [llength $released] - 1}]]
  foreach entry $give {
    release_net [lindex $entry 2]
    lappend released [lindex $entry 1]
    dict set routed [lindex $entry 1] 1
  }
  set held [lmap item $held {expr {[dict exists $routed [[lindex $item 0] getName]] ? [continue] : $item}}]
  puts "eco: released [llength $give] held nets beside the markers: [lmap entry $give {lindex $entry 1}]"
}
foreach item $held {
  release_net $item
}

# list the nets routed again for the comparison with the base
set handle [open $layout/eco_nets.txt w]
puts $handle [join $eco_nets \n]
close $handle
set handle [open $layout/eco_released.txt w]
if {[llength $released] > 0} {
  puts $handle [join $released \n]
}
close $handle

# fill any gap and connect the supplies
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# stop on a cell added, moved or removed
set places_after [cell_places]
set changes 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    puts "eco: cell $name removed"
    incr changes
  } elseif {[dict get $places_after $name] ne $place} {
    puts "eco: cell $name changed from $place to [dict get $places_after $name]"
    incr changes
  }
}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    puts "eco: cell $name added"
    incr changes
  }
}
puts "eco: $changes cells added, moved or removed"

# count what the router's checker finds, and antenna faults
check_routing $reports/eco_final_drc.rpt
set handle [open $reports/eco_final_drc.rpt]
set violations [regexp -all -nocase {violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
puts "eco: router check finds $violations violations, $antennas antenna faults"
if {$changes > 0 || $violations > 0 || $antennas > 0} {
  write_def $layout/eco_failed.def
  error "eco: $changes cells changed, $violations routing violations, $antennas antenna faults; see $layout/eco_failed.def"
}

# Write the layout before extraction, which drops the router's patches.
save_stage final

# time the extracted layout, and the paths through each spare used
extract_parasitics -ext_model_file $extraction_rules -for_timing
set_wire_rc -clock -layer $clock_wire_layer
read_constraints_after_tree
set timing_report $reports/eco_timing.rpt
tee -file $timing_report {report_wns -digits 1}
tee -file $timing_report -append {report_tns -digits 1}
tee -file $timing_report -append {report_worst_slack -min -digits 1}
foreach name $eco_cells {
  foreach pin [get_pins -quiet -filter "direction == output" $name/*] {
    tee -file $timing_report -append [list report_checks -path_delay min_max -through $pin -fields {slew capacitance fanout} -digits 1]
    set slacks [lmap slack [list [get_property $pin slack_max] [get_property $pin slack_min]] {
      expr {[string is double -strict $slack] ? [format %.1f $slack] : $slack}
    }]
    puts "eco: [get_full_name $pin] setup slack [lindex $slacks 0], hold slack [lindex $slacks 1]"
  }
}
