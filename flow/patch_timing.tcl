source flow/settings.tcl
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set patch_dir $build_dir/patch
set mode $::env(PATCH_MODE)
# the patched layout, or with PATCH_LAYOUT=start the start's, for the same paths before the patch
set layout [expr {[info exists ::env(PATCH_LAYOUT)] ? $::env(PATCH_LAYOUT) : "final"}]
set database [expr {$layout eq "start" ? $::env(PATCH_START) : "$build_dir/final.odb"}]
set_thread_count $threads
source flow/corners.tcl

# one mode a session, as sign-off times them
read_db $database
set ::clock_tree_built 1
read_sdc constraints/fanon_wme_$mode.sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

proc slack_of {paths} {
  if {[llength $paths] == 0} {
    return "untimed"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# the registers that the patch changed or added, from the netlist part of its report
set stream [open $patch_dir/registers.txt]
set registers [split [string trim [read $stream]] "\n"]
close $stream

set report [open $patch_dir/timing_${layout}_$mode.txt w]
puts $report "layout $layout mode $mode"
puts $report "worst setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
foreach register $registers {
  set cell [sta::find_instance $register]
  if {$cell eq "NULL"} {
    if {$layout eq "start"} {
      puts $report "absent $register"
      continue
    }
    puts "patch timing: register $register is not in the layout"
    exit 1
  }
  foreach pin {D SI} {
    set endpoint [get_pins -quiet "$register/$pin"]
    if {[llength $endpoint] == 0} {
      continue
    }
    set setup [slack_of [find_timing_paths -to $endpoint -path_delay max -corner slow]]
    set hold [slack_of [find_timing_paths -to $endpoint -path_delay min -corner fast]]
    puts $report "to $register/$pin setup_ss $setup hold_ff $hold"
  }
  set startpoint [get_pins -quiet "$register/CLK"]
  set setup [slack_of [find_timing_paths -from $startpoint -path_delay max -corner slow]]
  set hold [slack_of [find_timing_paths -from $startpoint -path_delay min -corner fast]]
  puts $report "from $register setup_ss $setup hold_ff $hold"
}
close $report
