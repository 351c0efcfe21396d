source flow/settings.tcl
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set patch_dir $build_dir/patch
set_thread_count $threads
source flow/corners.tcl

read_db $::env(PATCH_START)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# netlist edits written by scripts/patch_netlist.py, inside an incremental global route, so that the router takes
# up only the nets whose pins change
global_route -start_incremental
source $patch_dir/edits.tcl
source $patch_dir/touched_nets.tcl

# Fillers come out, to be placed again by the finish stage, and every start cell is locked, so that legalization
# moves only the new cells into free sites beside their pins.
remove_fillers
set new_cells {}
set new_names {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
    dict set new_names [$inst getName] 1
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [dict get $start_cells $name]
  }
}
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# wires of the nets whose pins changed go, and the router routes them again
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "patch: touched net $name is not in the database"
    exit 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}

# places of the new cells
set report [open $patch_dir/placed.txt w]
foreach cell $new_cells {
  set box [$cell getBBox]
  puts $report "added [$cell getName] [[$cell getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$cell getOrient]"
}
close $report

global_route -end_incremental -verbose
detailed_route -output_drc $patch_dir/route_drc.rpt -verbose 1

# Timing on the routed wires, repaired on the new cells alone: every start cell and net is left untouched, so
# repair can only size the new cells or buffer the new nets. The sizes that synthesis gave the copied gates
# assumed its own placement, and two read paths missed setup by 15 and 37 ps on the first route.
set ::clock_tree_built 1
read_sdc $func_sdc
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set fixed_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    lappend fixed_cells $inst
  }
}
set_dont_touch [sta::get_cells *]
unset_dont_touch [lmap cell $new_cells { sta::find_instance [$cell getName] }]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![string match patch_* [$net getName]]} {
    set_dont_touch [sta::find_net [$net getName]]
  }
}
report_worst_slack -max -digits 1
global_route -start_incremental
repair_timing -setup -setup_margin $patch_setup_margin -skip_pin_swap
foreach inst $fixed_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed_cells {
  $inst setPlacementStatus [dict get $start_cells [$inst getName]]
}
check_placement -verbose
global_route -end_incremental -verbose
detailed_route -output_drc $patch_dir/repair_drc.rpt -verbose 1

# The holds end with the repair. Left on the supply nets, they would keep the finish stage's global connection from
# the new fillers.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db $build_dir/patch.odb
