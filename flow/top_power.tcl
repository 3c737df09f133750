# Top power grid

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps, die straps on M8 and M9 under the bumps
# VDD bumps lie at (25 + 50 i, 25 + 50 j) and VSS bumps 25 um further in both
# directions, so each M9 strap pair is offset to run under both bump columns.
# The core grid carries M7 too: with M6 joined straight to M8, the grid
# generator dropped the spine's M6 straps and stopped on PDN-0179.
set bump_offset [expr {$bump_pitch / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch \
  -spacing [expr {$bump_offset - $m9_width}] -offset [expr {$bump_offset - $core_margin}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Cross each partition's M6 supply pins and the M8 straps with M7, since
# M6 and M8 both run horizontally and the rows do not repeat on the M8 pitch.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

# check every supply pin and both nets
check_supplies -floorplanning

# write the bump feed points for the drop analysis
# Keep only points over the core, where the M9 straps run; a bump near the
# die's edge would put some of its points past the straps' ends.
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set sources [open $layout/power_sources.toml w]
foreach {net first} [list VDD $bump_offset VSS $bump_pitch] {
  set points {}
  for {set x $first} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      foreach step {-2 -1 0 1 2} {
        set point_y [expr {$y + $step * $bump_pad / 4}]
        if {$point_y >= $core_bottom && $point_y <= $core_top} {
          lappend points [format {["M9", %.3f, %.3f]} $x $point_y]
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "power: [llength $points] $net feed points"
}
close $sources

save_stage 2_power
