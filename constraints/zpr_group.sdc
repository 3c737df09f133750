# Lane-group partition constraints

set constraints [file dirname [info script]]
source [file join $constraints mode.sdc]
source [file join $constraints clk.sdc]
source [file join $constraints test_mode.sdc]
source [file join $constraints electrical.sdc]
source [file join $constraints derate.sdc]

# Count port budgets from the registers' mean clock arrival, as sign-off does.
source /opt/signoff/sdc.tcl
source [file join $constraints group_ports.sdc]
source [file join $constraints scan_ports.sdc]
