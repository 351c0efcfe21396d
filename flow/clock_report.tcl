source flow/settings.tcl
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set stage $::env(CLOCK_REPORT_STAGE)
if {[info exists ::env(CLOCK_REPORT_MODE)]} {
  set report_mode $::env(CLOCK_REPORT_MODE)
} else {
  set report_mode func
}
set_thread_count $threads
source flow/corners.tcl
source flow/report.tcl

# one stage's database in one mode, with the parasitics that the stage itself times with
if {[info exists ::env(CLOCK_REPORT_FROM)]} {
  read_db $::env(CLOCK_REPORT_FROM)
} else {
  read_db $build_dir/$stage.odb
}
set ::clock_tree_built 1
read_sdc constraints/fanon_wme_$report_mode.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
switch $stage {
  cts {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  default {
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  }
}
report_clock_groups ${stage}_$report_mode
