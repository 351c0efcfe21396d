# what each cell and net is now, so the wires of whatever the repair touches can be found after it
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [llength [$net getITerms]]
}

# slew is repaired again after the timing repair, with a margin, because the buffers of that repair and the
# rerouted wires left 401 pins over the limit at sign-off (run signoff-2)
global_route -start_incremental
# registers over the clock slew aim move to an equivalent clock net beside them (flow/clock_sinks.tcl)
move_slow_clock_sinks $clock_pin_slew_aim $clock_sink_reach $build_dir/reports/eco_clock_sinks.rpt
if {$eco_limits_only} {
  repair_design_all_modes -slew_margin 30 -cap_margin 10
} else {
  repair_design_all_modes -slew_margin 15 -cap_margin 10
  repair_timing -setup -max_passes 5
  # The constraints carry 8 ps of hold uncertainty. A further 5 ps here took 4,713 hold buffers for 171 ends, all
  # but one of them already met (run route-5), and the routing of so many new cells is what did not converge.
  repair_timing -hold -hold_margin 1
  repair_design_all_modes -slew_margin 15 -cap_margin 10
}

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or moved are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![info exists before($name)] || $before($name) ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![info exists pins_before($name)] || $pins_before($name) != [llength [$net getITerms]])} {
    lappend touched $net
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental

if {[llength $touched] == 0} {
  detailed_route -check_only -output_drc $drc_report
  set markers [router_markers $drc_report]
} else {
  # The incremental route can stop with markers left in the crowded bands (1,005 in one run); a further call
  # starts again from its wires and clears most of them (57 after one), so it is repeated while markers remain.
  detailed_route -output_drc $drc_report -verbose 1
  set markers [router_markers $drc_report]
  if {$markers > 0} {
    puts "eco: $markers router markers, route round 2"
    detailed_route -output_drc $drc_report -verbose 1
    set markers [router_markers $drc_report]
  }

  # Rounds that routed the markers' nets again from new guides did not clear them on route-13 (13, 13, 55, 35,
  # then 42), and a new route of every net cleared them but lost 118 ps of setup, so markers that remain are left
  # to the finish stage's check.
  puts "eco: $markers router markers"
}
