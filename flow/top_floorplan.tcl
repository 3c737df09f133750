# Top floorplan

source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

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

# Check the frozen outline against the partition: rows must step on the M4
# and M6 track pitch, so that the pins of every copy land on the top's tracks.
set row_step [expr {$partition_height + $partition_channel}]
if {abs($row_step / $track_step - round($row_step / $track_step)) > 0.001} {
  error "partition rows step $row_step um, not a multiple of the $track_step um track pitch"
}
set row_base [expr {ceil($core_margin / $track_step) * $track_step}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {abs(2 * $partition_width + $spine_width - $core_width) > 0.0005} {
  error "two partitions of $partition_width um and a $spine_width um spine do not fill the $core_width um core"
}
set rows_top [expr {$row_base - $core_margin + 3 * $row_step + $partition_height}]
if {$rows_top > $core_height || $core_height - $rows_top >= $row_height} {
  error "four partition rows reach $rows_top um of the $core_height um core"
}
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
puts [format "floorplan: partitions %.3f x %.3f um, channel %.3f um, spine %.3f um, frozen die %.3f x %.3f um" \
  $partition_width $partition_height $partition_channel $spine_width $die_width $die_height]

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
