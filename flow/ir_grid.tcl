source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(FLOW_IR_STAGE)] && $::env(FLOW_IR_STAGE) ne ""} {
  set ir_stage $::env(FLOW_IR_STAGE)
} else {
  set ir_stage placed
}
read_def $build_dir/$ir_stage.def
set block [ord::get_db_block]
set report [open $build_dir/reports/ir.rpt w]

# the kit's sheet and cut resistances
set tech [ord::get_db_tech]
dict for {layer ohms} $grid_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# power of each instance from the table of the power stage, or from the one named by FLOW_POWER_TABLE, with the
# limits' figure added to each macro
if {[info exists ::env(FLOW_POWER_TABLE)]} {
  set power_table $::env(FLOW_POWER_TABLE)
} else {
  set power_table $build_dir/reports/ir_instances.tsv
}
foreach inst [$block getInsts] {
  set by_name([string map {\\ {}} [$inst getName]]) $inst
}
set stream [open $power_table]
gets $stream
set total 0.0
set missing 0
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set watts [lindex $fields end]
  if {![info exists by_name($name)]} {
    incr missing
    continue
  }
  set master [[$by_name($name) getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set watts [expr {$watts + [dict get $macro_power_mw $master] / 1000.0}]
  }
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [$by_name($name) getName] -power $watts
    set total [expr {$total + $watts}]
  }
}
close $stream
if {$total == 0.0} {
  error "ir_grid: no power of an instance of the layout in $power_table"
}
puts $report [format "power: %.1f mW from %s, %d of its instances not in the layout" [expr {1000 * $total}] \
  $power_table $missing]

# each rail fed at the points on its M9 straps that the grid stage wrote, each a square as wide as the strap
set_pdnsim_net_voltage -net VDD -voltage $typical_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
set stream [open $build_dir/power_sources.toml]
while {[gets $stream line] >= 0} {
  if {![regexp {^sources\.(\w+) = \[(.*)\]$} $line -> net points]} {
    error "ir_grid: unreadable line in power_sources.toml: $line"
  }
  set volts [expr {$net eq "VDD" ? $typical_voltage : 0.0}]
  set sources [open $build_dir/feed_$net.vsrc w]
  set count 0
  foreach {-> x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $points] {
    puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $top_strap_width $volts]
    incr count
  }
  close $sources
  puts $report "feed points: $count on $net"
  set fed($net) $count
}
close $stream
foreach net {VDD VSS} {
  if {![info exists fed($net)] || $fed($net) == 0} {
    error "ir_grid: no feed point of $net in $build_dir/power_sources.toml"
  }
}

# worst pin of each rail, read back from the voltage file, and a drop map of each layer in 2 um bins
foreach net {VDD VSS} {
  set voltages $build_dir/reports/ir_$net.csv
  analyze_power_grid -net $net -vsrc $build_dir/feed_$net.vsrc -voltage_file $voltages
  set worst 0.0
  set stream [open $voltages]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $typical_voltage - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set place [list $inst $x $y]
    }
  }
  close $stream
  if {$worst == 0.0} {
    error "ir_grid: no pin voltages in $voltages"
  }
  puts $report [format "drop %s %.2f%% %.1f mV at %s (%s, %s)" $net [expr {100 * $worst / $typical_voltage}] \
    [expr {1000 * $worst}] {*}$place]

  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop GridX 2
  gui::set_heatmap IRDrop GridY 2
  foreach layer {M1 M2 M4 M5 M6 M7 M8 M9} {
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $build_dir/reports/ir_${net}_$layer.csv
  }
}
close $report
