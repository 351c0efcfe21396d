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

# areas
set macros {}
set macro_area 0.0
set logic_area 0.0
set flop_count 0
foreach unit [concat $west_units $east_units] {
  set unit_area($unit) 0.0
}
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
  regexp {^([^./]+)} $name -> unit
  if {[info exists unit_area($unit)]} {
    set unit_area($unit) [expr {$unit_area($unit) + $area}]
  }
}
puts "floorplan: [llength $macros] macros, $macro_area um2; cells $logic_area um2 with $flop_count scan flops"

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
proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

# outline from the core area, the die 3.5 times as wide as tall
proc outline {core_area} {
  global aspect_ratio core_margin_x core_margin_y row_height site_width
  set linear [expr {2 * $core_margin_x + 2 * $aspect_ratio * $core_margin_y}]
  set constant [expr {4 * $core_margin_x * $core_margin_y - $core_area}]
  set die_height [expr {($linear + sqrt($linear * $linear - 4 * $aspect_ratio * $constant)) / (2 * $aspect_ratio)}]
  set rows [expr {int(round(($die_height - 2 * $core_margin_y) / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]
  set sites [expr {int(round(($aspect_ratio * $die_height - 2 * $core_margin_x) / $site_width))}]
  set core_width [expr {$sites * $site_width}]
  return [list $core_width $core_height]
}

proc place_at {inst x y orient} {
  global site_width row_height
  set x [snap_near $x $site_width]
  set y [snap_near $y $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# lays out the outline, macros and taps for one core area and returns the tap area
proc lay_out {core_area} {
  global block site core_margin_x core_margin_y macro_halo tap_distance tap_master target_utilization
  global bank_width bank_height bank_channel pair_gap banks staging
  global descriptor_macros descriptor_width descriptor_height descriptor_channel intercept_channel
  global psn_macros psn_width psn_height psn_channel regfile_macros regfile_width regfile_height regfile_channel
  global west_units unit_area east_zone_min row_height site_width zone

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      odb::dbInst_destroy $inst
    } elseif {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus UNPLACED
    }
  }

  lassign [outline $core_area] core_width core_height
  set core_lx $core_margin_x
  set core_ly $core_margin_y
  set die_width [expr {$core_width + 2 * $core_margin_x}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly [expr {$core_lx + $core_width}] [expr {$core_ly + $core_height}]]

  # zones along the length
  set pair_width [expr {2 * $bank_width + $bank_channel}]
  set pairs [expr {$banks / 2}]
  set staging_width [expr {$pairs * $pair_width + ($pairs - 1) * $pair_gap}]
  set pack_width [expr {$macro_halo + 2 * $descriptor_width + $descriptor_channel + $intercept_channel \
    + $psn_width + $psn_channel}]
  set west_logic 0.0
  foreach unit $west_units {
    set west_logic [expr {$west_logic + $unit_area($unit)}]
  }
  set west_macros [expr {[llength $descriptor_macros] * ($descriptor_width + 2 * $macro_halo) * ($descriptor_height + 2 * $macro_halo) \
    + ($psn_width + 2 * $macro_halo) * ($psn_height + 2 * $macro_halo) \
    + [llength $regfile_macros] * ($regfile_width + $macro_halo) * ($regfile_height + 2 * $macro_halo)}]
  set west_width [expr {max($pack_width, ($west_logic / $target_utilization + $west_macros) / $core_height)}]
  if {$core_width - $west_width - $staging_width < $east_zone_min} {
    set west_width [expr {$core_width - $staging_width - $east_zone_min}]
  }
  if {$west_width < $pack_width} {
    error "floorplan: the west zone ($west_width um) is narrower than its macros ($pack_width um)"
  }
  set strip [expr {$west_width - $pack_width}]

  # descriptor and psn macros flush with the south edge, pins facing east
  set x [expr {$core_lx + $strip + $macro_halo}]
  foreach inst $descriptor_macros {
    place_at $inst $x $core_ly MY
    set x [expr {$x + $descriptor_width + $descriptor_channel}]
  }
  set x [expr {$x - $descriptor_channel + $intercept_channel}]
  foreach inst $psn_macros {
    place_at $inst $x $core_ly MY
  }

  # completion register files flush with the north edge, in pairs facing each other
  set regfile_y [expr {$core_ly + [snap_down [expr {$core_height - $regfile_height}] $row_height]}]
  set base [expr {$core_lx + $strip + $macro_halo}]
  set index 0
  foreach inst $regfile_macros {
    set pair [expr {$index / 2}]
    set side [expr {$index % 2}]
    set x [expr {$base + $pair * (2 * $regfile_width + $regfile_channel + $pair_gap) + $side * ($regfile_width + $regfile_channel)}]
    place_at $inst $x $regfile_y [expr {$side ? "R0" : "MY"}]
    incr index
  }
  set zone(regfile_left) $base
  set zone(regfile_right) [expr {$x + $regfile_width}]

  # staging banks, a column each, centred in the height; left column of a pair mirrored
  set staging_left [expr {ceil(($core_lx + $west_width) / $site_width - 1e-6) * $site_width}]
  set low_y [expr {$core_ly + [snap_near [expr {($core_height - 2 * $bank_height) / 2}] $row_height]}]
  set x $staging_left
  for {set bank 0} {$bank < $banks} {incr bank} {
    set pair [expr {$bank / 2}]
    set side [expr {$bank % 2}]
    # each column is snapped up from the last one's edge, so no channel or gap comes out short
    set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
    set orient [expr {$side ? "R0" : "MY"}]
    place_macro -macro_name [$staging($bank,low) getName] -location [list $x $low_y] -orientation $orient -exact
    place_macro -macro_name [$staging($bank,high) getName] -location [list $x [expr {$low_y + $bank_height}]] -orientation $orient -exact
    $staging($bank,low) setPlacementStatus FIRM
    $staging($bank,high) setPlacementStatus FIRM
    if {!$side} {
      set zone(channel_left,$pair) [expr {$x + $bank_width}]
    } else {
      set zone(channel_right,$pair) $x
    }
    set x [expr {$x + $bank_width + ($side ? $pair_gap : $bank_channel)}]
  }
  set x [expr {$x - $bank_width - $pair_gap}]
  set zone(west_right) $staging_left
  set zone(staging_right) [expr {$x + $bank_width}]
  set zone(staging_bottom) $low_y
  set zone(staging_top) [expr {$low_y + 2 * $bank_height}]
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

# two passes, so that taps are counted in the cell area
set core_area [expr {$macro_area + $logic_area / $target_utilization}]
set tap_area [lay_out $core_area]
set core_area [expr {$macro_area + ($logic_area + $tap_area) / $target_utilization}]
set tap_area [lay_out $core_area]
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {$zone(core_width) * $zone(core_height)}]
set utilization [expr {($logic_area + $tap_area) / ($core_area - $macro_area)}]
set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $zone(die_width) $zone(die_height)]
puts $report [format "core_um %.3f %.3f" $zone(core_width) $zone(core_height)]
puts $report [format "outline_ratio %.4f" [expr {$zone(die_width) / $zone(die_height)}]]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "cell_area_um2 %.1f" $logic_area]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "scan_flops %d" $flop_count]
puts $report [format "utilization_pct %.2f" [expr {100 * $utilization}]]
puts $report [format "west_zone_um %.3f" [expr {$zone(west_right) - $core_margin_x}]]
puts $report [format "east_zone_um %.3f" [expr {$core_margin_x + $zone(core_width) - $zone(staging_right)}]]
foreach unit [concat $west_units $east_units] {
  puts $report [format "unit_area_um2 %s %.1f" $unit $unit_area($unit)]
}
close $report
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
  $zone(die_width) $zone(die_height) $zone(core_width) $zone(core_height) [expr {100 * $utilization}]]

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
set_io_pin_constraint -pin_names $device_b -region top:[format "%.3f-%.3f" $zone(regfile_left) $zone(regfile_right)]
set_io_pin_constraint -pin_names $device_other \
  -region top:[edge_span [llength $device_other] $zone(regfile_right) [expr {$zone(die_width) - $corner}]]
set_io_pin_constraint -pin_names [port_names mem_*] -region left:*
set_io_pin_constraint -pin_names [port_names mir_*] -region bottom:[format "%.3f-%.3f" $corner $zone(west_right)]
set middle [expr {$zone(die_width) / 2}]
set_io_pin_constraint -pin_names [port_names rack_*] -region bottom:[format "%.3f-%.3f" [expr {$middle - 10}] [expr {$middle + 10}]]
set east [concat [port_names csr_*] [port_names tap_*] [port_names scan_*] \
  [port_names {core_clk tck core_rst_n regs_rst_n regs_phase}]]
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $corner -min_distance $pin_pitch_tracks -min_distance_in_tracks

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
