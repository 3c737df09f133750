# Spare cells
#
# Place clusters of spare gates and one spare scan flip-flop on a regular
# grid over the level's standard-cell area, after global placement and before
# the clock tree, for metal-only changes later. Settings (the level's
# settings file):
#   spare_cluster        {KIND master count ...}: the cells of every cluster
#   spare_tie            tie-low cell that holds every input of a cluster
#   spare_pitch          {x y} grid pitch in um over spare_area
#   spare_area           {x0 y0 x1 y1} in um, or empty for the core
#   spare_double         {{y0 y1} ...}: bands in um where each grid point
#                        gets a second cluster, half a pitch above it
#   spare_channel_y      height in um of the channel clusters over the core
#                        edge, or empty for no channel clusters
#   spare_channel_width  widest gap in um between memories, or between the
#                        last memory and the core edge, that is a channel
#   spare_gap_reach      greatest distance in um from a point of the gap
#                        between the last memory and the core edge to one of
#                        its clusters, which sets how many it gets
#   spare_keepout        distance in um from a macro within which no grid
#                        cluster is placed
# Cells are named spare_CLUSTER_KIND_N and drive nothing. The gates and the
# tie cells are dont_touch; the flip-flops are not, since a dont_touch
# flip-flop stops the tree builder. A flip-flop's clock, scan enable, data
# and scan input are tied low, so it is on no chain and in no tree.

source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $layout/reports
file mkdir $reports

proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

# the standard-cell area and the macros in it
set core [$block getCoreArea]
if {[info exists spare_area] && [llength $spare_area] == 4} {
  lassign $spare_area area_x0 area_y0 area_x1 area_y1
} else {
  set area_x0 [expr {double([$core xMin]) / $dbu}]
  set area_y0 [expr {double([$core yMin]) / $dbu}]
  set area_x1 [expr {double([$core xMax]) / $dbu}]
  set area_y1 [expr {double([$core yMax]) / $dbu}]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
proc near_macro {x y keepout} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $keepout && $x < $x1 + $keepout && $y > $y0 - $keepout && $y < $y1 + $keepout} {
      return 1
    }
  }
  return 0
}

# grid clusters
lassign $spare_pitch pitch_x pitch_y
set cols [expr {max(1, int(round(($area_x1 - $area_x0) / $pitch_x)))}]
set rows [expr {max(1, int(round(($area_y1 - $area_y0) / $pitch_y)))}]
set step_x [expr {($area_x1 - $area_x0) / $cols}]
set step_y [expr {($area_y1 - $area_y0) / $rows}]
set clusters {}
set dropped 0
set doubled 0
for {set row 0} {$row < $rows} {incr row} {
  for {set col 0} {$col < $cols} {incr col} {
    set x [expr {$area_x0 + ($col + 0.5) * $step_x}]
    set y [expr {$area_y0 + ($row + 0.5) * $step_y}]
    if {[near_macro $x $y $spare_keepout]} {
      incr dropped
      continue
    }
    lappend clusters [list [format "r%02dc%d" $row $col] $x $y $spare_cluster]
    foreach band $spare_double {
      lassign $band low high
      set y2 [expr {$y + 0.5 * $step_y}]
      if {$y >= $low && $y <= $high && $y2 < $area_y1 && ![near_macro $x $y2 $spare_keepout]} {
        lappend clusters [list [format "r%02dc%dd" $row $col] $x $y2 $spare_cluster]
        incr doubled
        break
      }
    }
  }
}
puts [format "spares: grid %d x %d over %.1f x %.1f um, pitch %.2f x %.2f um, %d points at macros dropped, %d doubled" \
  $cols $rows [expr {$area_x1 - $area_x0}] [expr {$area_y1 - $area_y0}] $step_x $step_y $dropped $doubled]

# channel clusters: one between neighbouring memories at spare_channel_y
# over their lower edge, and in the gap between the last memory and the core
# edge as many as keep its every point within spare_gap_reach of one, spread
# over the memory's height
set channels 0
set gaps 0
if {[info exists spare_channel_y] && $spare_channel_y ne ""} {
  set sorted [lsort -real -index 0 $macros]
  for {set i 0} {$i < [llength $sorted]} {incr i} {
    lassign [lindex $sorted $i] left bottom right top
    if {$i + 1 < [llength $sorted]} {
      set next [lindex $sorted [expr {$i + 1}] 0]
    } else {
      set next $area_x1
    }
    set gap [expr {$next - $right}]
    if {$gap <= 0.5 || $gap > $spare_channel_width} {
      continue
    }
    set x [expr {($right + $next) / 2.0}]
    if {$i + 1 < [llength $sorted]} {
      lappend clusters [list "ch$channels" $x [expr {$bottom + $spare_channel_y}] $spare_cluster]
      incr channels
      continue
    }

    # Each gap cluster covers the height over which the gap's far edge,
    # half the gap's width away, stays in reach.
    set half_width [expr {$gap / 2.0}]
    if {$spare_gap_reach <= $half_width} {
      error "spares: spare_gap_reach $spare_gap_reach um is no more than half the $gap um gap"
    }
    set span [expr {2.0 * sqrt($spare_gap_reach ** 2 - $half_width ** 2)}]
    set count [expr {int(ceil(($top - $bottom) / $span))}]
    for {set n 0} {$n < $count} {incr n} {
      set y [expr {$bottom + ($n + 0.5) * ($top - $bottom) / $count}]
      lappend clusters [list "gap$n" $x $y $spare_cluster]
    }
    set gaps $count
    puts [format "spares: gap of %.2f um beside the memories, %d clusters over %.1f um, each covering %.1f um" \
      $gap $count [expr {$top - $bottom}] $span]
  }
}
puts "spares: [llength $clusters] clusters, $channels of them in memory channels, $gaps in the gap before the memories"

# rows by their lower edge, for orientation and legal sites
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
proc row_at {x_dbu y_dbu} {
  set best {}
  set best_distance -1
  foreach row $::row_list {
    if {$x_dbu < [lindex $row 2] || $x_dbu > [lindex $row 3]} {
      continue
    }
    set distance [expr {abs([lindex $row 0] - $y_dbu)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

# create and place each cluster's cells, two rows around its point
set created 0
set flops {}
set by_kind [dict create]
foreach cluster $clusters {
  lassign $cluster name x y kinds
  set cells {}
  foreach {kind master_name count} $kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name for $kind"
    }
    for {set n 1} {$n <= $count} {incr n} {
      lappend cells [list "spare_${name}_${kind}_$n" $master $kind]
    }
  }
  set tie_master [$db findMaster $spare_tie]
  if {$tie_master eq "NULL"} {
    error "spares: no tie cell $spare_tie"
  }
  set tie [odb::dbInst_create $block $tie_master "spare_${name}_TIELO_1"]
  set tie_net [odb::dbNet_create $block "spare_${name}_tielo"]
  set tie_pin {}
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      set tie_pin [$mterm getName]
    }
  }
  [$tie findITerm $tie_pin] connect $tie_net
  $tie setDoNotTouch 1
  set insts [list $tie]
  incr created
  foreach cell $cells {
    lassign $cell inst_name master kind
    set inst [odb::dbInst_create $block $master $inst_name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend flops $inst_name
    } else {
      $inst setDoNotTouch 1
    }
    dict incr by_kind $kind
    lappend insts $inst
    incr created
  }
  $tie_net setDoNotTouch 1

  # two rows of cells, centred on the point, on the rows' sites
  set total 0
  foreach inst $insts {
    incr total [[$inst getMaster] getWidth]
  }
  set half [expr {$total / 2}]
  set row [row_at [um $x] [um $y]]
  set row_height [expr {[lindex $row 1] - [lindex $row 0]}]
  set site [lindex $row 5]
  set x_start [expr {[um $x] - $half / 2}]
  set x_start [expr {[lindex $row 2] + (($x_start - [lindex $row 2]) / $site) * $site}]
  set cursor $x_start
  set y_row [lindex $row 0]
  set used 0
  foreach inst $insts {
    if {$used > 0 && $used + [[$inst getMaster] getWidth] > $half + $site} {
      set row [row_at [um $x] [expr {$y_row + $row_height}]]
      set y_row [lindex $row 0]
      set cursor $x_start
      set used 0
    }
    $inst setOrient [lindex $row 4]
    $inst setLocation $cursor $y_row
    $inst setPlacementStatus PLACED
    set width [[$inst getMaster] getWidth]
    incr cursor $width
    incr used $width
  }
}
puts "spares: $created cells created, [llength $flops] flip-flops without dont_touch"
foreach kind [lsort [dict keys $by_kind]] {
  puts "spares: kind $kind [dict get $by_kind $kind]"
}

# supplies, then legalize with the other cells
connect_supplies
detailed_placement
check_placement -verbose
check_supplies

# report where each cluster's cells landed, as a check on the legalizer
set moved 0.0
foreach cluster $clusters {
  lassign $cluster name x y
  foreach inst [$block getInsts] {
    if {[string match "spare_${name}_*" [$inst getName]]} {
      set box [$inst getBBox]
      set cx [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set cy [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      set moved [expr {max($moved, hypot($cx - $x, $cy - $y))}]
    }
  }
}
puts [format "spares: farthest spare lies %.2f um from its cluster's point" $moved]

# timing after the spares, at the slow corner
estimate_parasitics -placement
set timing_report $reports/4_spares_timing.rpt
tee -file $timing_report {report_tns -digits 3}
tee -file $timing_report -append {report_wns -digits 3}

save_stage 4_spares
