# Top port buffers

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Buffer each input that still meets logic straight from its pin, because
# sign-off wants a buffer at every port that switches and the repairs leave
# a port bare where its load is already small. The clock ports are left to
# the tree.
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || $name in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }

  # place the buffer in the core next to the pin
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set label [regsub -all {[][]} $name _]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
    -buffer_name port_buffer_$label -net_name port_$label
  puts "ports: buffered $name"
  incr buffered
}
puts "ports: $buffered inputs buffered"

# Keep every input's first buffer through the later repairs, which take out
# buffers that timing does not need: on release 1.5's first layout the repair
# on global routes left cpk_valid bare again.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "ports: $kept input buffers kept dont_touch"

# legalize the new cells
detailed_placement
check_placement -verbose
connect_supplies

save_stage 4_ports
