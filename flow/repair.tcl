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

# After the tree is built, registers, latches and clock gates keep the places that the tree was built for: the tree
# stage's repair moved 1,025 of them by more than 10 um on run route-9, and their clock wires then detoured. Only
# new and resized cells are legalized. Lockup latches join the kept cells once stitched.
proc is_clock_sink {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]
}

proc lock_clock_sinks {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [is_clock_sink $inst] && [info exists ::sink_master([$inst getName])] \
        && $::sink_master([$inst getName]) eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  return $kept
}

proc release_clock_sinks {kept} {
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
}

proc legalize_keeping_sinks {} {
  set kept [lock_clock_sinks]
  detailed_placement
  release_clock_sinks $kept
  puts "legalize: [llength $kept] registers, latches and clock gates kept in place"
}

# the masters of the sinks as the tree found them; a sink resized later is legalized like a new cell
proc record_clock_sinks {} {
  array unset ::sink_master
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_sink $inst]} {
      set ::sink_master([$inst getName]) [[$inst getMaster] getName]
    }
  }
}
