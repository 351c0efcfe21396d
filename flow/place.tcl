source flow/settings.tcl
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/scan_swap.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global placement holds each group in its region. The regions are removed after it and their members recorded,
# because a region with cells is closed to all others, and repair and clock buffers must go where their nets run.
# The placer adds no buffers of its own for the same reason.
global_placement -timing_driven -density $place_density -overflow $place_overflow -random_seed $place_seed \
  -keep_resize_below_overflow 0
set region_names {}
foreach region [$block getRegions] {
  set name [$region getName]
  lappend region_names $name
  set boxes($name) [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set member_of($inst) $name
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
# The tracker's gathered hazard hit feeds the intercept's grant, and through it the next query's registers, in the
# same cycle, while the segments' registered hits have the whole cycle to reach it. The west zone's group left it
# 185 um east of the intercept in the south band (run route-12), so it moves to the middle of the cells that read it.
foreach inst [$block getInsts] {
  if {[regexp $tracker_west_pattern [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    # readers through inverters and buffers
    set readers {}
    set drivers [list $inst]
    for {set depth 0} {$depth < 4 && [llength $drivers]} {incr depth} {
      set next {}
      foreach driver $drivers {
        foreach iterm [$driver getITerms] {
          if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach load [[$iterm getNet] getITerms] {
            if {[$load getIoType] ne "INPUT"} {
              continue
            }
            if {[regexp {^(INV|BUF)} [[[$load getInst] getMaster] getName]]} {
              lappend next [$load getInst]
            } else {
              lappend readers [[$load getInst] getLocation]
            }
          }
        }
      }
      set drivers $next
    }
    if {[llength $readers]} {
      set x [expr {([join [lmap point $readers { lindex $point 0 }] +]) / [llength $readers]}]
      set y [expr {([join [lmap point $readers { lindex $point 1 }] +]) / [llength $readers]}]
      $inst setLocation $x $y
      puts [format "place: %s to the middle of its %d readers (%.1f, %.1f) um" [$inst getName] [llength $readers] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}

# a buffer at every port that switches: 657 ports met logic with none between at sign-off (run signoff-2)
buffer_ports -inputs -outputs
source flow/port_cells.tcl
source flow/repair.tcl
estimate_parasitics -placement
repair_design_all_modes

# Each port buffer goes to its pin and the register that it serves beside it, on the inner side, so that the port
# paths no longer depend on where global placement left them; legalization then spreads them into a band.
set port_cells [pull_port_cells $block]
detailed_placement
report_port_cells $block $build_dir/reports/place_ports.rpt

# setup repair on placement wires: long nets between zones get sized buffers, since the slew repair above uses
# small ones. The higher effort rebuilds more cones and places them again, which took one netlist from -119 to
# -60 ps here. Hold waits for the clock tree.
estimate_parasitics -placement
set_effort high
repair_timing -setup
set_effort normal
detailed_placement

# legalization moves the new cells apart, so the paths are repaired once more on the legal places
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $build_dir/placed.odb
write_def $build_dir/placed.def

# timing at the slow corner, with the derates and uncertainty of the constraints
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_worst_slack -max > $reports/place_timing.rpt
report_tns >> $reports/place_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt
report_design_area > $reports/place_area.rpt

# zones found from the staging macros: west and east zones, the bands above and below the row, the bank channels
set core [$block getCoreArea]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set row_bottom [tcl::mathfunc::min {*}[lmap column $columns { lindex $column 2 }]]
set row_top [tcl::mathfunc::max {*}[lmap column $columns { lindex $column 3 }]]
set columns [lsort -integer -index 0 -unique $columns]
set row_left [lindex $columns 0 0]
set row_right [lindex $columns end 1]
set regions [list \
  west [list [$core xMin] [$core yMin] $row_left [$core yMax]] \
  north [list $row_left $row_top $row_right [$core yMax]] \
  south [list $row_left [$core yMin] $row_right $row_bottom] \
  east [list $row_right [$core yMin] [$core xMax] [$core yMax]]]
set channel 0
for {set index 1} {$index < [llength $columns]} {incr index} {
  set left [lindex $columns [expr {$index - 1}] 1]
  set right [lindex $columns $index 0]
  if {($right - $left) > 10 * $dbu} {
    lappend regions channel$channel [list $left $row_bottom $right $row_top]
    incr channel
  }
}

proc overlap {low_a high_a low_b high_b} {
  return [expr {max(0, min($high_a, $high_b) - max($low_a, $low_b))}]
}

# row area of each region, and the cells whose centres fall in it
set names [dict keys $regions]
foreach name $names {
  set row_area($name) 0.0
  set cell_area($name) 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach name $names {
    lassign [dict get $regions $name] lx ly ux uy
    set area [expr {double([overlap [$box xMin] [$box xMax] $lx $ux]) * [overlap [$box yMin] [$box yMax] $ly $uy]}]
    set row_area($name) [expr {$row_area($name) + $area}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  regexp {^([^./\\]+)} [$inst getName] -> unit
  foreach name $names {
    lassign [dict get $regions $name] lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      set cell_area($name) [expr {$cell_area($name) + $area}]
      if {[info exists by_unit($name,$unit)]} {
        set by_unit($name,$unit) [expr {$by_unit($name,$unit) + $area}]
      } else {
        set by_unit($name,$unit) $area
      }
      break
    }
  }
}
set report [open $reports/place_density.rpt w]
puts $report [format "%-10s %10s %10s %8s  %s" region row_um2 cell_um2 density "largest units (um2)"]
set total_rows 0.0
set total_cells 0.0
foreach name $names {
  set units {}
  foreach key [array names by_unit $name,*] {
    lappend units [list [lindex [split $key ,] 1] $by_unit($key)]
  }
  set units [lrange [lsort -real -decreasing -index 1 $units] 0 3]
  set largest [join [lmap unit $units { format "%s %.0f" [lindex $unit 0] [expr {[lindex $unit 1] / $dbu / $dbu}] }] ", "]
  set rows_um2 [expr {$row_area($name) / $dbu / $dbu}]
  set cells_um2 [expr {$cell_area($name) / $dbu / $dbu}]
  set total_rows [expr {$total_rows + $rows_um2}]
  set total_cells [expr {$total_cells + $cells_um2}]
  puts $report [format "%-10s %10.0f %10.0f %7.1f%%  %s" $name $rows_um2 $cells_um2 [expr {100 * $cells_um2 / max($rows_um2, 1)}] $largest]
}
puts $report [format "%-10s %10.0f %10.0f %7.1f%%" all $total_rows $total_cells [expr {100 * $total_cells / $total_rows}]]
close $report

# placement regions: rows in their boxes, every cell whose centre lies there, and the members placed outside
proc overlap_area {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {max(0, min($aux, $bux) - max($alx, $blx)) * double(max(0, min($auy, $buy) - max($aly, $bly)))}]
}
set row_boxes [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
foreach name $region_names {
  set rows($name) 0.0
  foreach box $boxes($name) {
    foreach row $row_boxes {
      set rows($name) [expr {$rows($name) + [overlap_area $box $row]}]
    }
  }
  set cells($name) 0.0
  set members($name) 0.0
  set outside($name) 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set found ""
  foreach name $region_names {
    foreach region_box $boxes($name) {
      lassign $region_box lx ly ux uy
      if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
        set found $name
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found ne ""} {
    set cells($found) [expr {$cells($found) + $area}]
  }
  if {[info exists member_of($inst)]} {
    set home $member_of($inst)
    set members($home) [expr {$members($home) + $area}]
    if {$found ne $home} {
      incr outside($home)
    }
  }
}
set report [open $reports/place_regions.rpt w]
puts $report [format "%-10s %10s %10s %8s %10s %8s" region row_um2 cell_um2 density member_um2 outside]
foreach name [lsort -dictionary $region_names] {
  puts $report [format "%-10s %10.0f %10.0f %7.1f%% %10.0f %8d" $name [expr {$rows($name) / $dbu / $dbu}] \
    [expr {$cells($name) / $dbu / $dbu}] [expr {100 * $cells($name) / max($rows($name), 1)}] \
    [expr {$members($name) / $dbu / $dbu}] $outside($name)]
}
close $report
