# Top floorplan

source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# find the partitions and their size
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
      error "partition [$inst getName] has no index in its name"
    }
    dict set partitions $index $inst
  }
}
if {[dict size $partitions] != 8} {
  error "expected 8 partitions of $partition_master, found [dict size $partitions]"
}
set master [$db findMaster $partition_master]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]

# Step the rows of partitions on a multiple of the M4 and M6 track pitches,
# so that the pins of every copy land on the top's tracks.
set row_step [expr {ceil(($partition_height + $partition_channel) / $track_step) * $track_step}]
set row_base [expr {ceil($core_margin / $track_step) * $track_step}]
set core_width [expr {2 * $partition_width + $spine_width}]
set core_height [expr {$row_base - $core_margin + 3 * $row_step + $partition_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
puts [format "floorplan: partitions %.2f x %.2f um, channel %.3f um, spine %.2f um, die %.2f x %.2f um" \
  $partition_width $partition_height [expr {$row_step - $partition_height}] \
  [expr {$core_width - 2 * $partition_width}] $die_width $die_height]

# make die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# place groups 0 to 3 west in R0 and groups 4 to 7 east in MY, bottom to top
set west_x $core_margin
set east_x [expr {$core_right - $partition_width}]
dict for {index inst} $partitions {
  set row [expr {$index % 4}]
  set y [expr {$row_base + $row * $row_step}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY -exact
  }
  $inst setPlacementStatus FIRM
}

# check the partition placement
check_macros [dict values $partitions]
set core [$block getCoreArea]

# keep cells out of both columns and their channels
set spine_left [expr {$core_margin + $partition_width}]
set spine_right [expr {$core_right - $partition_width}]
foreach {left right} [list $core_margin $spine_left $spine_right $core_right] {
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] [$core yMin] [expr {round($right * $dbu)}] [$core yMax]
}

# place the ports at the two ends of the spine
set pin_file $layout/pins.tcl
exec python3 $::env(SCRIPTS_DIR)/pin_order.py --netlist $::env(NETLIST) --module $design \
  --edge spine --die [list 0 0 $die_width $die_height] --spine [list $spine_left $spine_right] \
  --layers $pin_layers --output $pin_file
source $pin_file

# insert taps; the halo cuts every row beside and between partitions
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $spine_halo -halo_width_y [expr {$row_step - $partition_height}]

report_design_area
save_stage 1_floorplan
