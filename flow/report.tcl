source flow/repair.tcl
source flow/port_cells.tcl

# The port budgets count from the register nearest the mean clock arrival, which the constraints pick when they are
# read. Read before the wires were known, they counted the device inputs from a register 74 ps ahead of the port
# registers at FF, and the ECO padded hold at those inputs (run route-8). So they are read again once the wires are
# estimated or extracted, and the wires again for the loads that the constraints set.
proc read_constraints_on {args} {
  global func_sdc
  read_sdc $func_sdc
  {*}$args
}

# timing, clock and area figures of a stage, into reports/STAGE_*.rpt
proc report_stage {stage} {
  global build_dir
  set reports $build_dir/reports
  set summary [open $reports/${stage}_summary.rpt w]
  puts $summary "setup_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]"
  puts $summary "setup_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
  puts $summary "hold_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
  puts $summary "hold_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd min]}]]"
  puts $summary "setup_failing_ends [sta::endpoint_violation_count max]"
  puts $summary "hold_failing_ends [sta::endpoint_violation_count min]"
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
  }
  puts $summary "hold_buffers $hold_buffers"
  free_test_signals
  puts $summary "slew_violations [sta::max_slew_violation_count]"
  hold_test_signals
  close $summary

  report_worst_slack -max > $reports/${stage}_timing.rpt
  report_tns -max >> $reports/${stage}_timing.rpt
  report_worst_slack -min >> $reports/${stage}_timing.rpt
  report_tns -min >> $reports/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/${stage}_timing.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/${stage}_timing.rpt
  free_test_signals
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${stage}_timing.rpt
  hold_test_signals

  report_clock_skew -setup > $reports/${stage}_clock.rpt
  report_clock_skew -hold >> $reports/${stage}_clock.rpt
  report_clock_latency >> $reports/${stage}_clock.rpt
  report_design_area > $reports/${stage}_area.rpt
  report_port_cells [ord::get_db_block] $reports/${stage}_ports.rpt
  report_clock_groups $stage
}

# clock arrival at every register clock pin by scene, midway between early and late, and its worst slew
proc clock_pin_times {} {
  global macro_masters
  set rising {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      dict set rising [get_full_name $pin] 1
    }
  }
  set times {}
  set slews {}
  set scenes [lmap scene [sta::scenes] { $scene name }]
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      continue
    }
    set name [get_full_name $pin]
    set edge [expr {[dict exists $rising $name] ? "^" : "v"}]
    dict set slews $name [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    foreach scene $scenes {
      with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
      foreach {match clock rise_early rise_late fall_early fall_late} \
          [regexp -all -inline "\\((\\S+) \\$edge\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text] {
        if {[string is double -strict $rise_late]} {
          dict set times $scene $clock $name [expr {($rise_early + $rise_late) / 2}]
        } elseif {[string is double -strict $fall_late]} {
          dict set times $scene $clock $name [expr {($fall_early + $fall_late) / 2}]
        }
      }
    }
  }
  return [list $times $slews]
}

# registers that take data from, or give data to, the ports of one group
proc port_registers {patterns} {
  set registers {}
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_sequential]} {
        dict set registers [get_full_name $cell] 1
      }
    }
  }
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      if {![get_property $pin is_port]} {
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  return [dict keys $registers]
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc clock_group_row {report scene clock group values names reference} {
  set group_mean [mean_of $values]
  set spread 0.0
  set off 0.0
  set worst -
  foreach value $values name $names {
    if {abs($value - $group_mean) > $spread} {
      set spread [expr {abs($value - $group_mean)}]
      set worst $name
    }
    set off [expr {max($off, abs($value - $reference))}]
  }
  puts $report [format "%-6s %-9s %-7s %9d %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $scene $clock $group [llength $values] \
    $group_mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $spread $off $worst]
}

# Insertion delay and the spread of arrivals at the port registers of each edge, into reports/STAGE_clock_groups.rpt.
# spread is a register's largest distance from its group's mean, off mean that from the mean over all registers of
# its clock, from which the port budgets count.
proc report_clock_groups {stage} {
  global build_dir clock_port_groups mode
  lassign [clock_pin_times] times slews
  set members {}
  foreach {group clock patterns} $clock_port_groups {
    dict set members $group [port_registers $patterns]
  }

  set report [open $build_dir/reports/${stage}_clock_groups.rpt w]
  puts $report "mode $mode"
  puts $report [format "%-6s %-9s %-7s %9s %8s %8s %8s %8s %8s  %s" scene clock group registers mean min max \
    spread "off mean" "worst register"]
  dict for {scene clocks} $times {
    dict for {clock arrivals} $clocks {
      set clock_mean [mean_of [dict values $arrivals]]
      clock_group_row $report $scene $clock all [dict values $arrivals] [dict keys $arrivals] $clock_mean
      set pin_of {}
      foreach name [dict keys $arrivals] {
        dict set pin_of [string range $name 0 [string last / $name]-1] $name
      }
      foreach {group group_clock patterns} $clock_port_groups {
        if {$group_clock ne $clock} {
          continue
        }
        set names {}
        foreach cell [dict get $members $group] {
          if {[dict exists $pin_of $cell]} {
            lappend names [dict get $pin_of $cell]
          }
        }
        set values [lmap name $names { dict get $arrivals $name }]
        if {[llength $values]} {
          clock_group_row $report $scene $clock $group $values $names $clock_mean
        }
      }
    }
  }
  set worst -
  set slew 0.0
  dict for {name value} $slews {
    if {$value > $slew} {
      set slew $value
      set worst $name
    }
  }
  puts $report [format "clock pin slew at most %.1f ps over both corners, at %s" $slew $worst]
  close $report
}
