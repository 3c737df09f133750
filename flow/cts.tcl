# Clock tree

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set reports $layout/reports
file mkdir $reports

# Estimate clock wires on the tree's own layer, since the platform's default
# for clocks has over twice the resistance of M5.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# take the memories' clock pins off the net
# Hang the memories on register leaves after the tree, so that they are
# clocked with the registers that write them: left in the tree, a memory came
# 15 ps after its data registers and kept only 6 ps of hold at FF.
set memory_clocks {}
if {[info exists sram_master] && [info exists memories_on_register_tree] && $memories_on_register_tree} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set iterm [$inst findITerm $sram_clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend memory_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
  puts "cts: [llength $memory_clocks] memory clock pins taken off the tree"
}

# build the tree from the clock port
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[tree_skew_bound $clock_max_skew]

# Return the nets below a clock net, through the tree's buffers, that drive registers.
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^BUF} [$master getName]]} {
      set below [[[$iterm getInst] getFirstOutput] getNet]
      if {$below ne "NULL"} {
        lappend leaves {*}[leaf_nets $below]
      }
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      set registers 1
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

proc pin_center {iterm} {
  if {[catch {set box [$iterm getBBox]}]} {
    set box [[$iterm getInst] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Hang each memory on the nearest leaf of its former net that has no memory
# yet, since two memory clock pins on one leaf slowed its edge past the
# clock slew limit.
set used_leaves {}
foreach entry $memory_clocks {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  lassign [pin_center $iterm] x y
  set best NULL
  set best_distance 0
  foreach leaf [lsort -unique [leaf_nets $root]] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [$leaf getName] in $used_leaves} {
      continue
    }
    lassign [pin_center $driver] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no clock leaf for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  lappend used_leaves [$best getName]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "cts: [[$iterm getInst] getName] clocked from %s, %.1f um away" [$best getName] [expr {double($best_distance) / $dbu}]]
}

# trim the partitions' clock pins to the spine's flip-flops
if {[info exists partition_clock_insertion]} {
  source $::env(FLOW_DIR)/clock_trim.tcl
}

# time the built tree, port delays from the mean arrival
estimate_parasitics -placement
read_constraints_after_tree
estimate_parasitics -placement
set tree_report $reports/5_cts_tree.rpt
tee -file $tree_report {report_clock_skew -digits 1}
tee -file $tree_report -append {report_clock_skew -hold -digits 1}
tee -file $tree_report -append {report_clock_latency -digits 1}
tee -file $tree_report -append {report_wns -digits 1}
tee -file $tree_report -append {report_tns -digits 1}
tee -file $tree_report -append {report_worst_slack -min -digits 1}
report_hold_kinds "after the tree" $hold_margin

# reorder the chains along the tree
source $::env(FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement
report_hold_kinds "after reordering" $hold_margin

# repair setup, then hold with a margin at every corner
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_by_mode
restore_spare_flops
restore_planned_vt
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_hold_kinds "after repair" $hold_margin

# report the repaired tree
estimate_parasitics -placement
set timing_report $reports/5_cts_timing.rpt
tee -file $timing_report {report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1}
tee -file $timing_report -append {report_checks -path_delay min -group_path_count 5 -digits 1}
tee -file $timing_report -append {report_clock_skew -digits 1}
tee -file $timing_report -append {report_tns -digits 1}
tee -file $timing_report -append {report_wns -digits 1}
tee -file $timing_report -append {report_worst_slack -min -digits 1}
tee -file $timing_report -append report_design_area

connect_supplies
save_stage 5_cts
