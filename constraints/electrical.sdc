# Port drivers and loads

# Leave the drivers out for timing views (PORT_DRIVERS=0), because a view would count the clock port's driver into every arc.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS) != 0} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]
