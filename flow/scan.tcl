# Scan insertion

source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Give a pin a net of its own if it has none, so that a chain can join it.
proc output_net {inst pin} {
  set net [net_of $inst $pin]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    connect_pin $inst $pin $net
  }
  return $net
}

# Give a port a net of its own if it has none.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# swap plain flops for scan flops
# SDFH has only QN, so a flop with Q gets an inverter after it to keep its
# function. Chains shift through QN and so invert at every flop, which the
# shift test must expect.
set enable_net [port_net $scan_enable_port]
set scan_flops {}
set nonscan_flops {}
set inverters 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])(Q|QN)x(\d)_(ASAP7_75t_\w+)$} $master_name -> edge output drive suffix]} {
    if {[regexp {^DFF} $master_name]} {
      lappend nonscan_flops [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set data [net_of $inst D]
  set clock [net_of $inst CLK]
  set out [net_of $inst $output]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$suffix] $name]
  connect_pin $scan_inst D $data
  connect_pin $scan_inst CLK $clock
  connect_pin $scan_inst SE $enable_net
  if {$output eq "QN"} {
    if {$out ne "NULL"} {
      connect_pin $scan_inst QN $out
    }
  } elseif {$out ne "NULL"} {
    set inverted [odb::dbNet_create $block "${name}_qn"]
    connect_pin $scan_inst QN $inverted
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$suffix] "${name}_q_inverter"]
    connect_pin $inverter A $inverted
    connect_pin $inverter Y $out
    incr inverters
  }
  lappend scan_flops $name
}
connect_supplies
puts "scan: [llength $scan_flops] flops swapped, $inverters output inverters, [llength $nonscan_flops] flops left without scan"
foreach name $nonscan_flops {
  puts "scan: no scan flop for $name"
}

# Remove a tie net with no load left, and its tie cells.
proc remove_unloaded_ties {net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend ties [$iterm getInst]
  }
  foreach tie $ties {
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# place roughly to learn where the flops lie
global_placement -density $place_density

# order each domain's flops into bands along y, snaking along x
proc chain_order {insts chains} {
  set by_y [lsort -real -index 2 [lmap inst $insts {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]]
  set size [expr {int(ceil(double([llength $by_y]) / $chains))}]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $by_y [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set strips 4
    set strip_size [expr {int(ceil(double([llength $band]) / $strips))}]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set part [lrange $band [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
      # Start each band at the port edge and end it there again.
      set direction [expr {$strip % 2 == 0 ? "-decreasing" : "-increasing"}]
      foreach item [lsort -real $direction -index 1 $part] {
        lappend ordered [lindex $item 0]
      }
    }
    lappend result $ordered
  }
  return $result
}

set chain_report [open $layout/scan_chains.txt w]
set scan_set [dict create]
foreach name $scan_flops {
  dict set scan_set $name 1
}
foreach plan $scan_chain_plan {
  lassign $plan clock chains first_bit
  set domain {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    set name [$inst getName]
    if {[dict exists $scan_set $name]} {
      lappend domain $inst
      dict unset scan_set $name
    }
  }
  # Stop on falling-edge flops, since their place in a chain needs a lockup.
  set falling [lsearch -all -inline -glob [lmap inst $domain {[$inst getMaster] getName}] SDFL*]
  if {[llength $falling] > 0} {
    error "falling-edge flops in domain $clock are not supported in chains"
  }
  set chain_index $first_bit
  foreach flops [chain_order $domain $chains] {
    if {[llength $flops] > $scan_chain_max} {
      error "chain $chain_index has [llength $flops] flops, over $scan_chain_max"
    }

    # keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $flops] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
      set matched 0
      foreach pattern $sync_first_stages {
        if {[string match $pattern [[lindex $flops $position] getName]]} {
          set matched 1
        }
      }
      if {!$matched} {
        break
      }
    }
    if {$position < 0} {
      error "chain $chain_index holds only synchronizer first stages"
    }
    if {$position != $last} {
      set keep [lindex $flops $position]
      set flops [lreplace $flops $position $position]
      lappend flops $keep
    }

    # stitch from scan_in to scan_out
    set previous [port_net "$scan_in_port\[$chain_index\]"]
    foreach inst $flops {
      connect_pin $inst SI $previous
      set previous [output_net $inst QN]
    }

    # drive scan_out from the last flop in place of the tie
    set out_net [port_net "$scan_out_port\[$chain_index\]"]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getFirstInput] ne "NULL"} {
      set input [[$driver getInst] getFirstInput]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
      set tie_net NULL
      if {$driver ne "NULL"} {
        set tie [$driver getInst]
        $driver disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain_index"]
      connect_pin $buffer A $previous
      connect_pin $buffer Y $out_net
    }
    remove_unloaded_ties $tie_net

    puts $chain_report "chain $chain_index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    puts "scan: chain $chain_index on $clock, [llength $flops] flops"
    incr chain_index
  }
}
close $chain_report

# join each hardened block's chains to their top scan outputs, in place of the ties
if {[info exists scan_block_master]} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_block_master} {
      continue
    }
    if {![regexp {(\d+)$} [$inst getName] -> block_index]} {
      error "scan: no index in the name of [$inst getName]"
    }
    for {set chain 0} {$chain < $scan_block_chains} {incr chain} {
      set bit [expr {$block_index * $scan_block_chains + $chain}]
      set block_out [output_net $inst "$scan_out_port\[$chain\]"]
      set out_net [port_net "$scan_out_port\[$bit\]"]
      set driver [$out_net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] getFirstInput] eq "NULL"} {
        error "scan: $scan_out_port\[$bit\] has no buffer to take the chain of [$inst getName]"
      }
      set input [[$driver getInst] getFirstInput]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $block_out
      remove_unloaded_ties $tie_net
      incr joined
    }
  }
  puts "scan: $joined block chains joined to their scan outputs"
}

if {[dict size $scan_set] > 0} {
  error "[dict size $scan_set] scan flops are on no chain, such as [lindex [dict keys $scan_set] 0]"
}
connect_supplies

save_stage 3_scan
