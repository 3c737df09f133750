# Scan chains in clock tree order

# Sourced by the clock tree stage once the tree is built and timed. Each
# domain's flops are handed out to its chains by leaf of the tree, and each
# chain visits its leaves from the latest clock arrival to the earliest, so
# that no shift path is captured later than it is launched, except at the two
# leaves nearest the chain's ports, which open and close it. Flops of one
# leaf follow each other by distance.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffers, and the inverter pairs that repair uses as buffers, pass a chain on.
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^INV} [[$inst getMaster] getName]
}

proc has_loads {net} {
  if {[$net getBTermCount] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Give a flop's QN a net of its own if it has none.
proc qn_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_QN"]
    $iterm connect $net
  }
  return $net
}

# Return the input pins that a net reaches through buffers and inverters,
# each with the number of inversions on the way, modulo 2.
proc loads_behind_buffers {net {parity 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set below [[$inst getFirstOutput] getNet]
      if {$below ne "NULL"} {
        lappend loads {*}[loads_behind_buffers $below [expr {($parity + [is_inverter $inst]) % 2}]]
      }
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  return $loads
}

# Return {flops head tail}: the chain's flops in order, the net that feeds
# the first SI, and the pin that takes the last flop's output toward scan out.
proc trace_chain {bit} {
  global scan_in_port scan_out_port
  set block [ord::get_db_block]
  set in_net [[$block findBTerm "$scan_in_port\[$bit\]"] getNet]
  set out_net [[$block findBTerm "$scan_out_port\[$bit\]"] getNet]
  set flops {}
  set head NULL
  set net $in_net
  while {1} {
    set next {}
    foreach load [loads_behind_buffers $net] {
      lassign $load iterm parity
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$parity} {
          error "scan: chain $bit reaches [[$iterm getInst] getName] through an odd number of inverters"
        }
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set si [lindex $next 0]
    if {$head eq "NULL"} {
      set head [$si getNet]
    }
    set flop [$si getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    error "scan: chain $bit reaches no scan flop"
  }

  # Take the input of the buffer that drives scan out as the tail, since the
  # repeaters before it may also serve functional loads, inverted.
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    error "scan: $scan_out_port\[$bit\] is not driven by a buffer"
  }
  set tail [[$driver getInst] getFirstInput]
  return [list $flops $head $tail]
}

proc pin_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the index of the entry {arrival flops} with the flop nearest to a point.
proc nearest_entry {entries x y} {
  set best 0
  set best_distance -1
  set index 0
  foreach entry $entries {
    foreach flop [lindex $entry 1] {
      lassign [pin_location $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

# Order flops by distance, starting from the one nearest to a point.
proc nearest_order {flops x y} {
  set left $flops
  set ordered {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $left {
      lassign [pin_location $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    lappend ordered $flop
    lassign [pin_location $flop] x y
    set left [lreplace $left $best $best]
  }
  return $ordered
}

set chain_report [open $layout/scan_chains.txt w]
set removed_buffers 0
foreach plan $scan_chain_plan {
  lassign $plan clock chains first_bit

  # take the domain's chains apart
  set domain {}
  set heads {}
  set tails {}
  set old_buffers {}
  for {set bit $first_bit} {$bit < $first_bit + $chains} {incr bit} {
    lassign [trace_chain $bit] flops head tail
    lappend domain {*}$flops
    lappend heads $head
    lappend tails $tail
    set old_tail_driver [[$tail getNet] getFirstOutput]
    if {$old_tail_driver ne "NULL" && [is_buffer [$old_tail_driver getInst]]} {
      lappend old_buffers [$old_tail_driver getInst]
    }
    foreach flop $flops {
      set si [$flop findITerm SI]
      set net [$si getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        lappend old_buffers [$driver getInst]
      }
      $si disconnect
    }
    $tail disconnect
  }

  # group the flops by clock leaf, with the leaf's mean arrival
  set leaves [dict create]
  foreach flop $domain {
    set clock_net [[$flop findITerm CLK] getNet]
    set arrival [get_property [sta::db_to_sta_pin [$flop findITerm CLK]] arrival_min_rise]
    dict lappend leaves [$clock_net getName] [list $flop $arrival]
  }
  set leaf_rows {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    set sum_arrival 0.0
    foreach member $members {
      lassign $member flop arrival
      lassign [pin_location $flop] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set sum_arrival [expr {$sum_arrival + $arrival}]
    }
    set count [llength $members]
    lappend leaf_rows [list $leaf [expr {$sum_y / $count}] [expr {$sum_x / $count}] [expr {$sum_arrival / $count}] \
      [lmap member $members {lindex $member 0}]]
  }

  # hand out whole leaves to chains in bands along y, splitting a leaf at a cut
  set size [expr {int(ceil(double([llength $domain]) / $chains))}]
  set chain_leaves [lrepeat $chains {}]
  set chain_index 0
  set filled 0
  foreach row [lsort -real -index 1 $leaf_rows] {
    lassign $row leaf y x arrival flops
    while {[llength $flops] > 0} {
      set room [expr {$chain_index == $chains - 1 ? [llength $flops] : $size - $filled}]
      set part [lrange $flops 0 [expr {$room - 1}]]
      set flops [lrange $flops $room end]
      lset chain_leaves $chain_index [concat [lindex $chain_leaves $chain_index] [list [list $arrival $part]]]
      incr filled [llength $part]
      if {$filled >= $size && $chain_index < $chains - 1} {
        incr chain_index
        set filled 0
      }
    }
  }

  # Stitch each chain from the leaf nearest its scan input, through the other
  # leaves from the latest to the earliest, to the leaf nearest its scan
  # output, so that both ports reach the chain over short wires.
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [expr {$first_bit + $chain}]
    lassign [port_location "$scan_in_port\[$bit\]"] in_x in_y
    lassign [port_location "$scan_out_port\[$bit\]"] out_x out_y
    set entries [lsort -real -decreasing -index 0 [lindex $chain_leaves $chain]]
    set index [nearest_entry $entries $in_x $in_y]
    set head_entry [lindex $entries $index]
    set entries [lreplace $entries $index $index]
    set tail_entry {}
    if {[llength $entries] > 0} {
      set index [nearest_entry $entries $out_x $out_y]
      set tail_entry [lindex $entries $index]
      set entries [lreplace $entries $index $index]
    }

    set ordered [nearest_order [lindex $head_entry 1] $in_x $in_y]
    lassign [pin_location [lindex $ordered end]] x y
    foreach entry $entries {
      set part [nearest_order [lindex $entry 1] $x $y]
      lappend ordered {*}$part
      lassign [pin_location [lindex $part end]] x y
    }
    if {[llength $tail_entry] > 0} {
      lappend ordered {*}[lreverse [nearest_order [lindex $tail_entry 1] $out_x $out_y]]
    }

    # keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $ordered] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
      set matched 0
      foreach pattern $sync_first_stages {
        if {[string match $pattern [[lindex $ordered $position] getName]]} {
          set matched 1
        }
      }
      if {!$matched} {
        break
      }
    }
    if {$position < 0} {
      error "scan: chain $bit holds only synchronizer first stages"
    }
    if {$position != $last} {
      set keep [lindex $ordered $position]
      set ordered [lreplace $ordered $position $position]
      lappend ordered $keep
    }
    if {[llength $ordered] > $scan_chain_max} {
      error "scan: chain $bit has [llength $ordered] flops, over $scan_chain_max"
    }

    set previous [lindex $heads $chain]
    foreach flop $ordered {
      [$flop findITerm SI] connect $previous
      set previous [qn_net $flop]
    }
    [lindex $tails $chain] connect $previous
    puts $chain_report "chain $bit $clock [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
    puts "scan: chain $bit on $clock reordered, [llength $ordered] flops on [llength [lindex $chain_leaves $chain]] leaves"
  }

  # remove buffers of the old chains that now drive nothing
  set old_buffers [lsort -unique $old_buffers]
  while {[llength $old_buffers] > 0} {
    set buffer [lindex $old_buffers 0]
    set old_buffers [lrange $old_buffers 1 end]
    set out [[$buffer getFirstOutput] getNet]
    if {$out ne "NULL" && [has_loads $out]} {
      continue
    }
    set driver [[[$buffer getFirstInput] getNet] getFirstOutput]
    odb::dbInst_destroy $buffer
    if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
      odb::dbNet_destroy $out
    }
    if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [$driver getInst] ni $old_buffers} {
      lappend old_buffers [$driver getInst]
    }
    incr removed_buffers
  }
}
close $chain_report
puts "scan: chains reordered by clock leaf, $removed_buffers buffers of the old chains removed"
