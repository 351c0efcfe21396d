source flow/settings.tcl
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set_thread_count $threads
source flow/corners.tcl

read_db $build_dir/global_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build_dir/reports/droute_drc.rpt -verbose 1

# the kit has no antenna rules, so this reports what the LEF gives and nothing is repaired
set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "droute: $antennas antenna violations"

write_db $build_dir/route.odb
