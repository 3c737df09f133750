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
# Give the chains 75% of the period outside: the top's scan ports take 40%,
# and its wiring to the partition up to 389 ps more at SS in func, which the
# top's repair holds it to.
set scan_share 0.75
# Take scan inputs that change up to 10 ps before the mean arrival, since the
# top's scan wiring reached one partition 4 ps early at FF.
set scan_input_early 10
source [file join $constraints scan_ports.sdc]
