# Partition floorplan

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054

# sum the synthesized area
set cell_area 0.0
set sram_area 0.0
set srams [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
    dict set srams [$inst getName] $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[dict size $srams] == 0} {
  error "no instance of $sram_master in $design"
}

# report the utilization of the frozen outline
if {abs($core_width + 2 * $core_margin - $die_width) > 0.0005 || abs($core_height + 2 * $core_margin - $die_height) > 0.0005} {
  error "frozen core $core_width x $core_height um and margin $core_margin um do not give the die $die_width x $die_height um"
}
puts [format "floorplan: cells %.1f um2, memories %.1f um2, frozen core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $sram_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

# make die, rows and tracks
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Raise the memories by less than one M4 pitch where needed, so that their
# M4 pins lie on tracks: the rows fix the core edge, and the router finds no
# way into a pin between tracks.
set master [[ord::get_db] findMaster $sram_master]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
set pin_center {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4" && $pin_center eq ""} {
        set pin_center [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set core_bottom [[$block getCoreArea] yMin]
set sram_lift [expr {($track_origin - $core_bottom - $pin_center) % $track_step}]
set sram_y [expr {double($core_bottom + $sram_lift) / $dbu}]
puts [format "floorplan: memories %.3f um above the core edge, pins on M4 tracks" [expr {double($sram_lift) / $dbu}]]

# place the memories along the bottom edge, pins toward the ports
set sram_x [expr {$core_right - $sram_port_gap}]
foreach name [lsort -dictionary [dict keys $srams]] {
  set inst [dict get $srams $name]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set sram_x [expr {$sram_x - $width}]
  set x [expr {$core_margin + floor(($sram_x - $core_margin) / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $sram_orientation -exact
  $inst setPlacementStatus FIRM
  set sram_x [expr {$x - $sram_channel}]
}

# check the memory placement
check_macros [dict values $srams]
set core [[ord::get_db_block] getCoreArea]
foreach inst [dict values $srams] {
  if {[[$inst getBBox] yMin] - [$core yMin] >= $track_step} {
    error "memory [$inst getName] is not on the bottom edge"
  }
  if {[$inst getOrient] ne $sram_orientation} {
    error "memory [$inst getName] is [$inst getOrient], not $sram_orientation"
  }
}

# place the ports on the spine edge
set pin_file $layout/pins.tcl
# Keep M6 pins off the supply straps, which run to the edge as the block's
# supply pins: a pin over a strap pair or in the gap between its two nets
# found no access point once the outline changed. Such a pin takes M4 in the
# same place, so the order stays.
set strap_keepout 0.08
set band_start [expr {$core_margin + $m6_offset - $m6_width / 2 - $strap_keepout}]
set band_width [expr {2 * $m6_width + $m6_spacing + 2 * $strap_keepout}]
exec python3 $::env(SCRIPTS_DIR)/pin_order.py --netlist $::env(NETLIST) --module $design \
  --edge $port_edge --die [list 0 0 $die_width $die_height] --layers $pin_layers \
  --blocked M6 $band_start $m6_pitch $band_width --output $pin_file
source $pin_file

# insert taps, keeping rows off the memory halos
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage 1_floorplan
