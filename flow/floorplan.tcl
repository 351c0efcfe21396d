source flow/settings.tcl
set_thread_count $threads
file mkdir $build_dir/reports

# libraries and netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
# the constraints are optional here and steer only the pin placer
if {[file exists $func_sdc] && [catch {read_sdc $func_sdc} message]} {
  puts "floorplan: constraints not read: $message"
}
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# each DFFHQN flop outside the TAP becomes the SDFH of the same strength, so the core is sized for the scan netlist
proc scan_master {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> strength flavor]} {
    return [[ord::get_db] findMaster SDFHx${strength}_ASAP7_75t_$flavor]
  }
  return ""
}

# areas of every cell, with each flop counted as its scan twin
set macros {}
set macro_area 0.0
set logic_area 0.0
set flop_count 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$inst getName]
  set counted $master
  if {![regexp $scan_exclude $name]} {
    set scan [scan_master [$master getName]]
    if {$scan ne ""} {
      set counted $scan
      incr flop_count
    }
  }
  set area [master_area $counted]
  set logic_area [expr {$logic_area + $area}]
  set cell_area($inst) $area
  lappend cells $inst
  regexp {^([^./\\]+)} $name -> unit
  if {![info exists unit_area($unit)]} {
    set unit_area($unit) 0.0
  }
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
}
puts "floorplan: [llength $macros] macros, $macro_area um2; cells $logic_area um2 with $flop_count scan flops"

# groups by name: zones by unit, bank pairs by bank, segments by segment
set staging_cells {}
set tracker_cells {}
set loose_cells {}
foreach inst $cells {
  set name [string map {\\ ""} [$inst getName]]
  regexp {^([^./]+)} $name -> unit
  set free 0
  foreach pattern $free_patterns {
    if {[regexp $pattern $name]} {
      set free 1
    }
  }
  if {$free} {
    set group_of($inst) free
  } elseif {$unit in $west_units || [regexp $staging_hub_pattern $name] || [regexp $tracker_west_pattern $name]} {
    set group_of($inst) west
  } elseif {$unit in $east_units} {
    set group_of($inst) east
  } elseif {[regexp $bank_pattern $name -> bank]} {
    set group_of($inst) pair[expr {$bank / 2}]
  } elseif {[regexp $segment_pattern $name -> segment]} {
    set group_of($inst) segment$segment
  } elseif {$unit eq $staging_prefix} {
    lappend staging_cells $inst
  } elseif {$unit eq $tracker_prefix} {
    lappend tracker_cells $inst
  } else {
    lappend loose_cells $inst
  }
}

# a cell without a group joins the group of most of its neighbours on nets of small fanout, repeated until no
# cell changes; the choices of one pass are applied together, so the result does not depend on the order
proc join_neighbours {candidates allowed {split ""}} {
  global group_of neighbour_fanout_max
  set left $candidates
  while {[llength $left] > 0} {
    set joined {}
    set rest {}
    foreach inst $left {
      array unset votes
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $neighbour_fanout_max} {
          continue
        }
        foreach pin $pins {
          set other [$pin getInst]
          if {[info exists group_of($other)] && [regexp $allowed $group_of($other)]} {
            incr votes($group_of($other))
          }
        }
      }
      set best ""
      set most 0
      foreach {group count} [array get votes] {
        if {$count > $most || ($count == $most && [string compare $group $best] < 0)} {
          set best $group
          set most $count
        }
      }
      if {$split ne "" && [llength [lsearch -all -regexp [array names votes] {^(pair|west)}]] > 1} {
        set best $split
      }
      if {$best eq ""} {
        lappend rest $inst
      } else {
        lappend joined $inst $best
      }
    }
    if {[llength $joined] == 0} {
      break
    }
    foreach {inst group} $joined {
      set group_of($inst) $group
    }
    set left $rest
  }
  return $left
}

# staging logic whose neighbours lie in two bank pairs, or in a pair and the west zone, is part of the write
# broadcast or the read collection. Synthesis groups the banks of one collection gate freely, so such a cell goes
# to the bus strips along both sides of the staging row, where it can sit between the banks that it joins.
set staging_left_over [join_neighbours $staging_cells {^(pair|west|bus)} bus]
set tracker_left_over [join_neighbours $tracker_cells {^segment}]
# loose cells, such as the top's reset and scan enable buffers, join on nets of any fanout
set neighbour_fanout_max [expr {1 << 30}]
set loose_left_over [join_neighbours [concat $loose_cells $staging_left_over $tracker_left_over] {^(west|east|pair|segment)}]
foreach inst $loose_left_over {
  set group_of($inst) free
}
set groups {}
foreach inst $cells {
  set group $group_of($inst)
  if {![info exists group_area($group)]} {
    set group_area($group) 0.0
    set group_members($group) {}
    lappend groups $group
  }
  set group_area($group) [expr {$group_area($group) + $cell_area($inst)}]
  lappend group_members($group) $inst
}
set groups [lsort -dictionary $groups]
foreach group $groups {
  puts [format "floorplan: group %-10s %6d cells %8.1f um2" $group [llength $group_members($group)] $group_area($group)]
}

# macros by master and hierarchy
proc macros_of {macros master_name} {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set staging_macros [macros_of $macros fakeram7_64x256]
set descriptor_macros [macros_of $macros fakeram_256x128]
set psn_macros [macros_of $macros fakeram7_256x32]
set regfile_macros [macros_of $macros fakeregfile_128x64]
foreach inst $staging_macros {
  # the database escapes the brackets of flattened names
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {g_bank\[([0-9]+)\].*u_(low|high)} $name -> bank half]} {
    error "floorplan: staging macro [$inst getName] has no bank and half in its name"
  }
  set staging($bank,$half) $inst
}
set banks [expr {[llength $staging_macros] / 2}]

set bank_master [[lindex $staging_macros 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set descriptor_master [[lindex $descriptor_macros 0] getMaster]
set descriptor_width [expr {double([$descriptor_master getWidth]) / $dbu}]
set descriptor_height [expr {double([$descriptor_master getHeight]) / $dbu}]
set psn_master [[lindex $psn_macros 0] getMaster]
set psn_width [expr {double([$psn_master getWidth]) / $dbu}]
set psn_height [expr {double([$psn_master getHeight]) / $dbu}]
set regfile_master [[lindex $regfile_macros 0] getMaster]
set regfile_width [expr {double([$regfile_master getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile_master getHeight]) / $dbu}]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

# the origin phase, per axis, that puts a master's signal pins on the tracks of their layer. A horizontal layer's
# pins fix y and a vertical layer's fix x; the phase is taken from most pins, and pins that still miss are counted.
proc track_phase {master orient} {
  global block
  set width [$master getWidth]
  set height [$master getHeight]
  array set votes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          continue
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set axis y
          set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
          if {$orient in {MX R180}} {
            set centre [expr {$height - $centre}]
          }
          set tracks [lrange [$grid getGridY] 0 1]
        } else {
          set axis x
          set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
          if {$orient in {MY R180}} {
            set centre [expr {$width - $centre}]
          }
          set tracks [lrange [$grid getGridX] 0 1]
        }
        lassign $tracks first second
        set step [expr {$second - $first}]
        set residue [expr {($first - $centre) % $step}]
        incr votes($axis,$step,$residue)
      }
    }
  }
  set phase {}
  foreach axis {x y} {
    set best ""
    set most 0
    set pins 0
    foreach key [array names votes $axis,*] {
      incr pins $votes($key)
      if {$votes($key) > $most} {
        set best $key
        set most $votes($key)
      }
    }
    if {$best ne ""} {
      lassign [split $best ,] -> step residue
      dict set phase $axis [list $step $residue [expr {$pins - $most}]]
    }
  }
  return $phase
}

# the x phase that keeps the tracks of the layer above a horizontal pin layer off the pin column at the macro's
# pin edge. A via dropped on a track over the column takes its lower enclosure past the pin, towards the macro's
# own supply rails and obstruction (a register file's sit 0.048 and 0.1 um in), so the nearest track is put just
# outside the edge and the next one too far in to land on the pins.
proc edge_phase {master orient} {
  global block macro_via_clearance dbu
  set width [$master getWidth]
  set left $width
  set right 0
  set above NULL
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} {
          continue
        }
        set lx [$shape xMin]
        set ux [$shape xMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $ux}] [expr {$width - $lx}]] lx ux
        }
        set left [expr {min($left, $lx)}]
        set right [expr {max($right, $ux)}]
        set above [[$layer getUpperLayer] getUpperLayer]
      }
    }
  }
  if {$above eq "NULL"} {
    return ""
  }
  set grid [$block findTrackGrid $above]
  lassign [lrange [$grid getGridX] 0 1] first second
  set step [expr {$second - $first}]
  set clearance [expr {round($macro_via_clearance * $dbu)}]
  if {$left == 0} {
    return [list $step [expr {($first + $clearance) % $step}]]
  }
  if {$right == $width} {
    return [list $step [expr {($first - $clearance - $width) % $step}]]
  }
  return ""
}

# whether a pin edge at x (dbu) keeps its distance from the M5 straps of the core grid, which run over the
# macros and drop vias onto their supply rails; a strap over the pin column blocks access and its vias crowd the pins
proc clear_of_straps {x} {
  global core_margin_x m5_offset m5_pitch m5_width macro_strap_clearance dbu
  set spacing [expr {$m5_pitch / 2}]
  set position [expr {double($x) / $dbu - $core_margin_x - $m5_offset}]
  set nearest [expr {abs($position - round($position / $spacing) * $spacing)}]
  return [expr {$nearest - $m5_width / 2 >= $macro_strap_clearance}]
}

# a coordinate in dbu moved to the nearest, next lower or next higher value of the given phase
proc snap_phase {value step residue direction} {
  set low [expr {$value - (($value - $residue) % $step)}]
  switch $direction {
    down { return $low }
    up { return [expr {$low == $value ? $low : $low + $step}] }
    default { return [expr {$value - $low < $low + $step - $value ? $low : $low + $step}] }
  }
}

# a macro on the site grid across, then moved along each pin layer's preferred direction onto its tracks;
# direction says which way y may move, so that macros at the core's edges stay inside it
proc place_at {inst x y orient {direction near}} {
  global site_width row_height dbu macro_tracks_missed
  set x [expr {round([snap_near $x $site_width] * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set phase [track_phase [$inst getMaster] $orient]
  if {[dict exists $phase x]} {
    lassign [dict get $phase x] step residue missed
    set x [snap_phase $x $step $residue near]
    incr macro_tracks_missed $missed
  } elseif {[set edge [edge_phase [$inst getMaster] $orient]] ne ""} {
    lassign $edge step residue
    set x [snap_phase $x $step $residue up]
    set pin_edge [expr {$orient in {MY R180} ? [[$inst getMaster] getWidth] : 0}]
    while {![clear_of_straps [expr {$x + $pin_edge}]]} {
      incr x $step
    }
  }
  if {[dict exists $phase y]} {
    lassign [dict get $phase y] step residue missed
    set y [snap_phase $y $step $residue $direction]
    incr macro_tracks_missed $missed
  } else {
    set y [expr {round([snap_near [expr {double($y) / $dbu}] $row_height] * $dbu)}]
  }
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# row area inside a box in microns, from the rows that the taps left beside the macros
proc read_rows {} {
  global block dbu row_boxes
  set row_boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
proc rows_in {box} {
  global row_boxes
  lassign $box lx ly ux uy
  set area 0.0
  foreach row $row_boxes {
    lassign $row rlx rly rux ruy
    set width [expr {min($rux, $ux) - max($rlx, $lx)}]
    set height [expr {min($ruy, $uy) - max($rly, $ly)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}

# lays out the outline, macros and taps for one core height and west zone width, and returns the tap area
proc lay_out {core_height west_width} {
  global block site core_margin_x core_margin_y macro_halo tap_distance tap_master aspect_ratio
  global bank_width bank_height bank_channel pair_gap banks staging bank_stack_gap
  global descriptor_macros descriptor_width descriptor_height descriptor_channel intercept_channel
  global psn_macros psn_width psn_height psn_channel regfile_macros regfile_width regfile_height regfile_channel
  global row_height site_width zone platform_dir macro_tracks_missed dbu
  set macro_tracks_missed 0

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      odb::dbInst_destroy $inst
    } elseif {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus UNPLACED
    }
  }

  # outline, the die 3.5 times as wide as tall
  set rows [expr {int(round($core_height / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]
  set sites [expr {int(round(($aspect_ratio * $die_height - 2 * $core_margin_x) / $site_width))}]
  set core_width [expr {$sites * $site_width}]
  set core_lx $core_margin_x
  set core_ly $core_margin_y
  set die_width [expr {$core_width + 2 * $core_margin_x}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly [expr {$core_lx + $core_width}] [expr {$core_ly + $core_height}]]

  # routing tracks before the macros, which are snapped to them
  foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
  }
  source $platform_dir/openRoad/make_tracks.tcl

  # zones along the length
  set pair_width [expr {2 * $bank_width + $bank_channel}]
  set pairs [expr {$banks / 2}]
  set staging_width [expr {$pairs * $pair_width + ($pairs - 1) * $pair_gap}]
  set pack_width [expr {$macro_halo + 2 * $descriptor_width + $descriptor_channel + $intercept_channel \
    + $psn_width + $psn_channel}]
  if {$west_width < $pack_width} {
    error "floorplan: the west zone ($west_width um) is narrower than its macros ($pack_width um)"
  }
  set strip [expr {$west_width - $pack_width}]

  # descriptor and psn macros flush with the south edge, pins facing east
  set x [expr {$core_lx + $strip + $macro_halo}]
  set zone(descriptor_left) $x
  foreach inst $descriptor_macros {
    place_at $inst $x $core_ly MY up
    set x [expr {$x + $descriptor_width + $descriptor_channel}]
  }
  set x [expr {$x - $descriptor_channel + $intercept_channel}]
  foreach inst $psn_macros {
    place_at $inst $x $core_ly MY up
  }

  # completion register files flush with the north edge, in pairs facing each other
  set regfile_y [expr {$core_ly + [snap_down [expr {$core_height - $regfile_height}] $row_height]}]
  set base [expr {$core_lx + $strip + $macro_halo}]
  set index 0
  foreach inst $regfile_macros {
    set pair [expr {$index / 2}]
    set side [expr {$index % 2}]
    set x [expr {$base + $pair * (2 * $regfile_width + $regfile_channel + $pair_gap) + $side * ($regfile_width + $regfile_channel)}]
    place_at $inst $x $regfile_y [expr {$side ? "R0" : "MY"}] down
    incr index
  }
  set zone(regfile_left) $base
  set zone(regfile_right) [expr {$x + $regfile_width}]

  # staging banks, a column each, centred in the height; left column of a pair mirrored
  set staging_left [expr {$core_lx + [snap_up $west_width $site_width]}]
  set low_y [expr {$core_ly + [snap_near [expr {($core_height - 2 * $bank_height) / 2}] $row_height]}]
  set x $staging_left
  for {set bank 0} {$bank < $banks} {incr bank} {
    set pair [expr {$bank / 2}]
    set side [expr {$bank % 2}]
    # each column is snapped up from the last one's edge, so no channel or gap comes out short
    set x [snap_up $x $site_width]
    set orient [expr {$side ? "R0" : "MY"}]
    place_at $staging($bank,low) $x $low_y $orient
    place_at $staging($bank,high) $x [expr {[[$staging($bank,low) getBBox] yMax] / double($dbu) + $bank_stack_gap}] \
      $orient up
    set x [expr {[[$staging($bank,low) getBBox] xMin] / double($dbu)}]
    if {!$side} {
      set zone(pair_left,$pair) $x
      set zone(channel_left,$pair) [expr {$x + $bank_width}]
    } else {
      set zone(channel_right,$pair) $x
      set zone(pair_right,$pair) [expr {$x + $bank_width}]
    }
    set x [expr {[[$staging($bank,low) getBBox] xMax] / double($dbu) + ($side ? $pair_gap : $bank_channel)}]
  }
  set x [expr {$x - $bank_width - $pair_gap}]
  set zone(core_lx) $core_lx
  set zone(core_ly) $core_ly
  set zone(core_ux) [expr {$core_lx + $core_width}]
  set zone(core_uy) [expr {$core_ly + $core_height}]
  set zone(west_right) $staging_left
  set zone(staging_right) [expr {$x + $bank_width}]
  set zone(staging_bottom) [expr {[[$staging(0,low) getBBox] yMin] / double($dbu)}]
  set zone(staging_top) [expr {[[$staging(0,high) getBBox] yMax] / double($dbu)}]
  set zone(die_width) $die_width
  set zone(die_height) $die_height
  set zone(core_width) $core_width
  set zone(core_height) $core_height
  set zone(pairs) $pairs

  # taps, with rows cut back from every macro by the halo
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  set taps 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      incr taps
    }
  }
  return [expr {$taps * [master_area [[ord::get_db] findMaster $tap_master]]}]
}

# outline and west zone. The core is the macros' area plus the scan netlist's cells and taps at the target
# utilization, with the height rounded up to whole rows; the taps are known only once they are laid out, so the
# height is solved again until it holds. The zones then share the rows in proportion to their cells. The west zone
# takes the length that the staging row and the east strip leave, up to what its own cells need; any rows that it
# still lacks come from the west ends of the outer bands.
proc core_size {core_height} {
  global row_height core_margin_x core_margin_y aspect_ratio site_width
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]
  set sites [expr {int(round(($aspect_ratio * $die_height - 2 * $core_margin_x) / $site_width))}]
  return [list [expr {$sites * $site_width}] $core_height]
}
proc core_height_for {area} {
  global row_height core_margin_x core_margin_y aspect_ratio
  set linear [expr {2 * $aspect_ratio * $core_margin_y - 2 * $core_margin_x}]
  set height [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect_ratio * $area)) / (2 * $aspect_ratio)}]
  return [expr {ceil($height / $row_height - 1e-6) * $row_height}]
}
set west_macros [expr {[llength $descriptor_macros] * ($descriptor_width + 2 * $macro_halo) * ($descriptor_height + 2 * $macro_halo) \
  + ($psn_width + 2 * $macro_halo) * ($psn_height + 2 * $macro_halo) \
  + [llength $regfile_macros] * ($regfile_width + $macro_halo) * ($regfile_height + 2 * $macro_halo)}]
set pack_width [expr {$macro_halo + 2 * $descriptor_width + $descriptor_channel + $intercept_channel + $psn_width + $psn_channel}]
set staging_width [expr {($banks / 2) * (2 * $bank_width + $bank_channel) + ($banks / 2 - 1) * $pair_gap}]
set core_height [core_height_for [expr {$macro_area + $logic_area / $target_utilization}]]
if {[info exists frozen_core_rows]} {
  set core_height [expr {$frozen_core_rows * $row_height}]
}
set fill $target_utilization
set west_width 0.0
for {set pass 1} {$pass <= 40} {incr pass} {
  lassign [core_size $core_height] core_width core_height
  set east_strip [expr {max($east_strip_min, [snap_up [expr {$group_area(east) / $fill / $core_height}] $site_width])}]
  set west_room [snap_down [expr {$core_width - $staging_width - $east_strip - 2 * $site_width}] $site_width]
  if {$west_width == 0.0} {
    set west_width [expr {($group_area(west) / $fill + $west_macros) / $core_height}]
  }
  set west_width [expr {min($west_room, [snap_up $west_width $site_width])}]
  if {$west_width < $pack_width} {
    error [format "floorplan: core %.2f x %.2f leaves the west zone %.2f um for %.2f um of macros" \
      $core_width $core_height $west_room $pack_width]
  }
  set tap_area [lay_out $core_height $west_width]
  read_rows
  set core_box [list $zone(core_lx) $zone(core_ly) $zone(core_ux) $zone(core_uy)]
  set west_box [list $zone(core_lx) $zone(core_ly) $zone(west_right) $zone(core_uy)]
  set total_rows [rows_in $core_box]
  set west_rows [rows_in $west_box]
  set free_area [expr {$zone(core_width) * $zone(core_height) - $macro_area}]
  set needed_height [core_height_for [expr {$macro_area + ($logic_area + $tap_area) / $target_utilization}]]
  set fill [expr {$logic_area / $total_rows}]
  set west_short [expr {$group_area(west) / $fill - $west_rows}]
  puts [format "floorplan: pass %d core %.2f x %.2f, utilization %.2f%%, rows %.1f%%, west %.2f um short by %.0f um2" \
    $pass $zone(core_width) $zone(core_height) [expr {100 * ($logic_area + $tap_area) / $free_area}] \
    [expr {100 * ($logic_area + $tap_area) / $total_rows}] $west_width $west_short]
  if {$needed_height > $zone(core_height) + 1e-6 && ![info exists frozen_core_rows]} {
    set core_height $needed_height
    continue
  }
  if {($west_short > 0 && $west_width < $west_room) || ($west_short < -$zone(core_height) && $west_width > $pack_width + $site_width)} {
    set west_width [expr {max($pack_width, $west_width + $west_short / $zone(core_height))}]
    continue
  }
  break
}
if {$pass > 40} {
  error "floorplan: no outline found that holds every zone at the target"
}
set core_height $zone(core_height)

# regions, in microns; x snapped to sites and y to rows
proc site_x {x} {
  global zone site_width
  return [expr {$zone(core_lx) + [snap_near [expr {$x - $zone(core_lx)}] $site_width]}]
}
proc row_y {y} {
  global zone row_height
  return [expr {$zone(core_ly) + [snap_near [expr {$y - $zone(core_ly)}] $row_height]}]
}
proc rows_in_boxes {boxes} {
  set area 0.0
  foreach box $boxes {
    set area [expr {$area + [rows_in $box]}]
  }
  return $area
}

# east units in a strip along the east edge
set east_left [site_x [expr {$zone(core_ux) - $east_strip}]]
while {[rows_in [list $east_left $zone(core_ly) $zone(core_ux) $zone(core_uy)]] < $group_area(east) / $fill} {
  set east_left [expr {$east_left - $site_width}]
}
set region_boxes(east) [list [list $east_left $zone(core_ly) $zone(core_ux) $zone(core_uy)]]

# bank pairs: the channel and a strip above and below the pair, each strip grown a row at a time until the pair's
# rows hold its cells at the target
for {set pair 0} {$pair < $zone(pairs)} {incr pair} {
  set left [expr {$pair == 0 ? $zone(west_right) : ($zone(pair_right,[expr {$pair - 1}]) + $zone(pair_left,$pair)) / 2}]
  set right [expr {$pair == $zone(pairs) - 1 ? $zone(staging_right) : ($zone(pair_right,$pair) + $zone(pair_left,[expr {$pair + 1}])) / 2}]
  set left [site_x $left]
  set right [site_x $right]
  set need [expr {$group_area(pair$pair) / $fill}]
  set channel [list $zone(channel_left,$pair) $zone(staging_bottom) $zone(channel_right,$pair) $zone(staging_top)]
  set depth 0.0
  while 1 {
    set south [list $left [row_y [expr {$zone(staging_bottom) - $depth}]] $right $zone(staging_bottom)]
    set north [list $left $zone(staging_top) $right [row_y [expr {$zone(staging_top) + $depth}]]]
    set boxes [list $channel]
    if {$depth > 0} {
      lappend boxes $south $north
    }
    if {[rows_in_boxes $boxes] >= $need} {
      break
    }
    set depth [expr {$depth + $row_height}]
    if {$zone(staging_bottom) - $depth < $zone(core_ly)} {
      error "floorplan: bank pair $pair does not fit beside its banks"
    }
  }
  set region_boxes(pair$pair) $boxes
  set band_south($pair) [list $left $zone(core_ly) $right [expr {$depth > 0 ? [lindex $south 1] : $zone(staging_bottom)}]]
  set band_north($pair) [list $left [expr {$depth > 0 ? [lindex $north 3] : $zone(staging_top)}] $right $zone(core_uy)]
}

# a channel holds at least its pair, so the groups still to come share what the pairs and the east strip leave
set placed_cells 0.0
set placed_rows 0.0
foreach group [lsearch -all -inline -regexp $groups {^(pair|east)}] {
  set placed_cells [expr {$placed_cells + $group_area($group)}]
  set placed_rows [expr {$placed_rows + [rows_in_boxes $region_boxes($group)]}]
}
set fill [expr {($logic_area - $placed_cells) / ([rows_in_boxes [list $core_box]] - $placed_rows)}]

# bus strips: one depth along both sides of the whole staging row, between the pairs' strips and the bands,
# grown a row at a time until they hold the bus cells
set bus_need [expr {[info exists group_area(bus)] ? $group_area(bus) / $fill : 0.0}]
set step 1
while {$bus_need > 0} {
  set south_depth [expr {(($step + 1) / 2) * $row_height}]
  set north_depth [expr {($step / 2) * $row_height}]
  set boxes {}
  for {set pair 0} {$pair < $zone(pairs)} {incr pair} {
    lassign $band_south($pair) left bottom right top
    lappend boxes [list $left [row_y [expr {$top - $south_depth}]] $right $top]
    lassign $band_north($pair) left bottom right top
    lappend boxes [list $left $bottom $right [row_y [expr {$bottom + $north_depth}]]]
  }
  if {[rows_in_boxes $boxes] >= $bus_need} {
    break
  }
  incr step
}
if {$bus_need > 0} {
  set region_boxes(bus) {}
  foreach box $boxes {
    if {[lindex $box 3] > [lindex $box 1]} {
      lappend region_boxes(bus) $box
    }
  }
  for {set pair 0} {$pair < $zone(pairs)} {incr pair} {
    lset band_south($pair) 3 [lindex $boxes [expr {2 * $pair}] 1]
    lset band_north($pair) 1 [lindex $boxes [expr {2 * $pair + 1}] 3]
  }
}

# tracker: the outer bands and the east zone less the east strip, cut along the length into slices whose rows follow
# their segments' areas, with the free box at the middle of the south edge left out
set free_need [expr {[info exists group_area(free)] ? $group_area(free) / $fill : 0.0}]
set middle [site_x [expr {($zone(core_lx) + $zone(core_ux)) / 2}]]
set free_left [site_x [expr {$middle - $free_box_width / 2}]]
set free_right [site_x [expr {$middle + $free_box_width / 2}]]
set free_height [row_y [expr {$zone(core_ly) + max(2 * $row_height, $free_need / $free_box_width)}]]
set free_box [list $free_left $zone(core_ly) $free_right $free_height]
set tracker_space {}
for {set pair 0} {$pair < $zone(pairs)} {incr pair} {
  lappend tracker_space $band_south($pair) $band_north($pair)
}
lappend tracker_space [list $zone(staging_right) $zone(core_ly) $east_left $zone(core_uy)]

proc box_minus {box hole} {
  lassign $box lx ly ux uy
  lassign $hole hlx hly hux huy
  if {$hlx >= $ux || $hux <= $lx || $hly >= $uy || $huy <= $ly} {
    return [list $box]
  }
  set parts {}
  if {$hlx > $lx} { lappend parts [list $lx $ly $hlx $uy] }
  if {$hux < $ux} { lappend parts [list $hux $ly $ux $uy] }
  if {$hly > $ly} { lappend parts [list [expr {max($lx, $hlx)}] $ly [expr {min($ux, $hux)}] $hly] }
  if {$huy < $uy} { lappend parts [list [expr {max($lx, $hlx)}] $huy [expr {min($ux, $hux)}] $uy] }
  return $parts
}
proc clip {boxes from to} {
  set clipped {}
  foreach box $boxes {
    lassign $box lx ly ux uy
    set lx [expr {max($lx, $from)}]
    set ux [expr {min($ux, $to)}]
    if {$ux > $lx} {
      lappend clipped [list $lx $ly $ux $uy]
    }
  }
  return $clipped
}
set spaced {}
foreach box $tracker_space {
  foreach part [box_minus $box $free_box] {
    if {[lindex $part 2] > [lindex $part 0] && [lindex $part 3] > [lindex $part 1]} {
      lappend spaced $part
    }
  }
}
set tracker_space $spaced

# the length of outer band from the west end, in microns, that holds a given row area
proc band_length {space from area} {
  global zone site_width
  set low $from
  set high $zone(core_ux)
  while {$high - $low > $site_width / 2} {
    set cut [expr {($low + $high) / 2}]
    if {[rows_in_boxes [clip $space $from $cut]] < $area} {
      set low $cut
    } else {
      set high $cut
    }
  }
  return [site_x $high]
}

# rows that the west zone still lacks, from the west ends of the outer bands
set west_short [expr {$group_area(west) / $fill - [rows_in $west_box]}]
set from $zone(west_right)
set region_boxes(west) [list $west_box]
if {$west_short > 0} {
  set from [band_length $tracker_space $zone(west_right) $west_short]
  set region_boxes(west) [concat [list $west_box] [clip $tracker_space $zone(west_right) $from]]
}
set segments [llength [lsearch -all -glob $groups segment*]]
set tracker_start $from
set tracker_rows [rows_in_boxes [clip $tracker_space $tracker_start $east_left]]
set tracker_area 0.0
for {set segment 0} {$segment < $segments} {incr segment} {
  set tracker_area [expr {$tracker_area + $group_area(segment$segment)}]
}
set before 0.0
for {set segment 0} {$segment < $segments} {incr segment} {
  set before [expr {$before + $group_area(segment$segment)}]
  if {$segment == $segments - 1} {
    set to $east_left
  } else {
    set to [band_length $tracker_space $tracker_start [expr {$tracker_rows * $before / $tracker_area}]]
  }
  set region_boxes(segment$segment) [clip $tracker_space $from $to]
  set from $to
}

# regions and groups in the database; cells outside them stay free
set region_groups {}
foreach group $groups {
  if {$group eq "free"} {
    continue
  }
  set region [odb::dbRegion_create $block $group]
  $region setRegionType EXCLUSIVE
  foreach box $region_boxes($group) {
    lassign $box lx ly ux uy
    odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
      [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  }
  set db_group [odb::dbGroup_create $region $group]
  foreach inst $group_members($group) {
    $db_group addInst $inst
  }
  lappend region_groups $group
}

set core_area [expr {$zone(core_width) * $zone(core_height)}]
set utilization [expr {($logic_area + $tap_area) / ($core_area - $macro_area)}]
set row_density [expr {($logic_area + $tap_area) / $total_rows}]
set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $zone(die_width) $zone(die_height)]
puts $report [format "core_um %.3f %.3f" $zone(core_width) $zone(core_height)]
puts $report [format "outline_ratio %.4f" [expr {$zone(die_width) / $zone(die_height)}]]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "cell_area_um2 %.1f" $logic_area]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "row_area_um2 %.1f" $total_rows]
puts $report [format "scan_flops %d" $flop_count]
puts $report [format "utilization_pct %.2f" [expr {100 * $utilization}]]
puts $report [format "row_density_pct %.2f" [expr {100 * $row_density}]]
puts $report "macro_pins_off_track $macro_tracks_missed"
puts $report [format "west_zone_um %.3f" [expr {$zone(west_right) - $zone(core_lx)}]]
puts $report [format "staging_row_um %.3f" [expr {$zone(staging_right) - $zone(west_right)}]]
puts $report [format "east_zone_um %.3f" [expr {$zone(core_ux) - $zone(staging_right)}]]
foreach unit [lsort [array names unit_area]] {
  if {$unit_area($unit) >= 1.0} {
    puts $report [format "unit_area_um2 %s %.1f" $unit $unit_area($unit)]
  }
}
foreach group $groups {
  if {$group eq "free"} {
    set rows [rows_in $free_box]
    set boxes [list $free_box]
  } else {
    set rows [rows_in_boxes $region_boxes($group)]
    set boxes $region_boxes($group)
  }
  puts $report [format "region %s cells_um2 %.1f rows_um2 %.1f density_pct %.1f boxes %s" $group $group_area($group) \
    $rows [expr {100 * $group_area($group) / max($rows, 1)}] \
    [join [lmap box $boxes { format "(%.2f %.2f %.2f %.2f)" {*}$box }] " "]]
}
close $report
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%, rows filled to %.2f%%" \
  $zone(die_width) $zone(die_height) $zone(core_width) $zone(core_height) [expr {100 * $utilization}] \
  [expr {100 * $row_density}]]

# the track of the layer above that runs just inside each macro's pin edge is closed along the macro. In a crowded
# channel the router still dropped vias onto it, and their lower metal reached the register files' obstruction
# (84 markers at one register file in a first route with the tracks phased).
foreach inst $macros {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {[edge_phase $master $orient] eq ""} {
    continue
  }
  set box [$inst getBBox]
  set layer [[[[$db getTech] findLayer $pin_layer_horizontal] getUpperLayer] getUpperLayer]
  set step [expr {[lindex [[$block findTrackGrid $layer] getGridX] 1] - [lindex [[$block findTrackGrid $layer] getGridX] 0]}]
  set inward [expr {round(($step - $macro_via_clearance * $dbu))}]
  set centre [expr {$orient in {MY R180} ? [$box xMax] - $inward : [$box xMin] + $inward}]
  set half [expr {[$layer getWidth] / 2}]
  odb::dbObstruction_create $block $layer [expr {$centre - $half}] [$box yMin] [expr {$centre + $half}] [$box yMax]
}

# soft blockages at the mouths of the bank channels, where the bands' wires turn into them
for {set pair 0} {$pair < $zone(pairs)} {incr pair} {
  set left [expr {$zone(channel_left,$pair) + $macro_halo}]
  set right [expr {$zone(channel_right,$pair) - $macro_halo}]
  create_blockage -soft -region [list $left $zone(staging_bottom) $right [expr {$zone(staging_bottom) + $mouth_depth}]]
  create_blockage -soft -region [list $left [expr {$zone(staging_top) - $mouth_depth}] $right $zone(staging_top)]
}

# pins by edge and interface
proc port_names {pattern} {
  return [lmap port [get_ports $pattern] { get_full_name $port }]
}
proc edge_span {count start limit} {
  global pin_pitch_tracks
  set end [expr {$start + $count * 2 * $pin_pitch_tracks * 0.048}]
  return [format "%.3f-%.3f" $start [expr {min($end, $limit)}]]
}
set corner 2.0
set device_b [port_names {dev_b*}]
set device_other {}
foreach name [port_names dev_*] {
  if {$name ni $device_b} {
    lappend device_other $name
  }
}
# No pin faces a macro that stands flush with its edge: route-4 took the mirror stream out under the descriptor
# and sequence tables, and global routing then led those wires round the macros at four to six times their length.
# The B channel goes just west of the register files and the mirror stream west of the descriptor tables.
set regfile_west [expr {$zone(regfile_left) - $macro_halo}]
set device_b_span [expr {[llength $device_b] * 2 * $pin_pitch_tracks * 0.048}]
set_io_pin_constraint -pin_names $device_b \
  -region top:[format "%.3f-%.3f" [expr {$regfile_west - $device_b_span}] $regfile_west]
set_io_pin_constraint -pin_names $device_other \
  -region top:[edge_span [llength $device_other] [expr {$zone(regfile_right) + $macro_halo}] [expr {$zone(die_width) - $corner}]]
set_io_pin_constraint -pin_names [port_names mem_*] -region left:*
set mirror [port_names mir_*]
set mirror_span [expr {[llength $mirror] * $pin_pitch_tracks * 0.048}]
set mirror_east [expr {$zone(descriptor_left) - $macro_halo}]
if {$mirror_span > $mirror_east - $corner} {
  error [format "floorplan: %d mirror stream pins need %.1f um of the south edge, %.1f um lie west of the tables" \
    [llength $mirror] $mirror_span [expr {$mirror_east - $corner}]]
}
set_io_pin_constraint -pin_names $mirror -region bottom:[format "%.3f-%.3f" $corner $mirror_east]
set middle [expr {$zone(die_width) / 2}]
set_io_pin_constraint -pin_names [port_names rack_*] -region bottom:[format "%.3f-%.3f" [expr {$middle - 10}] [expr {$middle + 10}]]
set east [concat [port_names csr_*] [port_names tap_*] [port_names scan_*] \
  [port_names {core_clk tck core_rst_n regs_rst_n regs_phase}]]
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $corner -min_distance $pin_pitch_tracks -min_distance_in_tracks

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
