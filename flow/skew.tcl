source flow/settings.tcl
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set_thread_count $threads
source flow/corners.tcl
source flow/report.tcl

read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc extract_for {sdc} {
  global platform_dir
  read_sdc $sdc
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  read_sdc $sdc
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# worst slack in ps over the given paths, or a large value where none is timed
proc worst_of {paths} {
  set worst 1e6
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc router_markers {report} {
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# The ECO's repair ends where a round no longer gains enough. On route-14 that left 13 table-window registers on
# regs_clk up to 14.1 ps short, whose leaves arrive 61 ps ahead of the core_clk register that launches their paths
# from the east zone, and two tracker registers 1.4 ps short. Such a register takes a delayed copy of its clock: it
# moves from its leaf net to a BUFx2 of its own on that leaf, which adds about 30 ps at SS and under 18 ps at FF.
# A flip-flop within 5 ps of setup qualifies where its hold at D and SI keeps 22 ps and the paths that it launches
# keep 50 ps, in every mode.
set skew_buffer BUFx2_ASAP7_75t_SL
set hold_needed 22.0
set launch_needed 50.0
# the leaf that loses registers gets faster, which took 1.6 ps from a register that stayed on it
set setup_aim 5.0

extract_for $func_sdc
report_stage skew_before
set misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_aim] {
  set pin [get_full_name [get_property $path endpoint]]
  regsub {/[^/]*$} $pin {} name
  set inst [find_inst $name]
  if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  lappend misses [list $name [get_property $path slack]]
}
puts "skew: [llength $misses] flip-flops within $setup_aim ps of setup"

# hold and launched setup of each register in every mode
array set hold {}
array set launch {}
foreach mode {func shift capture tap} {
  extract_for constraints/fanon_wme_$mode.sdc
  foreach miss $misses {
    set name [lindex $miss 0]
    set pins [get_pins -quiet [lmap pin {D SI} { string cat $name / $pin }]]
    set slack [worst_of [find_timing_paths -path_delay min -to $pins -group_path_count 1]]
    set hold($name) [expr {[info exists hold($name)] ? min($hold($name), $slack) : $slack}]
    set slack [worst_of [find_timing_paths -path_delay max -from [get_pins $name/CLK] -group_path_count 1]]
    set launch($name) [expr {[info exists launch($name)] ? min($launch($name), $slack) : $slack}]
  }
}

# one buffer for the qualifying registers of each leaf, beside them
set leaves {}
foreach miss $misses {
  lassign $miss name slack
  set verdict [expr {$hold($name) >= $hold_needed && $launch($name) >= $launch_needed ? "moves" : "stays"}]
  puts [format "skew: %s setup %.1f ps, hold %.1f ps, launched %.1f ps: %s" $name $slack $hold($name) \
    $launch($name) $verdict]
  if {$verdict eq "moves"} {
    dict lappend leaves [[[find_inst $name] findITerm CLK] getNet] $name
  }
}
extract_for $func_sdc
set dbu [$block getDbUnitsPerMicron]
set touched {}
set count 0
global_route -start_incremental
dict for {leaf names} $leaves {
  set x 0
  set y 0
  foreach name $names {
    lassign [[[find_inst $name] findITerm CLK] getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set location [list [expr {$x / [llength $names] / double($dbu)}] [expr {$y / [llength $names] / double($dbu)}]]
  set pins [get_pins [lmap name $names { string cat $name /CLK }]]
  set buffer [insert_buffer -buffer_cell $skew_buffer -load_pins $pins -location $location \
    -buffer_name skew_$count -net_name skew_net_$count]
  puts "skew: [llength $names] registers of [$leaf getName] behind [get_full_name $buffer]"
  lappend touched $leaf [[[find_inst [lindex $names 0]] findITerm CLK] getNet]
  incr count
}

if {$count > 0} {
  # only the new buffers move
  set locked {}
  foreach inst [$block getInsts] {
    if {![string match skew_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/skew_drc.rpt -verbose 1
} else {
  global_route -end_incremental
  detailed_route -check_only -output_drc $build_dir/reports/skew_drc.rpt
}
puts "skew: [router_markers $build_dir/reports/skew_drc.rpt] router markers"

# written before extraction, which drops the router's patches
write_db $build_dir/skew.odb

extract_for $func_sdc
report_stage skew
