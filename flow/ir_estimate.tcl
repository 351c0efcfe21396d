source flow/settings.tcl
set_thread_count $threads

# the drop is judged at the typical corner
foreach lib $typical_libs {
  read_liberty $lib
}
# the placed database by default; FLOW_IR_STAGE names another, such as final, whose clock tree then draws too
if {[info exists ::env(FLOW_IR_STAGE)] && $::env(FLOW_IR_STAGE) ne ""} {
  set ir_stage $::env(FLOW_IR_STAGE)
} else {
  set ir_stage placed
}
read_db $build_dir/$ir_stage.odb
if {![file exists $build_dir/$ir_stage.def]} {
  write_def $build_dir/$ir_stage.def
}
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# Routed stages take extracted wires. On the final layout of route-8 the placement estimate drew 290.6 mW against
# sign-off's 300.3 mW, 3.9 mW of it in the clock tree, and read VSS 2.44% where sign-off read 2.67%. With extracted
# wires it drew 300.9 mW and read 2.76% (run grid-2).
if {$ir_stage in {route eco final}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set report [open $build_dir/reports/ir_power_inputs.rpt w]

# workload activity, as sign-off's workload run writes it for each pin of the final netlist (transitions per second
# and duty, hierarchy joined by dots). Pins that it does not name, such as those of buffers added later, take the
# activity propagated from their inputs. Ideal clocks would give every register behind a clock gate the full clock
# rate, so the gates' clock arcs are cut and those registers take the workload's gated rate.
if {[info exists ::env(FLOW_ACTIVITY)] && $::env(FLOW_ACTIVITY) ne ""} {
  set_disable_timing [get_cells -hierarchical -filter "ref_name =~ ICG*"] -from CLK -to GCLK
  set_power_activity -input -activity $logic_activity
  set activity_file $::env(FLOW_ACTIVITY)
  set clock_period [expr {[get_property [get_clocks core_clk] period] * 1e-12}]
  set stream [open $activity_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> quoted density duty]} {
      set activity([subst -nocommands -novariables $quoted]) [list [expr {$density * $clock_period}] $duty]
    }
  }
  close $stream
  set matched 0
  foreach {objects kind} [list [get_pins -hierarchical *] pins [get_ports *] input_ports] {
    foreach object $objects {
      set name [string map {\\ {} / .} [get_full_name $object]]
      if {[info exists activity($name)]} {
        lappend members($kind,$activity($name)) $object
        incr matched
      }
    }
  }
  foreach key [array names members] {
    lassign [split $key ,] kind values
    lassign $values toggles duty
    set_power_activity -$kind $members($key) -activity $toggles -duty $duty -clock core_clk
  }
  if {$matched == 0} {
    error "ir_estimate: no pin of the layout is named in $activity_file"
  }
  puts $report [format "activity: %d of %d pins and ports from %s" $matched [array size activity] $activity_file]
  array unset activity
  array unset members
} else {
  set_power_activity -global -activity $logic_activity
  set_power_activity -input -activity $logic_activity
  puts $report [format "activity: %.2f on every pin, no workload activity given" $logic_activity]
}
report_power > $build_dir/reports/ir_power.rpt

# power of each instance, as a table for the drop analysis
report_power -instances [get_cells *] -digits 6 > $build_dir/reports/ir_instances.rpt
set stream [open $build_dir/reports/ir_instances.rpt]
set table [open $build_dir/reports/ir_instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
set number {([0-9.e+-]+)}
while {[gets $stream line] >= 0} {
  if {[regexp "^\\s*$number\\s+$number\\s+$number\\s+$number\\s+(\\S+)\$" $line -> internal switching leakage total name]} {
    set master [[$block findInst $name] getMaster]
    puts $table [join [list [string map {\\ {}} $name] [$master getName] $internal $switching $leakage $total] \t]
    incr count
  }
}
close $table
close $stream
if {$count == 0} {
  error "ir_estimate: no instance power in $build_dir/reports/ir_instances.rpt"
}
puts $report "instances: $count with power"
close $report
