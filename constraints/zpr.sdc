# Top level constraints

set constraints [file dirname [info script]]
source [file join $constraints mode.sdc]
source [file join $constraints clk.sdc]
source [file join $constraints pclk.sdc]
source [file join $constraints test_mode.sdc]
source [file join $constraints electrical.sdc]
source [file join $constraints derate.sdc]

# Count port budgets from the registers' mean clock arrival, as sign-off does.
source /opt/signoff/sdc.tcl
source [file join $constraints top_ports.sdc]
source [file join $constraints resets.sdc]

# The last chain holds the APB registers.
set pclk_chains [expr {[llength [get_ports scan_in*]] - 1}]
source [file join $constraints scan_ports.sdc]
