# Hand-off constraints

# level, mode, corner and inputs
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set platform $::env(PLATFORM_DIR)
set output $::env(HANDOFF_SDC)
set work $::env(SDC_WORK)
set commit $::env(SDC_COMMIT)
if {$commit eq ""} {
  error "no commit given"
}
set flow_sdc constraints/$level.sdc
file mkdir $work [file dirname $output]
puts "handoff sdc: $level $mode $corner"

# read the corner's cells
set corner_tags {slow SS typical TT fast FF}
set tag [dict get $corner_tags $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
  }

  # Drop the conditions on the clock gates' arcs in a copy of the flops'
  # library, as flat timing does, since the timer passes no edge through a
  # gate whose enable is held high, and shift mode holds every test enable high.
  set source [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]] 0]
  set channel [open $source]
  set text [read $channel]
  close $channel
  if {[regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text] == 0} {
    error "no clock gate conditions found in $source"
  }
  set copy $work/[file tail $source]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
  file delete $copy
}

# read the memory's typical view, or at the top the partition's view of the corner
if {$level eq "zpr_group"} {
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  set netlist $::env(GROUP_NETLIST)
  set spef $::env(GROUP_SPEF)
} elseif {$level eq "zpr"} {
  read_liberty $::env(GROUP_VIEWS)/zpr_group_$corner.lib
  set netlist $::env(TOP_NETLIST)
  set spef $::env(TOP_SPEF)
} else {
  error "unknown level $level"
}

# read the layout, parasitics before the constraints
read_verilog $netlist
link_design $level
read_spef $spef
puts "handoff sdc: $level netlist and parasitics read"

# Record every constraint command of the flow's files with its file and
# line, so that each can be written out with the comments above it. A
# command that this script cannot write out stops it. The wrappers keep
# their command lines free of {*}, because the timer reads each caller's
# line as a list to find the file of an exception.
namespace eval handoff {
  variable recorded {}
  variable written {
    create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_driving_cell
    set_load set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing set_clock_groups
  }
  variable refused {
    create_generated_clock set_clock_latency set_clock_transition set_clock_sense set_sense
    set_drive set_input_transition set_fanout_load set_max_transition set_max_capacitance
    set_max_fanout set_min_pulse_width set_data_check set_max_time_borrow group_path
    set_ideal_network set_ideal_latency set_ideal_transition set_logic_zero set_logic_one
    set_logic_dc set_operating_conditions set_wire_load_model set_wire_load_mode
    set_resistance set_min_capacitance set_port_fanout_number set_max_area
  }
  variable exceptions {
    set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_clock_groups
  }
}

proc handoff::caller {} {
  for {set depth 2} {$depth <= [info frame]} {incr depth} {
    set frame [info frame -$depth]
    if {[dict exists $frame file] && [dict exists $frame line]} {
      return [list [file normalize [dict get $frame file]] [dict get $frame line]]
    }
  }
  error "constraint command outside any file"
}

foreach command $handoff::written {
  rename ::$command ::handoff::tool_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::handoff::recorded [concat COMMAND [::handoff::caller] [list $args]]
    uplevel 1 [linsert $args 0 ::handoff::tool_COMMAND]
  }]
}
foreach command $handoff::refused {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::tool_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    error "COMMAND at [join [::handoff::caller] :] has no plain form in the hand-off constraints"
  }]
}

# read the flow's constraints behind the built tree, as sign-off does
foreach name {PORT_DRIVERS SCAN_FREE} {
  unset -nocomplain ::env($name)
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
read_sdc $flow_sdc
puts "handoff sdc: [llength $handoff::recorded] constraint commands read from $flow_sdc"

# time the design once, so that the clock arrivals are known
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "handoff sdc: flow constraints, worst setup slack %.3f ps, worst hold slack %.3f ps" $setup $hold]

# format a figure in ps
proc handoff::figure {value} {
  set text [format %.3f $value]
  set text [string trimright [string trimright $text 0] .]
  if {$text eq "-0" || $text eq ""} {
    set text 0
  }
  return $text
}

# name ports, whole buses as name[*]
set bus_widths {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_widths $bus
  }
}

proc handoff::port_names {ports} {
  set bits {}
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict lappend bits $bus $name
    } else {
      lappend names $name
    }
  }
  dict for {bus members} $bits {
    if {[llength [lsort -unique $members]] == [dict get $::bus_widths $bus]} {
      lappend names "$bus\[*\]"
    } else {
      lappend names {*}[lsort -dictionary -unique $members]
    }
  }
  return [lsort -dictionary $names]
}

# join names into one word
proc handoff::name_list {names} {
  foreach name $names {
    if {[regexp {[\s{}\\"]} $name]} {
      error "name $name cannot be written as a plain word"
    }
  }
  if {[llength $names] == 1 && [regexp {^[\w.]+$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  return "{[join $names]}"
}

proc handoff::same_names {objects others} {
  expr {[lsort [lmap object $objects {get_full_name $object}]] eq [lsort [lmap object $others {get_full_name $object}]]}
}

# write objects as their query
proc handoff::objects {objects} {
  set types [lsort -unique [lmap object $objects {regsub {^_[0-9a-f]+_p_} $object ""}]]
  if {[llength $types] != 1} {
    error "mixed object types $types"
  }
  switch -- $types {
    Port {
      if {[same_names $objects [all_inputs]]} {
        return {[all_inputs]}
      }
      if {[same_names $objects [all_outputs]]} {
        return {[all_outputs]}
      }
      return "\[get_ports [name_list [port_names $objects]]\]"
    }
    Clock {
      return "\[get_clocks [name_list [lsort [lmap object $objects {get_name $object}]]]\]"
    }
    Pin {
      return "\[get_pins [name_list [lsort [lmap object $objects {get_full_name $object}]]]\]"
    }
    Instance {
      return "\[get_cells [name_list [lsort [lmap object $objects {get_full_name $object}]]]\]"
    }
    Net {
      return "\[get_nets [name_list [lsort [lmap object $objects {get_full_name $object}]]]\]"
    }
    LibertyCell {
      return "\[get_lib_cells [name_list [lsort [lmap object $objects {get_full_name $object}]]]\]"
    }
    default {
      error "no way to write objects of type $types"
    }
  }
}

proc handoff::is_objects {word} {
  expr {[string is list $word] && [llength $word] > 0
    && [llength [lsearch -all -inline -not -regexp $word {^_[0-9a-f]+_p_[A-Za-z]+$}]] == 0}
}

# write one argument
proc handoff::word {word} {
  if {[is_objects $word]} {
    return [objects $word]
  }
  if {[string is double -strict $word]} {
    return [figure $word]
  }
  if {[regexp {^[-\w.]+$} $word]} {
    return $word
  }
  return [list $word]
}

# read a clock's early and late arrival at a pin
set arrivals {}
proc handoff::arrival {clock pin} {
  set key [list $clock [get_full_name $pin]]
  if {![dict exists $::arrivals $key]} {
    with_output_to_variable report [list report_arrival -digits 6 $pin]
    set early {}
    foreach line [split $report \n] {
      if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+)} $line -> name edge low high] && $name eq $clock} {
        if {$edge ne "^" || ![string is double -strict $low] || ![string is double -strict $high]} {
          if {$edge eq "^" || $low ne "---" || $high ne "---"} {
            error "unexpected arrival of $clock at [get_full_name $pin]: $line"
          }
          continue
        }
        set early $low
        set late $high
      }
    }
    if {$early eq ""} {
      error "no rising arrival of $clock at [get_full_name $pin]:\n$report"
    }
    dict set ::arrivals $key [list $early $late]
  }
  return [dict get $::arrivals $key]
}

# Write a port delay with its reference register's arrival as a figure.
# An input delay adds the arrival, an output delay subtracts it, each the
# early arrival for -min and the late one for -max, as the timer takes them.
proc handoff::port_delay {command words} {
  set options {}
  set values {}
  set clock ""
  set reference ""
  set sides {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock {
        set clock [lindex $words [incr index]]
        if {[is_objects $clock]} {
          set clock [get_name [lindex $clock 0]]
        }
      }
      -reference_pin {
        set reference [lindex $words [incr index]]
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      -add_delay {
        lappend options $word
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "$command $word has no plain form with a reference pin"
        }
        lappend values $word
      }
    }
  }
  if {[llength $values] != 2} {
    error "$command with unexpected arguments: $words"
  }
  lassign $values delay ports
  if {![llength $sides]} {
    set sides {max min}
  }
  lassign [arrival $clock $reference] early late
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set lines {}
  foreach side $sides {
    set shift [expr {$side eq "max" ? $late : $early}]
    lappend lines [join [list $command -clock $clock -$side {*}$options [figure [expr {$delay + $sign * $shift}]] [objects $ports]]]
  }
  return $lines
}

# Give the comment block that belongs to a line: the nearest comments above
# it, over code lines but not over a blank one. Comments on settings that
# the flow reads from the environment do not hold for the hand-off.
array set source_lines {}
proc handoff::comment {file line} {
  if {![info exists ::source_lines($file)]} {
    set channel [open $file]
    set ::source_lines($file) [split [read $channel] \n]
    close $channel
  }
  set lines $::source_lines($file)
  set index [expr {$line - 2}]
  set flow_setting 0
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {$text eq ""} {
      return {}
    }
    if {[string match #* $text]} {
      break
    }
    if {[string match *::env(* $text]} {
      set flow_setting 1
    }
    incr index -1
  }
  if {$index < 0 || $flow_setting} {
    return {}
  }
  set block {}
  while {$index >= 0 && [string match #* [string trim [lindex $lines $index]]]} {
    set block [linsert $block 0 [string trim [lindex $lines $index]]]
    incr index -1
  }
  return [list $index $block]
}

# take a file's title line
proc handoff::title {file} {
  set first [string trim [lindex $::source_lines($file) 0]]
  if {[string match #* $first]} {
    return $first
  }
  return ""
}

# Write the constraints in the order the flow read them, since a later
# command can override an earlier one.
set body {}
set last_file ""
set last_block ""
set unexplained {}
foreach entry $handoff::recorded {
  lassign $entry command file line words
  set block [handoff::comment $file $line]
  if {$file ne $last_file} {
    set title [handoff::title $file]
    if {$title ne ""} {
      lappend body "" $title
    }
    set last_file $file
    set last_block ""
  }
  if {$block ne "" && $block ne $last_block} {
    lappend body "" {*}[lindex $block 1]
    set last_block $block
  }
  if {$command in $handoff::exceptions && $block eq ""} {
    lappend unexplained "$command at [file tail $file]:$line"
  }
  if {$command in {set_input_delay set_output_delay} && "-reference_pin" in $words} {
    lappend body {*}[handoff::port_delay $command $words]
  } else {
    lappend body [join [concat $command [lmap word $words {handoff::word $word}]]]
  }
  if {$command eq "create_clock"} {
    set name [lindex $words [expr {[lsearch -exact $words -name] + 1}]]
    set clock [get_clocks $name]
    if {[$clock is_propagated]} {
      lappend body [join [list set_propagated_clock [handoff::objects $clock]]]
    }
  }
}
if {[llength $unexplained]} {
  error "exceptions without a written reason:\n[join $unexplained \n]"
}

# check the propagated clocks
foreach clock [all_clocks] {
  if {[$clock is_propagated] && [lsearch -exact $body "set_propagated_clock [handoff::objects $clock]"] < 0} {
    error "clock [get_name $clock] is propagated but not written so"
  }
}

# write the header
set header [list \
  "# Tremolite-ZPR constraints for chip integration" \
  "# Generated by scripts/handoff_sdc.tcl from commit $commit. Do not edit." \
  "# Level $level, mode $mode, corner $corner ($tag)." \
  "#" \
  "# Port delays count from the mean clock arrival at the block's registers and" \
  "# stand here as figures for this layout: an input delay adds the clock's" \
  "# arrival at the reference register below, an output delay subtracts it," \
  "# early for -min and late for -max. That arrival differs by corner, so this" \
  "# file holds for the $corner corner only." \
]
dict for {key times} $arrivals {
  lassign $key clock pin
  lassign $times early late
  lappend header [format "#   %s at %s: %s ps early, %s ps late" $clock $pin [handoff::figure $early] [handoff::figure $late]]
}
lappend header "# Times are in ps and capacitances in fF." "" "set_units -time ps -capacitance fF"

# Refuse anything that a reader would have to evaluate or find on this machine.
set text [join [concat $header $body] \n]
set commands [join [lsearch -all -inline -not -regexp [concat $header $body] {^\s*#}] \n]
foreach {pattern meaning} {
  {^\s*source\M} "a source command"
  {::env|\$env} "an environment variable"
  {\mexpr\M} "an expression"
  {-reference_pin} "a reference pin"
  {(?:^|\s|\{)/} "an absolute path"
} {
  if {[regexp -line -- $pattern $commands match]} {
    error "the hand-off constraints hold $meaning: $match"
  }
}
regsub -all {\{[^{}]*\}} $commands {{}} unbraced
if {[regexp -line -- {^.*\$.*$} $unbraced match]} {
  error "the hand-off constraints hold a Tcl variable: $match"
}

# write the file
set channel [open $output.part w]
puts $channel $text
close $channel
file rename -force $output.part $output
puts "handoff sdc: wrote $output, [llength $body] lines"
exit 0
