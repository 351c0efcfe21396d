source flow/settings.tcl
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set_thread_count $threads
source flow/corners.tcl
source flow/report.tcl
source flow/repair.tcl

read_db $build_dir/scan_stitch.odb
record_clock_sinks
set kept [lock_clock_sinks]
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
unset_dont_use $hold_delay_cells

# signals on M2 to M7 and the tree on M4 to M7; M8 and M9 carry only the grid
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global routing keeps 15% of each horizontal layer free. Without it the route of the registered ports' netlist
# left 20,070 violations after the first detailed route, crowded along the bands and over the staging banks, and
# with it the same database routed to none in 15 passes (run route-6); it costs setup on the longer detours.
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer $horizontal_layer_adjustment
}

# a route that ends with overflow stops the stage here, and the congestion report names the crowded gcells
set congestion $build_dir/reports/congestion.rpt
if {[catch {global_route -guide_file $build_dir/route.guide -congestion_report_file $congestion -verbose} message]} {
  puts "route: global route failed: $message"
  puts "route: crowded gcells are listed in $congestion"
  write_db $build_dir/global_route_failed.odb
  exit 1
}

estimate_parasitics -global_routing
read_constraints_on estimate_parasitics -global_routing
report_stage global_route_before

# repair on the routed estimate: detours and the small drivers on them cost setup that placement did not see
repair_design_all_modes -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5
# the hold buffers and the setup repair's sizing left 102 pins over the slew limit on run route-9
repair_design_all_modes -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose
release_clock_sinks $kept

read_constraints_on estimate_parasitics -global_routing
report_stage global_route
write_db $build_dir/global_route.odb
