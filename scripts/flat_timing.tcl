# Flat timing across both levels

# mode, corner and inputs
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
set reports $::env(FLAT_REPORTS)
set groups 8
file mkdir $reports
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
puts "flat: mode $mode, corner $corner"

# read the corner's cells and the memory's typical view
set corner_tags {slow SS fast FF}
set tag [dict get $corner_tags $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
  }

  # Drop the conditions on the clock gates' arcs in a copy of the flops'
  # library, since the timer passes no edge through a gate whose enable is
  # held high, and shift mode holds every test enable high.
  set source [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]] 0]
  set channel [open $source]
  set text [read $channel]
  close $channel
  set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {$removed == 0} {
    error "no clock gate conditions found in $source"
  }
  set copy $reports/[file tail $source]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# link the top with every partition as its netlist
read_verilog $::env(GROUP_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design zpr
set partitions [get_cells u_group*]
if {[llength $partitions] != $groups} {
  error "expected $groups partitions, found [llength $partitions]"
}
foreach cell $partitions {
  if {[get_property $cell is_hierarchical] != 1} {
    error "[get_full_name $cell] is not linked to its netlist"
  }
}

# Read parasitics before the constraints, because loads set earlier are
# timed wrongly until the SPEF is read again. The kit has one set of
# extraction rules, so max and min RC come from the same SPEF.
read_spef $::env(TOP_SPEF)
for {set g 0} {$g < $groups} {incr g} {
  read_spef -path u_group$g $::env(GROUP_SPEF)
}
puts "flat: parasitics of the top and $groups partitions read"

# constraints of the mode, port budgets from the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# whole design
set summary [open $reports/summary.rpt w]
proc note {line} {
  puts $line
  puts $::summary $line
}
set failures 0
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
note [format "flat: %s %s worst setup slack %.1f ps, total %.1f ps" $mode $corner $setup_wns $setup_tns]
note [format "flat: %s %s worst hold slack %.1f ps" $mode $corner $hold_wns]
if {$setup_wns < 0 || $hold_wns < 0} {
  incr failures
}

# skew and insertion delay of each clock, both levels flat
report_clock_latency -digits 1 > $reports/clock_latency.rpt
set channel [open $reports/clock_latency.rpt]
set latency_text [read $channel]
close $channel
if {![regexp {latency} $latency_text]} {
  incr failures
  note "flat: $mode $corner no clock latency report"
}
note "flat: $mode $corner clock latency and skew, every register and memory of both levels:"
note [string trimright $latency_text]

# endpoints without a constraint
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set unconstrained [regexp -all -line {^\s+\S} [read [open $reports/unconstrained.rpt]]]
note "flat: $mode $corner unconstrained endpoints $unconstrained"
if {$unconstrained > 0} {
  incr failures
}

# sort the crossbar's registers by group and bank
proc xbar_cells {pattern} {
  set found [dict create]
  foreach cell [get_cells -quiet u_xbar.*] {
    if {[regexp "^u_xbar\\.${pattern}\\\[(\\d+)\\\]" [get_full_name $cell] -> index]} {
      dict lappend found $index $cell
    }
  }
  return $found
}
set request_hit [xbar_cells request_hit]
set request_addr [xbar_cells request_addr]
set request_sel [xbar_cells request_sel]
set word [xbar_cells grp_word]
set word_valid [xbar_cells grp_word_valid]

proc cells_of {found first count} {
  set cells {}
  for {set i $first} {$i < $first + $count} {incr i} {
    if {![dict exists $found $i]} {
      error "crossbar register $i is missing"
    }
    lappend cells {*}[dict get $found $i]
  }
  return $cells
}

# Give the worst slack of the paths that match, or "none".
proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set result none
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$result eq "none" || $slack < $result} {
      set result $slack
    }
  }
  if {$result eq "none"} {
    return $result
  }
  return [format %.1f $result]
}

# read pipeline of every group and bank, without exceptions
# request: group g to the crossbar, crossbar to bank b; data: bank b to the
# crossbar, crossbar to group g.
set table [open $reports/read_pipeline.rpt w]
puts $table [format "%-5s %-4s  %-28s  %-28s  %-28s  %-28s" group bank "request g>xbar setup/hold" "request xbar>b setup/hold" "data b>xbar setup/hold" "data xbar>g setup/hold"]
set pipeline_worst {}
for {set g 0} {$g < $groups} {incr g} {
  set request [concat [cells_of $request_addr [expr {8 * $g}] 8] [cells_of $request_sel [expr {2 * $g}] 2]]
  set words [concat [cells_of $word [expr {64 * $g}] 64] [cells_of $word_valid $g 1]]
  for {set b 0} {$b < $groups} {incr b} {
    set hit [cells_of $request_hit [expr {8 * $g + $b}] 1]
    set segments [list \
      [list -through [get_pins u_group$g/grp_rd_*] -to [concat $hit $request]] \
      [list -from [concat $hit $request] -through [get_pins "u_group$b/bank_rd_valid u_group$b/bank_rd_sel* u_group$b/bank_rd_addr*"]] \
      [list -through [get_pins u_group$b/bank_rd_data*] -to $words] \
      [list -from $words -through [get_pins u_group$g/grp_word*]]]
    set row [format "%-5s %-4s" $g $b]
    foreach segment $segments {
      set setup [worst max {*}$segment]
      set hold [worst min {*}$segment]
      append row [format "  %13s / %-12s" $setup $hold]
      foreach slack [list $setup $hold] {
        if {$slack eq "none"} {
          incr failures
          note "flat: no timed path for group $g and bank $b: $segment"
        } else {
          lappend pipeline_worst $slack
          if {$slack < 0} {
            incr failures
          }
        }
      }
    }
    puts $table $row
  }
}
close $table
note [format "flat: %s %s read pipeline, 64 pairs, worst slack %.1f ps" $mode $corner [tcl::mathfunc::min {*}$pipeline_worst]]

# worst paths of the pipeline
report_checks -path_delay max -through [get_pins u_group*/bank_rd_data*] -to [concat {*}[dict values $word]] -digits 3 >> $reports/read_pipeline.rpt
report_checks -path_delay max -through [get_pins u_group*/grp_rd_*] -digits 3 >> $reports/read_pipeline.rpt

source [file join [file dirname [info script]] port_budgets.tcl]
# verdict
if {$failures > 0} {
  note "flat: $mode $corner FAIL, $failures failing items"
  close $summary
  exit 1
}
note "flat: $mode $corner PASS"
close $summary
exit 0
