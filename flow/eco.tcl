source flow/settings.tcl
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
if {[info exists ::env(ECO_FROM)]} {
  set routed $::env(ECO_FROM)
} else {
  set routed $build_dir/route.odb
}
set_thread_count $threads
source flow/corners.tcl
source flow/report.tcl
source flow/repair.tcl
source flow/clock_sinks.tcl

read_db $routed
record_clock_sinks
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
unset_dont_use $hold_delay_cells
set block [ord::get_db_block]

# timing on the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints_on extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage eco_before

proc router_markers {report} {
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
set drc_report $build_dir/reports/eco_drc.rpt

# With the tool set's own repair of routed timing (a hook), the plain steps below repair only slew and load, with
# scan_en and test_mode free, since the hook's repair holds them constant as every mode does and left 6 pins of their
# nets over the limit on route-9. The hook then repairs, routes and extracts in rounds and takes back a round that
# loses. On the route-8 layout it met setup with 19 hold buffers, where the plain steps alone added 1,874 and left
# -26.8 ps (run route-9).
set eco_limits_only [flow_has_hook eco_repair]

# The ECO routes a few hundred nets at most, so the global route's 15% of free horizontal tracks, which the first
# detailed route needs, only forces detours on them here.
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer $eco_layer_adjustment
}
source flow/eco_steps.tcl
# A pin of the test signals' nets that the hook's rounds leave over the limit (one, 8.6 ps over, on route-9's h8)
# sends the plain steps and the hook round once more.
if {$eco_limits_only} {
  for {set pass 1} {$pass <= 2} {incr pass} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    read_constraints_on extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    set kept [lock_clock_sinks]
    flow_hook eco_repair
    release_clock_sinks $kept
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    read_constraints_on extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    free_test_signals
    set over [sta::max_slew_violation_count]
    hold_test_signals
    if {$over == 0 || $pass == 2} {
      break
    }
    puts "eco: $over pins over the slew limit with the test signals free after the hook"
    source flow/eco_steps.tcl
  }
  detailed_route -check_only -output_drc $drc_report
  set markers [router_markers $drc_report]
  puts "eco: $markers router markers after the hook"
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $build_dir/eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints_on extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage eco
