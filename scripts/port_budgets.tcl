# Partition port budgets in the placed contexts

set budget_report $reports/budgets.rpt
set period [get_property [get_clocks clk] period]
set budget_problems {}
puts "port budgets: $mode $corner, $groups contexts, period $period ps"

# port groups of the partition
set port_groups {
  bank_wr         {bank_wr_*}
  bank_rd_request {bank_rd_valid bank_rd_sel* bank_rd_addr*}
  bank_rd_data    {bank_rd_data*}
  grp_rd          {grp_rd_*}
  grp_word        {grp_word*}
  job             {job_valid job_data*}
  job_ready       {job_ready}
  res             {res_valid res_data*}
  res_ready       {res_ready}
  cfg_reset       {cfg_* rst_n}
  scan_in         {scan_in*}
  scan_out        {scan_out*}
}

# ports without budget
set unbudgeted {clk scan_en scan_mode}

# find the groups of a port, "none" for one without budget
proc port_group {port} {
  set found {}
  dict for {group patterns} $::port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend found $group
        break
      }
    }
  }
  if {$port in $::unbudgeted} {
    lappend found none
  }
  return $found
}

# keep finite timer figures
proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

# take the extreme, skipping gaps
proc extreme {side values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$values]
}

# take the worst arrival of either edge
proc arrival {pin side} {
  extreme $side [list [figure [get_property $pin arrival_${side}_rise]] [figure [get_property $pin arrival_${side}_fall]]]
}

# Give the required time of every path tag at a pin. Compare their slacks
# with the pin's own slack, which the timer brings up to date itself, so
# that stale required times fail instead of reading as zero.
proc requireds {pin side} {
  set vertex [lindex [$pin vertices] end]
  set found {}
  set slacks {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set required [figure [sta::time_sta_ui [$path required]]]
      if {$required ne ""} {
        lappend found $required
        lappend slacks [sta::time_sta_ui [$path slack]]
      }
    }
    $paths finish
  }
  set slack [figure [get_property $pin slack_$side]]
  if {[llength $slacks] && ($slack eq "" || abs([tcl::mathfunc::min {*}$slacks] - $slack) > 0.01)} {
    lappend ::budget_problems "[get_full_name $pin]: required times disagree with its $side slack"
  }
  return $found
}

# name a path's start point
proc start_point {path} {
  set pin [[$path start_path] pin]
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

# name the end point of the worst path through a pin
proc end_point {pin delay} {
  set worst ""
  set point ""
  foreach end [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set point [get_full_name [$end pin]]
    }
  }
  return $point
}

# Collect the register clock pins of each partition instance. The timer
# counts no clock gate as a register, and the SRAMs are left out by their
# Liberty model.
set memory_cells {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_memory]} {
    lappend memory_cells [get_name $cell]
  }
}
set register_pins {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  if {[regexp {^(u_group\d+)/} [get_full_name $pin] -> instance] && [get_property [$pin instance] ref_name] ni $memory_cells} {
    dict lappend register_pins $instance $pin
  }
}

# Read each context at the partition pins. A partition pin has no timing
# node of its own, so the leaf pin beside it that is pessimistic for the
# check stands in: the partition's loads for input setup, the top's driver
# for input hold, the top's loads less the wire from the partition's driver
# for output setup, and the top's loads for output hold. The paths that
# flat timing traced before leave the required times stale, so they are
# found again first.
sta::find_requireds
set contexts {}
set figures {}
set unread {}
set port_names {}
for {set g 0} {$g < $groups} {incr g} {
  set instance u_group$g
  puts "port budgets: $mode $corner $instance"

  # mean clock arrival at the partition's registers
  if {![dict exists $register_pins $instance]} {
    lappend budget_problems "$instance: no register clocked by clk"
    continue
  }
  set latencies {}
  foreach pin [dict get $register_pins $instance] {
    set early [figure [get_property $pin arrival_min_rise]]
    set late [figure [get_property $pin arrival_max_rise]]
    if {$early eq "" || $late eq "" || $late >= $period / 2} {
      lappend budget_problems "$instance: no clock arrival at [get_full_name $pin]"
      continue
    }
    lappend latencies [expr {($early + $late) / 2.0}]
  }
  if {![llength $latencies]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  dict set contexts $instance [list [llength $latencies] $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]

  foreach hier [get_pins $instance/*] {
    set port [string range [get_full_name $hier] [string length $instance/] end]
    if {$g == 0} {
      lappend port_names $port
    }
    set group [port_group $port]
    if {[llength $group] != 1} {
      lappend budget_problems "$instance/$port: in [expr {[llength $group] ? "groups [join $group {, }]" : "no group"}]"
      continue
    }
    if {$group eq "none"} {
      continue
    }

    # leaf pins on either side of the partition pin
    set inside {}
    set outside {}
    set connected [$hier connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_leaf]} {
        lappend [expr {[string match $instance/* [get_full_name $pin]] ? "inside" : "outside"}] $pin
      }
    }
    $connected finish

    # figures of the pin
    set direction [get_property $hier direction]
    set setup ""
    set hold ""
    if {$direction eq "input"} {
      foreach pin $inside {
        set value [arrival $pin max]
        if {[$pin is_load] && $value ne "" && ($setup eq "" || $value - $mean > [lindex $setup 0])} {
          set setup [list [expr {$value - $mean}] $pin]
        }
      }
      foreach pin $outside {
        set value [arrival $pin min]
        if {[$pin is_driver] && $value ne "" && ($hold eq "" || $value - $mean < [lindex $hold 0])} {
          set hold [list [expr {$value - $mean}] $pin]
        }
      }
    } elseif {$direction eq "output"} {
      set drivers [lmap pin $inside {expr {[$pin is_driver] ? $pin : [continue]}}]
      foreach pin $outside {
        if {![$pin is_load]} continue
        set wire 0.0
        foreach driver $drivers {
          foreach transition {rise fall} {
            set far [figure [get_property $pin arrival_max_$transition]]
            set near [figure [get_property $driver arrival_max_$transition]]
            if {$far ne "" && $near ne ""} {
              set wire [expr {max($wire, $far - $near)}]
            }
          }
        }
        set required [extreme min [requireds $pin max]]
        if {$required ne "" && ($setup eq "" || $period + $mean - $required + $wire > [lindex $setup 0])} {
          set setup [list [expr {$period + $mean - $required + $wire}] $pin]
        }
        set required [extreme max [requireds $pin min]]
        if {$required ne "" && ($hold eq "" || $required - $mean > [lindex $hold 0])} {
          set hold [list [expr {$required - $mean}] $pin]
        }
      }
    } else {
      lappend budget_problems "$instance/$port: direction $direction"
      continue
    }

    # A pin that the top leaves open, holds constant or times for one check
    # only (by an exception) has nothing to read; any other pin without a
    # figure fails.
    foreach check {setup hold} {
      if {[set $check] ne ""} continue
      set reason none
      if {![llength $outside]} {
        set reason open
      } elseif {[set [expr {$check eq "setup" ? "hold" : "setup"}]] ne ""} {
        set reason false
      }
      foreach pin [concat $inside $outside] {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
          set reason constant
        }
      }
      lappend unread [list $instance $port $check $reason]
      if {$reason eq "none"} {
        lappend budget_problems "$instance/$port: no $check figure"
      }
    }
    dict set figures $instance $group $port [list $direction $setup $hold]
  }
}

# worst pin of each context and group, with its top-side point
set worst {}
dict for {instance ports_by_group} $figures {
  dict for {group ports} $ports_by_group {
    foreach check {setup hold} {
      set chosen ""
      dict for {port entry} $ports {
        lassign $entry direction setup hold
        set found [set $check]
        if {$found eq ""} continue
        set sign [expr {$direction eq "input" && $check eq "hold" ? -1 : 1}]
        if {$chosen eq "" || $sign * [lindex $found 0] > $sign * [lindex $chosen 1]} {
          set chosen [list $port {*}$found $direction]
        }
      }
      if {$chosen eq ""} continue
      lassign $chosen port value pin direction
      set side [expr {$check eq "setup" ? "max" : "min"}]
      if {$direction eq "input"} {
        set point [start_point [sta::vertex_worst_arrival_path [lindex [$pin vertices] end] $side]]
      } else {
        set point [end_point $pin $side]
      }
      dict set worst $instance $group $check [list $port $direction $value $point]
    }
  }
}

# Read the partition's own constraints as the timer reads them, with the
# partition linked in place of the top. Linking the top used up the
# partition's module, so its netlist is read again. The sign-off helper
# keeps the ports that got a reference pin by object, so its record of the
# top goes with the top. The top's list of pclk chains goes too, since the
# partition's scan constraints would take it as their own.
puts "port budgets: reading the partition's constraints for $mode"
set group_sdc [file join [file dirname $::env(FLAT_SDC)] zpr_group.sdc]
if {[info exists ::env(GROUP_SDC)]} {
  set group_sdc $::env(GROUP_SDC)
}
read_verilog $::env(GROUP_NETLIST)
link_design zpr_group
if {[info exists ::clock_arrival::referenced]} {
  set ::clock_arrival::referenced {}
}
unset -nocomplain pclk_chains
read_sdc $group_sdc
set budget_sdc $reports/zpr_group_ports.sdc
write_sdc -no_timestamp -digits 3 $budget_sdc
set group_period [get_property [get_clocks clk] period]
set group_ports {}
foreach port [get_ports *] {
  dict set group_ports [get_full_name $port] [get_property $port direction]
}

# port delays as written back, {kind side clock value} for each port
set delays {}
set channel [open $budget_sdc]
foreach line [split [read $channel] \n] {
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{([^\}]+)\}\]$} $line -> kind value clock options names]} continue
  set sides {min max}
  if {[regexp {(^| )-min( |$)} $options] && ![regexp {(^| )-max( |$)} $options]} {
    set sides min
  } elseif {[regexp {(^| )-max( |$)} $options] && ![regexp {(^| )-min( |$)} $options]} {
    set sides max
  }
  foreach name $names {
    foreach side $sides {
      dict lappend delays $name [list $kind $side $clock $value]
    }
  }
}
close $channel

# delays of each port
set budgets {}
set members {}
set free_ports {}
dict for {port direction} $group_ports {
  set group [port_group $port]
  if {[llength $group] != 1} {
    lappend budget_problems "zpr_group port $port: in [expr {[llength $group] ? "groups [join $group {, }]" : "no group"}]"
    continue
  }
  set entries [expr {[dict exists $delays $port] ? [dict get $delays $port] : {}}]

  # A port without budget must be a clock source or held by case analysis.
  if {$group eq "none"} {
    set reason -
    foreach clock [get_clocks -quiet *] {
      if {$port in [lmap source [get_property $clock sources] {get_full_name $source}]} {
        set reason clock:[get_name $clock]
      }
    }
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value in {0 1}} {
      set reason case:$value
    }
    if {$reason eq "-"} {
      lappend budget_problems "zpr_group port $port: no budget, yet neither a clock nor held by case analysis"
    }
    if {[llength $entries]} {
      lappend budget_problems "zpr_group port $port: a port delay on a port without budget"
    }
    dict set free_ports $port [list $direction $reason]
    continue
  }

  dict lappend members $group $port
  foreach side {max min} {
    set values [lsort -unique -real [lmap entry $entries {
      lassign $entry kind entry_side clock value
      expr {$kind eq $direction && $entry_side eq $side && $clock eq "clk" ? $value : [continue]}
    }]]
    if {[llength $values] != 1} {
      lappend budget_problems "zpr_group port $port: [llength $values] $direction delays -$side on clk"
      continue
    }
    dict lappend budgets $group,$side [lindex $values 0]
  }
}

# one budget for each group and side
set group_budgets {}
dict for {group patterns} $port_groups {
  if {![dict exists $members $group]} {
    lappend budget_problems "group $group: no port of zpr_group"
    continue
  }
  set directions [lsort -unique [lmap port [dict get $members $group] {dict get $group_ports $port}]]
  if {[llength $directions] != 1} {
    lappend budget_problems "group $group: ports of both directions"
    continue
  }
  dict set group_budgets $group direction [lindex $directions 0]
  foreach side {max min} {
    set values [expr {[dict exists $budgets $group,$side] ? [lsort -unique -real [dict get $budgets $group,$side]] : {}}]
    if {[llength $values] != 1} {
      lappend budget_problems "group $group: [llength $values] different -$side delays"
      continue
    }
    dict set group_budgets $group $side [lindex $values 0]
  }
}

# same ports in the partition and at each instance
foreach port $port_names {
  if {![dict exists $group_ports $port]} {
    lappend budget_problems "u_group0/$port: no such port of zpr_group"
  }
}
if {[llength $port_names] != [dict size $group_ports]} {
  lappend budget_problems "u_group0 has [llength $port_names] pins, zpr_group [dict size $group_ports] ports"
}
if {abs($group_period - $period) > 0.001} {
  lappend budget_problems "period of clk $group_period ps in the partition, $period ps at the top"
}

# report header
set channel [open $budget_report w]
puts $channel "# Generated by scripts/port_budgets.tcl in the flat timing session; do not edit."
puts $channel "# zpr_group port budgets in its $groups placed contexts, mode $mode, corner $corner."
puts $channel "# Budgets: $group_sdc as the timer reads it on the partition netlist, written back to [file tail $budget_sdc]."
puts $channel "# Contexts: $::env(TOP_NETLIST) with $::env(GROUP_NETLIST) in every partition,"
puts $channel "# parasitics $::env(TOP_SPEF) and $::env(GROUP_SPEF), constraints $::env(FLAT_SDC)."
puts $channel "#"
puts $channel "# M is the mean clock arrival at the registers of the partition instance, each"
puts $channel "# taken midway between its early and late latency, SRAMs and clock gates left"
puts $channel "# out. T is the period of clk. Figures and margins are in ps; a negative margin"
puts $channel "# is over budget."
puts $channel "#   input pin, setup:  max arrival at the pin - M, at most the max input delay"
puts $channel "#   input pin, hold:   min arrival at the pin - M, at least the min input delay"
puts $channel "#   output pin, setup: T + M - R, at most the max output delay, where R is the"
puts $channel "#                      max required time of the top's paths at the pin"
puts $channel "#   output pin, hold:  H - M, at most minus the min output delay, where H is the hold"
puts $channel "#                      requirement (min required time) of the top's paths at the pin"
puts $channel "# A partition pin is read at the leaf pin beside it that is pessimistic for the"
puts $channel "# check: the partition's own loads (input setup), the top's driver (input hold),"
puts $channel "# the top's loads less the wire from the partition's driver (output setup) and"
puts $channel "# the top's loads (output hold). R and H include the top's clock uncertainty and"
puts $channel "# the reconvergence credit of the flat path. The point is the top-side start point"
puts $channel "# of the worst arrival (inputs) or the end point of the worst path through the pin"
puts $channel "# (outputs). A pin is unread where the top leaves it open, holds it constant or,"
puts $channel "# by a false path, times it for the other check only."
puts $channel ""

# budgets and ports without budget
puts $channel [format "#%-15s %-16s %-4s %5s %-5s %9s %9s %9s  %s" budget group dir ports clock period max min patterns]
dict for {group patterns} $port_groups {
  set count [expr {[dict exists $members $group] ? [llength [dict get $members $group]] : 0}]
  set direction -
  set maximum -
  set minimum -
  if {[dict exists $group_budgets $group direction]} {
    set direction [expr {[dict get $group_budgets $group direction] eq "input" ? "in" : "out"}]
  }
  if {[dict exists $group_budgets $group max]} {
    set maximum [format %.3f [dict get $group_budgets $group max]]
  }
  if {[dict exists $group_budgets $group min]} {
    set minimum [format %.3f [dict get $group_budgets $group min]]
  }
  puts $channel [format "%-16s %-16s %-4s %5d %-5s %9.3f %9s %9s  %s" budget $group $direction $count clk $group_period \
    $maximum $minimum [join $patterns ,]]
}
puts $channel ""
puts $channel [format "#%-15s %-16s %-4s %s" unbudgeted port dir reason]
dict for {port entry} $free_ports {
  lassign $entry direction reason
  puts $channel [format "%-16s %-16s %-4s %s" unbudgeted $port [expr {$direction eq "input" ? "in" : "out"}] $reason]
}
puts $channel ""

# mean clock arrival of each context
puts $channel [format "#%-15s %-9s %9s %9s %9s %9s" arrival context registers mean lowest highest]
dict for {instance entry} $contexts {
  lassign $entry count mean lowest highest
  puts $channel [format "%-16s %-9s %9d %9.1f %9.1f %9.1f" arrival $instance $count $mean $lowest $highest]
}
puts $channel ""

# pins with nothing to read
if {[llength $unread]} {
  puts $channel [format "#%-15s %-9s %-20s %-5s %s" unread context port check reason]
  foreach entry $unread {
    lassign $entry instance port check reason
    puts $channel [format "%-16s %-9s %-20s %-5s %s" unread $instance $port $check $reason]
  }
  puts $channel ""
}

# worst figure of each context and group against its budget
puts $channel [format "#%-15s %-9s %-16s %-4s %-5s %9s %9s %9s  %-28s %s" check context group dir check figure budget margin pin point]
set checked 0
set over 0
set least ""
set least_where ""
for {set g 0} {$g < $groups} {incr g} {
  set instance u_group$g
  dict for {group patterns} $port_groups {
    foreach check {setup hold} {
      if {![dict exists $worst $instance $group $check]} {
        lappend budget_problems "$instance $group: no $check path read"
        continue
      }
      lassign [dict get $worst $instance $group $check] port direction value point
      set side [expr {$check eq "setup" ? "max" : "min"}]
      if {![dict exists $group_budgets $group $side]} {
        lappend budget_problems "$instance $group: no $direction delay -$side to compare with"
        continue
      }
      set budget [dict get $group_budgets $group $side]
      # An output's min delay is minus the hold time that the outside asks for.
      if {$check eq "hold"} {
        set margin [expr {$direction eq "input" ? $value - $budget : -$budget - $value}]
      } else {
        set margin [expr {$budget - $value}]
      }
      incr checked
      if {$margin < 0} {
        incr over
      }
      if {$least eq "" || $margin < $least} {
        set least $margin
        set least_where "$instance $group $check"
      }
      puts $channel [format "%-16s %-9s %-16s %-4s %-5s %9.1f %9.3f %9.1f  %-28s %s" check $instance $group \
        [expr {$direction eq "input" ? "in" : "out"}] $check $value $budget $margin $instance/$port $point]
    }
  }
}
puts $channel ""

# verdict
foreach problem $budget_problems {
  puts $channel "problem          $problem"
}
set verdict [expr {$over == 0 && ![llength $budget_problems] && $checked > 0 ? "PASS" : "FAIL"}]
set summary_line [format "port budgets: %s %s %s, %d checks, %d over budget, %d problems, least margin %s ps (%s)" \
  $mode $corner $verdict $checked $over [llength $budget_problems] \
  [expr {$least eq "" ? "none" : [format %.1f $least]}] $least_where]
puts $channel "verdict          $summary_line"
close $channel
foreach problem $budget_problems {
  puts "port budgets: $problem"
}
note $summary_line
if {$verdict ne "PASS"} {
  incr failures
}
