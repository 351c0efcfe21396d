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
set dbu [$block getDbUnitsPerMicron]
set drc_report $build_dir/reports/eco_drc_final.rpt

proc router_markers {report} {
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# as in the ECO, the few nets routed again need no reserve of tracks
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer $eco_layer_adjustment
}

# The ECO's rounds on the marker nets alone left router markers in the pin column of a staging macro, where the
# nets beside them hold the tracks (run route-13). Each round here takes the wires of every net with a pin of a
# standard cell within 2 um of a marker, 4 um in the second round and 6 um in the third, and routes them again
# from new guides. A macro's nets join through the cells at its pins.
set marker_reach 2.0
proc marker_boxes {report} {
  global dbu
  set stream [open $report]
  set text [read $stream]
  close $stream
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
      [expr {round($y1 * $dbu)}]]
  }
  return $boxes
}

proc nets_near {boxes reach} {
  global block
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker lx ly ux uy
      if {[$box xMax] >= $lx - $reach && [$box xMin] <= $ux + $reach && [$box yMax] >= $ly - $reach \
          && [$box yMin] <= $uy + $reach} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets $net
          }
        }
        break
      }
    }
  }
  return [lsort -unique $nets]
}

detailed_route -check_only -output_drc $drc_report
set markers [router_markers $drc_report]
puts "eco_drc: $markers router markers from the ECO"
for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
  set reach [expr {round($round * $marker_reach * $dbu)}]
  set nets [nets_near [marker_boxes $drc_report] $reach]
  puts "eco_drc: round $round, the wires of [llength $nets] nets within [expr {$round * $marker_reach}] um"
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  set markers [router_markers $drc_report]
}
puts "eco_drc: $markers router markers"

write_db $build_dir/eco_drc.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints_on extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage eco_drc
