# Design and libraries

set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT)
source $::env(SETTINGS)

# Options of the place-and-route tool beyond OpenROAD's, where it has them
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
} else {
  proc tree_skew_bound {skew} {
    return {}
  }
  proc check_routing {report} {
    error "no routing checker is set up for this tool"
  }
}
set_thread_count $::env(THREADS)

# read technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# read the corners, the slow one alone unless CORNERS names others
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner_tags {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set tag [dict get $corner_tags $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$corner_option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
  # The memory has a typical view only, which every corner takes. A
  # partition has a view for each corner, which the settings may name in
  # macro_corner_libs; a corner that they leave out takes macro_libs.
  set corner_macro_libs $macro_libs
  if {[info exists macro_corner_libs] && [dict exists $macro_corner_libs $corner]} {
    set corner_macro_libs [dict get $macro_corner_libs $corner]
  }
  foreach lib $corner_macro_libs {
    read_liberty {*}$corner_option $lib
  }
}

# read the design
if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}

# read constraints
# Stop on a constraint that matches nothing, since the reader only warns.
tee -variable sdc_messages [list read_sdc $::env(SDC)]
set unmatched [regexp -all -inline -line {^.*STA-\d+.*(?:not found|does nothing).*$} $sdc_messages]
if {[llength $unmatched] > 0} {
  error "constraints match nothing:\n[join $unmatched \n]"
}
source $platform/setRC.tcl
if {[info exists ::env(STAGE_INPUT)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Read the constraints again behind a built tree, so that port delays count
# from the registers' mean clock arrival; parasitics must be estimated first.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  tee -variable sdc_messages [list read_sdc $::env(SDC)]
  set unmatched [regexp -all -inline -line {^.*STA-\d+.*(?:not found|does nothing).*$} $sdc_messages]
  if {[llength $unmatched] > 0} {
    error "constraints match nothing:\n[join $unmatched \n]"
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}

# Stop on a macro outside the core, off the grid or over another macro.
proc check_macros {insts} {
  set core [[ord::get_db_block] getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        error "macro $name overlaps another macro"
      }
    }
    lappend boxes $box
  }
  puts "macros: [llength $insts] placed legally"
}

# Stop on a supply pin without a net or a grid with a loose part.
proc check_supplies {args} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins are unconnected"
  }
  check_power_grid -net VDD {*}$args
  check_power_grid -net VSS {*}$args
}

# Put the spare flip-flops back on their own master after timing repair,
# which changes the threshold of every cell without dont_touch, and a spare
# flip-flop can't carry dont_touch, since that stops the tree builder.
proc restore_spare_flops {} {
  if {![info exists ::spare_cluster]} {
    return
  }
  foreach {kind name count} $::spare_cluster {
    if {$kind eq "SDFF"} {
      set master [[ord::get_db] findMaster $name]
    }
  }
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_SDFF_* [$inst getName]] && [$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
  }
  puts "spares: $restored spare flip-flops put back on [$master getName]"
}

# Put the registers that the plan gives a threshold voltage back on it after
# each repair, which may have swapped them.
proc restore_planned_vt {} {
  if {![info exists ::planned_vt] || [llength $::planned_vt] == 0} {
    return
  }
  set db [ord::get_db]
  set restored 0
  set matched 0
  foreach {pattern vt} $::planned_vt {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      incr matched
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" planned]} {
        error "planned vt: [$inst getName] has master $master, which has no threshold suffix"
      }
      if {$planned ne $master} {
        $inst swapMaster [$db findMaster $planned]
        incr restored
      }
    }
  }
  if {$matched == 0} {
    error "planned vt: no instance matches $::planned_vt"
  }
  puts "planned vt: $matched registers, $restored put back on their planned threshold"
}

proc save_stage {name} {
  write_db $::layout/$name.odb
  write_def $::layout/$name.def
  write_verilog $::layout/$name.v
  puts "saved $::layout/$name.odb, .def and .v"
}

# Report hold slack at each kind of register input: the worst, the count
# under the margin and the count under zero.
proc report_hold_kinds {title margin} {
  set kinds [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master]} {
        if {$pin ni {D SI SE}} {
          continue
        }
        set kind "flop $pin"
      } elseif {[$inst isBlock]} {
        set kind "macro input"
      } else {
        continue
      }
      set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
      if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
        continue
      }
      if {![dict exists $kinds $kind]} {
        dict set kinds $kind [list 0 0 0 $slack]
      }
      lassign [dict get $kinds $kind] count under_margin under_zero worst
      incr count
      if {$slack < $margin} {
        incr under_margin
      }
      if {$slack < 0} {
        incr under_zero
      }
      dict set kinds $kind [list $count $under_margin $under_zero [expr {min($worst, $slack)}]]
    }
  }
  puts [format "hold %s: %-12s %8s %8s %8s %9s" $title kind pins "<$margin" "<0" worst]
  dict for {kind row} $kinds {
    lassign $row count under_margin under_zero worst
    puts [format "hold %s: %-12s %8d %8d %8d %9.1f" $title $kind $count $under_margin $under_zero $worst]
  }
}

# Repair hold in two passes: functional paths with their margin, then the
# shift paths into the scan inputs with theirs.
proc repair_hold_by_mode {} {
  set scan_inputs [get_pins -quiet -hierarchical */SI]
  if {[llength $scan_inputs] > 0} {
    set_false_path -hold -to $scan_inputs
  }
  set padding [expr {[info exists ::hold_missed_only] && $::hold_missed_only ? {-hold_missed_only} : {}}]
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent {*}$padding
  if {[llength $scan_inputs] > 0} {
    unset_path_exceptions -hold -to $scan_inputs
    repair_timing -hold -hold_margin $::shift_hold_margin -max_buffer_percent $::hold_buffer_percent {*}$padding
  }
}
