# Partition clock trim

# The tree builder balances a partition's clock pin in steps of a tree level
# (some 30 ps at SS), so it is built for a partition slower by
# partition_clock_headroom, which leaves every partition early. Each
# partition's clock pin then gets buffers in front of it until the arrival at
# the pin plus the partition's measured insertion meets the mean arrival at
# the spine's flip-flops at SS.

estimate_parasitics -placement
read_constraints_after_tree
estimate_parasitics -placement

set trim_corner [lindex [sta::scenes] 0]
set trim_corner_name [$trim_corner name]
if {$trim_corner_name ne "slow"} {
  error "clock trim: the first corner is $trim_corner_name, not slow"
}

# Give the mean of a pin's early and late rising clk arrival at the first corner.
proc trim_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene $::trim_corner_name -digits 6 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.e]+):(-?[0-9.e]+)} $text -> early late]} {
    error "clock trim: no clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Take a trial buffer out again: the pin goes back to the buffer's input net.
proc trim_undo {buffer_name cell} {
  set block [ord::get_db_block]
  set buffer [$block findInst $buffer_name]
  if {$buffer eq "NULL"} {
    error "clock trim: no trial buffer $buffer_name"
  }
  set input [[lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  set output [[$buffer getFirstOutput] getNet]
  set pin [[$block findInst $cell] findITerm clk]
  if {[$pin getNet] ne $output} {
    error "clock trim: $cell/clk is not behind $buffer_name"
  }
  $pin disconnect
  $pin connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set spine [mean_clock_arrival clk $trim_corner_name]
set target [expr {$spine - $partition_clock_insertion}]
puts [format "clock trim: spine flip-flops at %.1f ps, partition pins aimed at %.1f ps" $spine $target]

set trim_report [open $reports/5_cts_trim.rpt w]
puts $trim_report [format "# clk at SS on placement estimates: spine flip-flops %.1f ps, partition insertion %.1f ps, pins aimed at %.1f ps" \
  $spine $partition_clock_insertion $target]
puts $trim_report [format "%-10s  %8s  %8s  %s" partition built trimmed cells]

foreach cell [lsort [lmap found [get_cells -filter "ref_name == $partition_master"] {get_full_name $found}]] {
  set pin [get_pins $cell/clk]
  set built [trim_arrival $pin]
  set added {}
  for {set step 0} {$step < $clock_trim_steps} {incr step} {
    set arrival [trim_arrival $pin]
    if {$arrival >= $target - $clock_trim_tolerance} {
      break
    }

    # try each trim cell in front of the pin and keep the one that lands nearest
    set best {}
    foreach master $clock_trim_cells {
      set name trim_${cell}_${step}
      set buffer [insert_buffer -buffer_cell $master -load_pins [list $pin] -buffer_name $name -net_name ${name}_clk]
      estimate_parasitics -placement
      set trial [trim_arrival $pin]
      trim_undo [get_full_name $buffer] $cell
      estimate_parasitics -placement
      if {[llength $best] == 0 || abs($trial - $target) < abs([lindex $best 1] - $target)} {
        set best [list $master $trial]
      }
    }
    if {abs([lindex $best 1] - $target) >= abs($arrival - $target)} {
      break
    }
    set name trim_${cell}_${step}
    insert_buffer -buffer_cell [lindex $best 0] -load_pins [list $pin] -buffer_name $name -net_name ${name}_clk
    estimate_parasitics -placement
    lappend added [lindex $best 0]
  }
  set trimmed [trim_arrival $pin]
  puts $trim_report [format "%-10s  %8.1f  %8.1f  %s" $cell $built $trimmed [expr {[llength $added] ? [join $added ,] : "-"}]]
  puts [format "clock trim: %s from %.1f to %.1f ps with %s" $cell $built $trimmed [expr {[llength $added] ? [join $added ,] : "no cell"}]]
}
close $trim_report
