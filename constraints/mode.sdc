# Mode settings

# Take the mode from sign-off or the flow, functional by default
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# periods, test control values and reset bounds, ps
switch -- $mode {
  func {
    set clk_period 1111
    set pclk_period 10000
    set test_value 0
    set reset_bound 1111
  }
  shift {
    set clk_period 10000
    set pclk_period 10000
    set test_value 1
    set reset_bound 6000
  }
  default {
    error "mode $mode is neither func nor shift"
  }
}
