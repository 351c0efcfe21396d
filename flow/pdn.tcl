source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps on the chip's 50 um grid, VDD and VSS in alternate columns. The block sits on the grid with its outer
# columns equally far from both ends, which leaves each end one rail's column close by and the other's one pitch
# further in; the rail of the west column is a setting.
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set rails [list $west_bump_rail [expr {$west_bump_rail eq "VDD" ? "VSS" : "VDD"}]]
set bumps(VDD) {}
set bumps(VSS) {}
for {set column 0} {$column < $columns} {incr column} {
  set net [lindex $rails [expr {$column % 2}]]
  set column_of($net) [expr {[info exists column_of($net)] ? $column_of($net) : $column}]
  for {set row 0} {$row < $rows} {incr row} {
    lappend bumps($net) [list [expr {$first_x + $column * $bump_pitch}] [expr {$first_y + $row * $bump_pitch}]]
  }
}
set report [open $build_dir/reports/pdn.rpt w]
puts $report [format "bumps %d columns x %d rows, first column at x %.3f um, first row at y %.3f um" \
  $columns $rows $first_x $first_y]
foreach net {VDD VSS} {
  set xs [lsort -real -unique [lmap bump $bumps($net) { lindex $bump 0 }]]
  puts $report [format "%s columns %d, nearest column %.1f um from the west end and %.1f um from the east end" \
    $net [llength $xs] [lindex $xs 0] [expr {$die_width - [lindex $xs end]}]]
}
close $report

# straps under a bump, as wide as the deck allows and repeated across its pad
proc strap_offsets {count} {
  global top_strap_width top_strap_spacing
  set span [expr {$count * $top_strap_width + ($count - 1) * $top_strap_spacing}]
  set offsets {}
  for {set strap 0} {$strap < $count} {incr strap} {
    lappend offsets [expr {-$span / 2 + $top_strap_width / 2 + $strap * ($top_strap_width + $top_strap_spacing)}]
  }
  return [list $span $offsets]
}
lassign [strap_offsets $m9_straps_per_bump] column_span column_offsets

# cell rails, then M5 and M6 over the whole core and the macros
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset -starts_with POWER

# a rail whose last M5 or M7 strap stops more than a quarter pitch short of the core's edge gets one more strap
# there, since the east strip and the west edge would otherwise hang on the other rail's strap and the cell rails
proc edge_straps {layer width pitch offset} {
  global core_width edge_inset
  set straps {}
  for {set centre $offset} {$centre < $core_width} {set centre [expr {$centre + $pitch / 2}]} {
    lappend straps $centre [expr {[llength $straps] % 4 ? "VSS" : "VDD"}]
  }
  foreach edge [list 0.0 $core_width] {
    set inward [expr {$edge == 0.0 ? 1 : -1}]
    set position [expr {$edge + $inward * ($edge_inset + $width / 2)}]
    foreach net {VDD VSS} {
      set nearest $core_width
      set blocked 0
      foreach {centre owner} $straps {
        if {$owner eq $net} {
          set nearest [expr {min($nearest, abs($centre - $edge))}]
        }
        if {abs($centre - $position) < $width + $edge_inset} {
          set blocked 1
        }
      }
      if {$nearest > $pitch / 4 && !$blocked} {
        add_pdn_stripe -grid core -layer $layer -nets $net -width $width -pitch $pitch -offset $position \
          -number_of_straps 1
        lappend straps $position $net
        puts [format "pdn: %s strap of %s added %.2f um from the core's edge" $layer $net [expr {abs($position - $edge)}]]
      }
    }
  }
}
set core_width [expr {double([$core xMax] - [$core xMin]) / $dbu}]
edge_straps M5 $m5_width $m5_pitch $m5_offset
edge_straps M7 $m7_width $m7_pitch $m7_offset

# M9 under each rail's bump columns; M8 across the whole height, VDD and VSS alternating, because the lateral
# spread from columns of one rail 100 um apart sets most of the drop; a stripe's offset is its centre from the
# core's corner
foreach net {VDD VSS} {
  set column_x [expr {$first_x + $column_of($net) * $bump_pitch}]
  foreach offset $column_offsets {
    add_pdn_stripe -grid core -layer M9 -nets $net -width $top_strap_width -pitch [expr {2 * $bump_pitch}] \
      -offset [expr {$column_x + $offset - $core_lx}]
  }
}
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $top_strap_width}] -offset [expr {$top_strap_spacing / 2 + $top_strap_width / 2}]

# vias; above M6 the cut pitches keep the deck's via spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# macros, whose supply pins run on M4 under the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# bump pads for the sign-off drop analysis: points on every M9 strap under each pad, and the pads for the estimate
set half [expr {$bump_pad / 2}]
set sources [open $build_dir/power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  set pads [open $build_dir/bumps_$net.vsrc w]
  foreach bump $bumps($net) {
    lassign $bump x y
    puts $pads [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_pad [expr {$net eq "VDD" ? $supply_voltage : 0.0}]]
    foreach offset $column_offsets {
      for {set step -2} {$step <= 2} {incr step} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $offset}] [expr {$y + $step * ($half - 2) / 2}]]
      }
    }
  }
  close $pads
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

write_db $build_dir/pdn.odb
