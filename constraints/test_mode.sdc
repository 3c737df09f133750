# Test controls

# Hold scan_mode at the mode's value: low in functional mode, high in shift, where it opens every clock gate and bypasses the reset synchronizers.
set_case_analysis $test_value [get_ports scan_mode]

# Leave scan_en free in the flow (SCAN_FREE=1), so that it gets a buffer tree and the shift paths get hold repair.
if {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE) == 1} {
  set test_free 1
} else {
  set test_free 0
  # Hold scan_en at the mode's value: low in functional mode, high while shifting.
  set_case_analysis $test_value [get_ports scan_en]
}
