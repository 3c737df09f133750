# Clock sinks behind the timing views' clock-tree arcs

set level $::env(ARCS_LEVEL)
set corner $::env(ARCS_CORNER)
set platform $::env(PLATFORM_DIR)
set reports $::env(ARCS_REPORTS)
set groups 8
file mkdir $reports
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
puts "arcs: level $level, corner $corner"

set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  error "corner $corner is none of [dict keys $corner_tags]"
}
if {$level ni {zpr_group zpr}} {
  error "level $level is none of zpr_group, zpr"
}
set tag [dict get $corner_tags $corner]

# check the inputs before the long part of the session
set needed [dict get {
  zpr_group {GROUP_NETLIST GROUP_SPEF GROUP_SDC ARCS_INSERTION}
  zpr {TOP_NETLIST TOP_SPEF TOP_SDC GROUP_VIEWS ARCS_INSERTION}
} $level]
set inputs [dict create]
foreach name $needed {
  if {![info exists ::env($name)]} {
    error "input $name is not set"
  }
  dict set inputs $name $::env($name)
}
if {$level eq "zpr"} {
  dict set inputs GROUP_VIEW [dict get $inputs GROUP_VIEWS]/zpr_group_$corner.lib
  dict unset inputs GROUP_VIEWS
}
dict for {name path} $inputs {
  if {![file isfile $path]} {
    error "input $name is missing: $path"
  }
}

# Take the slew that each clock pin sees from the top's insertion report:
# the partition's pin is driven by the top's tree, the top's port by the
# hand-off constraints' driving cell.
set slews {}
set channel [open [dict get $inputs ARCS_INSERTION]]
foreach line [split [read $channel] "\n"] {
  set fields [regexp -inline -all {\S+} $line]
  if {[llength $fields] == 6 && [lindex $fields 1] in {port_slew partition_pin_slew}} {
    dict set slews [lindex $fields 0] [lindex $fields 1] [lindex $fields 4]
  }
}
close $channel
set pin_slews {}
foreach clock {clk pclk} {
  set kind [expr {$level eq "zpr_group" ? "partition_pin_slew" : "port_slew"}]
  if {[dict exists $slews $clock $kind]} {
    dict set pin_slews $clock [dict get $slews $clock $kind]
  }
}
if {![dict exists $pin_slews clk]} {
  error "no clk slew for $level in [dict get $inputs ARCS_INSERTION]"
}
puts "arcs: pin slews $pin_slews"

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
  if {[regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text] == 0} {
    error "no clock gate conditions found in $source"
  }
  set copy $reports/[file tail $source]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# link the level
if {$level eq "zpr_group"} {
  read_verilog [dict get $inputs GROUP_NETLIST]
  link_design zpr_group
  read_spef [dict get $inputs GROUP_SPEF]
  set sdc [dict get $inputs GROUP_SDC]
} else {
  read_liberty [dict get $inputs GROUP_VIEW]
  read_verilog [dict get $inputs TOP_NETLIST]
  link_design zpr
  if {[llength [get_cells u_group*]] != $groups} {
    error "expected $groups partitions, found [llength [get_cells u_group*]]"
  }
  read_spef [dict get $inputs TOP_SPEF]
  set sdc [dict get $inputs TOP_SDC]
}

# Read the constraints as the views' sessions do: tree built, no port drivers.
set ::clock_tree_built 1
set ::env(PORT_DRIVERS) 0
read_sdc $sdc
set_propagated_clock [all_clocks]
dict for {clock slew} $pin_slews {
  set_input_transition $slew [get_ports $clock]
}
puts "arcs: constraints read without port drivers, clock pins at the slews they see"

# Give a pin's early and late rising arrival and its early and late rising slew.
proc sink_figures {pin} {
  set figures {}
  foreach property {arrival_min_rise arrival_max_rise slew_min_rise slew_max_rise} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "no $property at [get_full_name $pin]"
    }
    lappend figures $value
  }
  return $figures
}

# Sort the clock's register clock pins into flip-flops, memories and partitions.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_memory]} {
      lappend sinks [list sram $pin]
    } elseif {[get_property $cell is_macro]} {
      lappend sinks [list partition $pin]
    } else {
      lappend sinks [list flop $pin]
    }
  }
  return $sinks
}

# measure every sink with the constraints' derates, then without
set lines {}
set clocks [dict keys $pin_slews]
foreach clock $clocks {
  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    error "$clock reaches no register"
  }
  foreach sink $sinks {
    lassign $sink kind pin
    dict set lines $clock [get_full_name $pin] [list $kind {*}[sink_figures $pin]]
  }
  puts "arcs: $clock measured at [llength $sinks] sinks with derates"
}
unset_timing_derate
foreach clock $clocks {
  foreach sink [clock_sinks $clock] {
    lassign $sink kind pin
    set name [get_full_name $pin]
    lassign [sink_figures $pin] early late
    dict set lines $clock $name [list {*}[dict get $lines $clock $name] $early $late]
  }
  puts "arcs: $clock measured without derates"
}

# write one line per sink
set report [open $reports/sinks.txt w]
puts $report "# level $level"
puts $report "# corner $corner ($tag)"
dict for {clock slew} $pin_slews {
  puts $report "# pin_slew $clock $slew"
}
puts $report "# clock kind pin early late early_slew late_slew early_underated late_underated, ps"
dict for {clock entries} $lines {
  dict for {name figures} $entries {
    lassign $figures kind early late early_slew late_slew early_underated late_underated
    puts $report [format "%s %s %s %.3f %.3f %.3f %.3f %.3f %.3f" $clock $kind $name \
      $early $late $early_slew $late_slew $early_underated $late_underated]
  }
}
puts $report "end"
close $report
puts "arcs: $level $corner done"
