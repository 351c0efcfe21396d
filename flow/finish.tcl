source flow/settings.tcl
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
if {[info exists ::env(FINISH_FROM)]} {
  set routed $::env(FINISH_FROM)
} else {
  set routed $build_dir/skew.odb
}
set_thread_count $threads
source flow/corners.tcl
source flow/report.tcl

read_db $routed
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# fillers of each threshold voltage in every gap of the rows, next to cells of their own kind; the taps stay
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# checks on the routed and filled layout
# a check that stops is recorded and fails the stage at its end, after the files are written
set failed {}
set faults [check_wiring]
# the router's check returns nothing, so its markers are counted in the report it writes
set drc_report $build_dir/reports/final_drc.rpt
file delete -force $drc_report
if {[catch {detailed_route -check_only -output_drc $drc_report} message]} {
  lappend failed "router check: $message"
  set markers unknown
} elseif {![file exists $drc_report]} {
  lappend failed "router check wrote no report"
  set markers unknown
} else {
  set stream [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failed "$net grid: $message"
  }
}
set report [open $build_dir/reports/final_checks.rpt w]
puts $report "wiring_faults $faults"
puts $report "router_markers $markers"
foreach failure $failed {
  puts $report "failed $failure"
}
close $report

# written before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# the platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints_on extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage final

if {[llength $failed] || $faults || $markers ne "0"} {
  puts "finish: checks failed, see $build_dir/reports/final_checks.rpt"
  exit 1
}
