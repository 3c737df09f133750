# Hand-off constraints read back

set role $::env(READBACK_ROLE)

# Allowed difference between the flow's and the hand-off constraints, ps
set tolerance 1.0

# Compare the figures of every case and write the report.
if {$role eq "compare"} {
  set folder $::env(READBACK_DIR)
  set report_file $::env(READBACK_REPORT)
  set cases $::env(READBACK_CASES)
  if {![llength $cases]} {
    error "no cases to compare"
  }

  # read one session's figures, empty when missing or cut short
  proc load_figures {path} {
    if {![file exists $path]} {
      return {}
    }
    set channel [open $path]
    set figures [read $channel]
    close $channel
    if {![string is list $figures] || [llength $figures] % 2 != 0 || ![dict exists $figures complete]} {
      puts "readback: unreadable figures in $path"
      return {}
    }
    return $figures
  }

  # difference of two slacks, infinite where only one is constrained
  proc difference {flow handoff} {
    if {$flow eq $handoff} {
      return 0.0
    }
    if {![string is double -strict $flow] || ![string is double -strict $handoff]} {
      return Inf
    }
    return [expr {abs($flow - $handoff)}]
  }

  set lines {}
  lappend lines "Hand-off constraints read back against the flow's constraints"
  lappend lines ""
  lappend lines "Each case times the same netlist, parasitics and Liberty twice in OpenSTA: once"
  lappend lines "with the flow's constraints behind the built tree, once with the generated"
  lappend lines "file alone. A case fails on a difference of more than $tolerance ps in the worst"
  lappend lines "setup or hold slack, or in the setup or hold slack at any endpoint or input"
  lappend lines "port, on a clock of the flow that the file lacks or defines otherwise, and on any"
  lappend lines "warning or error while the file is read."
  lappend lines ""
  set format "%-9s %-5s %-7s  %10s %10s %6s  %10s %10s %6s  %6s  %7s %7s  %-8s  %4s  %s"
  lappend lines [format $format level mode corner "setup flow" "setup file" diff "hold flow" "hold file" diff pins "pin max" "pin min" clocks warn verdict]
  set failed 0
  set notes {}
  foreach case $cases {
    lassign [split $case :] level mode corner
    set name ${level}_${mode}_$corner
    puts "readback: comparing $level $mode $corner"
    set flow [load_figures $folder/$name.flow.fig]
    set handoff [load_figures $folder/$name.handoff.fig]
    if {![llength $flow] || ![llength $handoff]} {
      lappend lines [format "%-9s %-5s %-7s  %s" $level $mode $corner "no figures from the [expr {[llength $flow] ? {hand-off} : {flow}}] session: FAIL"]
      incr failed
      continue
    }
    set problems {}

    # worst slacks
    set setup_diff [difference [dict get $flow setup] [dict get $handoff setup]]
    set hold_diff [difference [dict get $flow hold] [dict get $handoff hold]]
    if {$setup_diff > $tolerance} {
      lappend problems "worst setup differs by [format %.3f $setup_diff] ps"
    }
    if {$hold_diff > $tolerance} {
      lappend problems "worst hold differs by [format %.3f $hold_diff] ps"
    }

    # slack at every endpoint and input port
    set flow_pins [dict get $flow pins]
    set handoff_pins [dict get $handoff pins]
    set worst {max {0.0 -} min {0.0 -}}
    set over {max 0 min 0}
    set flow_only {}
    dict for {pin slacks} $flow_pins {
      if {![dict exists $handoff_pins $pin]} {
        lappend flow_only $pin
        continue
      }
      foreach side {max min} flow_slack $slacks handoff_slack [dict get $handoff_pins $pin] {
        set diff [difference $flow_slack $handoff_slack]
        if {$diff > $tolerance} {
          dict incr over $side
        }
        if {$diff > [lindex [dict get $worst $side] 0]} {
          dict set worst $side [list $diff "$pin ($flow_slack / $handoff_slack ps)"]
        }
      }
    }
    set handoff_only {}
    foreach pin [dict keys $handoff_pins] {
      if {![dict exists $flow_pins $pin]} {
        lappend handoff_only $pin
      }
    }
    foreach {pins where} [list $flow_only "with the flow's constraints only" $handoff_only "with the file only"] {
      if {[llength $pins]} {
        lappend problems "[llength $pins] endpoints or ports are timed $where, such as [join [lrange $pins 0 4] {, }]"
      }
    }
    foreach side {max min} check {setup hold} {
      lassign [dict get $worst $side] diff where
      if {$diff > $tolerance} {
        lappend problems "$check slack differs at [dict get $over $side] endpoints or ports, most at $where by [format %.3f $diff] ps"
      }
    }

    # clocks
    set flow_clocks [dict get $flow clocks]
    set handoff_clocks [dict get $handoff clocks]
    dict for {clock attributes} $flow_clocks {
      if {![dict exists $handoff_clocks $clock]} {
        lappend problems "clock $clock is missing"
      } elseif {[dict get $handoff_clocks $clock] ne $attributes} {
        lappend problems "clock $clock differs: flow {$attributes}, file {[dict get $handoff_clocks $clock]}"
      }
    }
    foreach clock [dict keys $handoff_clocks] {
      if {![dict exists $flow_clocks $clock]} {
        lappend problems "clock $clock is not in the flow's constraints"
      }
    }

    # messages while the file was read
    set warnings [dict get $handoff messages]
    foreach message $warnings {
      lappend problems "reading the file: $message"
    }

    set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
    if {[llength $problems]} {
      incr failed
      foreach problem $problems {
        lappend notes "$level $mode $corner: $problem"
      }
    }
    lappend lines [format $format $level $mode $corner \
      [format %.3f [dict get $flow setup]] [format %.3f [dict get $handoff setup]] [format %.3f $setup_diff] \
      [format %.3f [dict get $flow hold]] [format %.3f [dict get $handoff hold]] [format %.3f $hold_diff] \
      [dict size $flow_pins] [format %.3f [lindex [dict get $worst max] 0]] [format %.3f [lindex [dict get $worst min] 0]] \
      [join [dict keys $flow_clocks] ,] [llength $warnings] $verdict]
  }
  lappend lines ""
  lappend lines "Slacks in ps. 'pins' counts the endpoints and input ports compared, 'pin max' and"
  lappend lines "'pin min' give the largest setup and hold slack difference among them."
  if {[llength $notes]} {
    lappend lines "" "Failures:" {*}[lmap note $notes {string cat "  " $note}]
  }
  lappend lines ""
  if {$failed} {
    lappend lines "readback: FAIL, $failed of [llength $cases] cases differ or did not run"
  } else {
    lappend lines "readback: PASS, [llength $cases] cases agree"
  }
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit [expr {$failed ? 1 : 0}]
}

# level, mode, corner and inputs
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set platform $::env(PLATFORM_DIR)
set work $::env(SDC_WORK)
set figures_file $::env(READBACK_FIGURES)
file mkdir $work [file dirname $figures_file]
file delete -force $figures_file
puts "readback: $level $mode $corner, $role constraints"

# read the corner's cells
set corner_tags {slow SS typical TT fast FF}
set tag [dict get $corner_tags $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
  }

  # Drop the clock gates' arc conditions in a copy, as for the generated constraints.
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

# Read the flow's constraints as the generator did, or the generated file
# alone, keeping every message.
if {$role eq "flow"} {
  foreach name {PORT_DRIVERS SCAN_FREE} {
    unset -nocomplain ::env($name)
  }
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  set constraints constraints/$level.sdc
} elseif {$role eq "handoff"} {
  foreach name {PORT_DRIVERS SCAN_FREE SIGNOFF_MODE} {
    unset -nocomplain ::env($name)
  }
  set constraints $::env(HANDOFF_SDC)
} else {
  error "unknown role $role"
}
if {![file readable $constraints]} {
  puts "readback: $constraints is missing"
  exit 1
}
sta::redirect_string_begin
set failed [catch {read_sdc $constraints} error]
set text [sta::redirect_string_end]
if {$failed} {
  puts "readback: reading $constraints failed: $error"
  exit 1
}
set messages [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
if {$role eq "handoff" && [info commands at_mean_arrival] ne ""} {
  lappend messages "the file loaded the sign-off helper"
}
if {[string trim $text] ne ""} {
  puts [string trimright $text]
}
puts "readback: read $constraints, [llength $messages] warnings"

# clocks, each with its period, waveform, sources and propagation
set clocks {}
foreach clock [all_clocks] {
  set waveform [lmap edge [$clock waveform] {format %.3f [sta::time_sta_ui $edge]}]
  set sources [lsort [lmap pin [$clock sources] {get_full_name $pin}]]
  dict set clocks [get_name $clock] [list period [format %.3f [get_property $clock period]] \
    waveform $waveform sources $sources propagated [$clock is_propagated]]
}

# worst slacks
set setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "readback: $level $mode $corner $role worst setup slack $setup ps, worst hold slack $hold ps"

# setup and hold slack at every endpoint and input port
set pins {}
foreach pin [concat [sta::endpoints] [all_inputs]] {
  set name [get_full_name $pin]
  if {[dict exists $pins $name]} continue
  dict set pins $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
}
puts "readback: $level $mode $corner $role slacks of [dict size $pins] endpoints and input ports"

set channel [open $figures_file.part w]
puts $channel [list clocks $clocks setup $setup hold $hold messages $messages pins $pins complete 1]
close $channel
file rename -force $figures_file.part $figures_file
exit 0
