source flow/settings.tcl
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set_thread_count $threads

# one corner a session, so that each timing view carries only its own corner's delays
set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}
set libs $slow_libs
if {$corner eq "fast"} {
  set libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/final.odb

# the timing view is written without the boundary's driving cells, which would count the driver's delay into
# every arc of the block, and with the propagated tree
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set views $build_dir/views
file mkdir $views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name fanon_wme_$corner $views/fanon_wme_$corner.lib
if {$corner eq "slow"} {
  write_spef $views/fanon_wme.spef
  write_abstract_lef -bloat_occupied_layers $views/fanon_wme.lef
  write_verilog $views/fanon_wme.v
  write_sdc $views/fanon_wme.sdc
}
