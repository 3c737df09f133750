# Clock insertion delay

# scope, corner and inputs
set scope $::env(INSERTION_SCOPE)
set corner $::env(INSERTION_CORNER)
set platform $::env(PLATFORM_DIR)
set reports $::env(INSERTION_REPORTS)
set groups 8
file mkdir $reports
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
puts "insertion: scope $scope, corner $corner"

set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  error "corner $corner is none of [dict keys $corner_tags]"
}
if {$scope ni {zpr_group zpr flat}} {
  error "scope $scope is none of zpr_group, zpr, flat"
}
set tag [dict get $corner_tags $corner]

# check the scope's inputs before the long part of the session
set needed [dict get {
  zpr_group {GROUP_NETLIST GROUP_SPEF GROUP_SDC}
  zpr {TOP_NETLIST TOP_SPEF TOP_SDC GROUP_VIEWS}
  flat {GROUP_NETLIST TOP_NETLIST GROUP_SPEF TOP_SPEF TOP_SDC}
} $scope]
set inputs [dict create]
foreach name $needed {
  if {![info exists ::env($name)]} {
    error "input $name is not set"
  }
  dict set inputs $name $::env($name)
}
if {$scope eq "zpr"} {
  dict set inputs GROUP_VIEW [dict get $inputs GROUP_VIEWS]/zpr_group_$corner.lib
  dict unset inputs GROUP_VIEWS
}
dict for {name path} $inputs {
  if {![file isfile $path]} {
    error "input $name is missing: $path"
  }
}

# read the corner's cells and the memory's typical view
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
  }

  # Drop the conditions on the clock gates' arcs in a copy of the flops'
  # library, as flat timing does, so that every scope times the gates alike.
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

# link the scope
switch -- $scope {
  zpr_group {
    read_verilog [dict get $inputs GROUP_NETLIST]
    link_design zpr_group
    read_spef [dict get $inputs GROUP_SPEF]
    set sdc [dict get $inputs GROUP_SDC]
  }
  zpr {
    read_liberty [dict get $inputs GROUP_VIEW]
    read_verilog [dict get $inputs TOP_NETLIST]
    link_design zpr
    set partitions [get_cells u_group*]
    if {[llength $partitions] != $groups} {
      error "expected $groups partitions, found [llength $partitions]"
    }
    foreach cell $partitions {
      if {[get_property $cell is_hierarchical] != 0} {
        error "[get_full_name $cell] is not linked to the timing view"
      }
    }
    read_spef [dict get $inputs TOP_SPEF]
    set sdc [dict get $inputs TOP_SDC]
  }
  flat {
    read_verilog [dict get $inputs GROUP_NETLIST]
    read_verilog [dict get $inputs TOP_NETLIST]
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
    read_spef [dict get $inputs TOP_SPEF]
    for {set g 0} {$g < $groups} {incr g} {
      read_spef -path u_group$g [dict get $inputs GROUP_SPEF]
    }
    set sdc [dict get $inputs TOP_SDC]
  }
}
puts "insertion: $scope linked, parasitics read"

# functional constraints with the built trees
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "insertion: constraints read, clocks propagated"

# Give the early and late arrival of the clock's rising edge at a port.
proc port_arrival {port clock} {
  sta::with_output_to_variable report [list report_arrival -digits 6 $port]
  set pattern "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)"
  if {![regexp $pattern $report -> early late]} {
    error "no arrival of $clock at [get_full_name $port]: $report"
  }
  return [list $early $late]
}

# Give each pin's insertion, the mean of its early and late rise arrival
# less the port's.
proc insertions {pins port_early port_late} {
  set values {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend values [expr {(($early - $port_early) + ($late - $port_late)) / 2.0}]
  }
  return $values
}

# Give each pin's late rising slew.
proc slews {pins} {
  set values {}
  foreach pin $pins {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew] || abs($slew) > 1e6} {
      error "no clock slew at [get_full_name $pin]"
    }
    lappend values $slew
  }
  return $values
}

set rows {}
proc row {clock sinks values} {
  set count [llength $values]
  if {$count == 0} {
    lappend ::rows [format "%-5s  %-20s  %6d  %8s  %8s  %8s" $clock $sinks 0 - - -]
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  lappend ::rows [format "%-5s  %-20s  %6d  %8.1f  %8.1f  %8.1f" $clock $sinks $count \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# insertion of each clock, by kind of sink
set failures 0
foreach name {clk pclk} {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] == 0} {
    # The partition has no APB clock, so its absence there is expected.
    if {$scope eq "zpr_group" && [llength [get_ports -quiet $name]] == 0} {
      lappend rows [format "%-5s  %s" $name "absent by design"]
      puts "insertion: $name is absent by design, no $name port at this level"
      continue
    }
    incr failures
    lappend rows [format "%-5s  %s" $name "missing"]
    puts "insertion: FAIL $name is not a clock of the $scope constraints"
    continue
  }

  # the clock port and its arrival
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "$name has [llength $sources] sources, not one port"
  }
  lassign [port_arrival [lindex $sources 0] $name] port_early port_late

  # The cells on the port's net see the delay of the port's driving cell.
  set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "the net of port $name drives no cell"
  }
  row $name port_drive [insertions $loads $port_early $port_late]
  row $name port_slew [slews [lindex $sources 0]]

  # Measure rising-edge registers only; stop on any other kind, since its
  # latency would need a different edge.
  set others [concat [all_registers -fall_clock $clock -clock_pins] [all_registers -clock $clock -level_sensitive -clock_pins]]
  if {[llength $others] > 0} {
    error "$name reaches [llength $others] falling-edge or level-sensitive registers, which this script does not measure"
  }

  # sort the clock pins into flip-flops, memories and partition views
  set flops {}
  set memories {}
  set blocks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_memory]} {
      lappend memories $pin
    } elseif {[get_property $cell is_macro]} {
      lappend blocks $pin
    } else {
      lappend flops $pin
    }
  }
  set gates {}
  foreach cell [get_cells -hier -quiet -filter "is_clock_gate == 1"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {$name in [lmap found [get_property $pin clocks] {get_name $found}]} {
        lappend gates $pin
      }
    }
  }
  puts "insertion: $name reaches [llength $flops] flip-flops, [llength $memories] memories,\
    [llength $blocks] partition pins and [llength $gates] clock gates"

  # Fail a clock that reaches no flip-flop, because its figures would be empty.
  set flop_values [insertions $flops $port_early $port_late]
  if {[llength $flop_values] == 0} {
    incr failures
    puts "insertion: FAIL $name reaches no register in $scope"
  }
  row $name registers $flop_values

  # In the flat scope, split the registers by level.
  if {$scope eq "flat"} {
    set spine {}
    set inner {}
    foreach pin $flops value $flop_values {
      if {[string match u_group* [get_full_name $pin]]} {
        lappend inner $value
      } else {
        lappend spine $value
      }
    }
    row $name registers_spine $spine
    row $name registers_partitions $inner
  }
  if {[llength $memories] > 0} {
    row $name srams [insertions $memories $port_early $port_late]
  }
  if {[llength $blocks] > 0} {
    row $name partition_clock_pins [insertions $blocks $port_early $port_late]
    row $name partition_pin_slew [slews $blocks]
  }
  if {[llength $gates] > 0} {
    row $name clock_gates [insertions $gates $port_early $port_late]
  }
}

# report
set verdict [expr {$failures > 0 ? "FAIL" : "PASS"}]
set report [open $reports/insertion.rpt w]
puts $report "# Clock insertion delay, generated by scripts/clock_insertion.tcl"
puts $report "# scope $scope"
puts $report "# corner $corner ($tag)"
puts $report "# mode func, constraints [file tail $sdc], clocks propagated"
puts $report "# Each sink's figure is the mean of its early and late arrival of the clock's rising edge, less the"
puts $report "# clock port's, in ps. The registers are the edge-triggered flip-flops; SRAM clock pins, partition"
puts $report "# clock pins and clock gates are listed apart and are not among the registers. port_drive is the"
puts $report "# arrival at the cells on the clock port's net, the delay of the constraints' driving cell and wire."
puts $report "# port_slew and partition_pin_slew are the late rising slew at the clock port and at the partitions'"
puts $report "# clock pins, in ps."
puts $report [format "%-5s  %-20s  %6s  %8s  %8s  %8s" clock sinks count min mean max]
foreach line $rows {
  puts $report $line
  puts "insertion: $line"
}
puts $report "verdict $verdict"
close $report
puts "insertion: $scope $corner $verdict"
exit [expr {$failures > 0}]
