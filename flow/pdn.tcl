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

# bumps on the chip's 50 um grid, the rails in a checkerboard, so that every column and every row holds both. The
# block sits on the grid with its outer columns equally far from both ends; the rail of the south-west bump is a
# setting.
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set rails [list $first_bump_rail [expr {$first_bump_rail eq "VDD" ? "VSS" : "VDD"}]]
set bumps(VDD) {}
set bumps(VSS) {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [lindex $rails [expr {($column + $row) % 2}]]
    lappend bumps($net) [list [expr {$first_x + $column * $bump_pitch}] [expr {$first_y + $row * $bump_pitch}]]
  }
}
set report [open $build_dir/reports/pdn.rpt w]
puts $report [format "bumps %d columns x %d rows, first column at x %.3f um, first row at y %.3f um" \
  $columns $rows $first_x $first_y]
foreach net {VDD VSS} {
  puts $report [format "%s bumps %d" $net [llength $bumps($net)]]
}

# cell rails, then M5 and M6 over the whole core and the macros
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset -starts_with POWER

# A rail whose last M5 strap stops more than a quarter pitch short of a row end gets one more strap there. At the
# core's edges and at every macro the rows would otherwise hang on the 0.018 um rails up to 5 um from the nearest
# via stack, and the tree puts its strongest buffers at those ends of the bank channels (run grid-2). M7 gets the
# same at the core's edges.
proc end_straps {layer width pitch offset ends} {
  global core_width edge_inset
  set straps {}
  for {set centre $offset} {$centre < $core_width} {set centre [expr {$centre + $pitch / 2}]} {
    lappend straps $centre [expr {[llength $straps] % 4 ? "VSS" : "VDD"}]
  }
  foreach {edge inward} $ends {
    foreach net {VDD VSS} {
      set nearest $core_width
      foreach {centre owner} $straps {
        if {$owner eq $net && ($centre - $edge) * $inward > -$width / 2} {
          set nearest [expr {min($nearest, abs($centre - $edge))}]
        }
      }
      if {$nearest <= $pitch / 4} {
        continue
      }
      set position [expr {$edge + $inward * ($edge_inset + $width / 2)}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach {centre owner} $straps {
          if {abs($centre - $position) < $width + $edge_inset - 1e-6} {
            set position [expr {$centre + $inward * ($width + $edge_inset)}]
            set moved 1
          }
        }
      }
      if {abs($position - $edge) >= $nearest} {
        continue
      }
      add_pdn_stripe -grid core -layer $layer -nets $net -width $width -pitch $pitch -offset $position \
        -number_of_straps 1
      lappend straps $position $net
      puts [format "pdn: %s strap of %s added %.2f um from the row end at x %.3f um" $layer $net \
        [expr {abs($position - $edge)}] [expr {$edge + $::core_lx}]]
    }
  }
}
set core_width [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_ends [expr {double([$box xMin]) / $dbu - $core_lx}] 1
  dict set row_ends [expr {double([$box xMax]) / $dbu - $core_lx}] -1
}
end_straps M5 $m5_width $m5_pitch $m5_offset $row_ends
end_straps M7 $m7_width $m7_pitch $m7_offset [list 0.0 1 $core_width -1]

# M8 and M9 over the whole core, VDD and VSS alternating about 1 um apart, as wide as the deck allows. The M9 pitch
# divides the bump pitch and the straps stand a quarter pitch off the bump centres, so every pad covers three straps
# of its rail. A stripe's offset is its centre from the core's corner.
set m9_first [expr {$first_x - $core_lx + $m9_pitch / 4}]
set m9_first [expr {$m9_first - $m9_pitch * floor($m9_first / $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $top_strap_width}] -offset $m9_first \
  -starts_with [expr {$first_bump_rail eq "VDD" ? "POWER" : "GROUND"}]
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $top_strap_width}] -offset [expr {$top_strap_spacing / 2 + $top_strap_width / 2}]

# vias; above M6 the cut pitches keep the deck's via spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# The four completion register files draw about 10 mW each on 8.4 x 33.6 um, so they get M5, M6 and M7 straps of
# their own at half the core pitch, with vias up to M8. The core straps stop at their edges.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $regfile_master
add_pdn_stripe -grid regfiles -layer M5 -width $m5_width -pitch $regfile_pitch -offset [expr {$regfile_pitch / 2}]
add_pdn_stripe -grid regfiles -layer M6 -width $m6_width -pitch $regfile_pitch -offset [expr {$regfile_pitch / 2}]
add_pdn_stripe -grid regfiles -layer M7 -width $m7_width -pitch $regfile_pitch -offset [expr {$regfile_pitch / 2}]
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid regfiles -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8

# the other macros, whose supply pins run on M4 under the core's M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# feed points for the drop analysis: five along each M9 strap of the bump's rail that lies wholly under its pad
set half [expr {$bump_pad / 2}]
set sources [open $build_dir/power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  set phase [expr {$net eq $first_bump_rail ? 0.0 : $m9_pitch / 2}]
  foreach bump $bumps($net) {
    lassign $bump x y
    set straps 0
    set first [expr {$m9_first + $core_lx + $phase}]
    set centre [expr {$first + $m9_pitch * ceil(($x - $half + $top_strap_width / 2 - $first) / $m9_pitch)}]
    for {} {$centre + $top_strap_width / 2 <= $x + $half} {set centre [expr {$centre + $m9_pitch}]} {
      for {set step -2} {$step <= 2} {incr step} {
        lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $step * ($half - 2) / 2}]]
      }
      incr straps
    }
    if {$straps == 0} {
      error "pdn: no $net strap under the bump at $x $y"
    }
  }
  puts $report [format "%s feed points %d" $net [llength $points]]
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
close $report

write_db $build_dir/pdn.odb
