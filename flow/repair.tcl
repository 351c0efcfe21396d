# Every mode's constraints hold scan_en and the TAP's test_mode register by case analysis, and repair leaves a
# constant net as it is, but sign-off holds every pin to the slew limit all the same: 488 SE pins were over it on the
# layout of run route-7 (run timing-2), and 18 pins of the nets that carry ~test_mode to the registered ports on
# route-9. So repair and its reports see both signals switching.
proc free_test_signals {} {
  global scan_enable_port test_mode_pin
  unset_case_analysis [get_ports $scan_enable_port]
  unset_case_analysis $test_mode_pin
}

proc hold_test_signals {} {
  global scan_enable_port scan_enable test_mode_pin test_mode_level
  set_case_analysis $scan_enable [get_ports $scan_enable_port]
  set_case_analysis $test_mode_level $test_mode_pin
}

proc repair_design_all_modes {args} {
  free_test_signals
  repair_design {*}$args
  hold_test_signals
}
