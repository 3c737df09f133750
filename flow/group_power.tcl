# Partition power grid

source $::env(FLOW_DIR)/load.tcl

# connect supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, with the M6 straps as the block's supply pins
# Run the M6 straps to the block edge, so that the top can join them anywhere.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# straps over the memories down to their M4 pins
define_pdn_grid -name memories -macro -cells $sram_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid memories -layer M5 -width $m5_width -spacing $m5_spacing -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# check every supply pin and both nets
check_supplies -floorplanning

save_stage 2_power
