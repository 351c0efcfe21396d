source flow/settings.tcl
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set_thread_count $threads
source flow/corners.tcl
source flow/report.tcl
source flow/repair.tcl

read_db $build_dir/placed.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
# the platform prices clock wires at 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
unset_dont_use $hold_delay_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the macros come off the clock before the tree, so the builder does not put them on a tree of their own
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$pin getMTerm] getName]]} {
      continue
    }
    set net [$pin getNet]
    if {$net ne "NULL"} {
      lappend macro_clocks [list $pin $net]
      $pin disconnect
    }
  }
}

# Clock gates are split where their registers lie far apart, and take the fastest threshold voltage, like the
# tree buffers, at twice the drive, so that each gate drives its registers without a buffer level below it. On the
# placement of release 1.0 the builder hung a buffer below 2,195 of the 2,415 gates, and two to four levels below
# 219 gates whose registers lay up to 339 um apart; the whole tree was balanced to those branches (run clock-4).
set gates [get_cells -filter "is_clock_gate == 1" *]
foreach gate $gates {
  regsub {_[A-Z]+$} [get_property $gate ref_name] _$clock_gate_vt faster
  replace_cell $gate $faster
}
source flow/clock_gates.tcl
split_clock_gates $clock_gate_span $clock_gate_keep
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
set gates [get_cells -filter "is_clock_gate == 1" *]
foreach gate $gates {
  regsub {^ICGx1_} [get_property $gate ref_name] ${clock_gate_size}_ stronger
  replace_cell $gate $stronger
}
detailed_placement
puts "cts: [llength $gates] clock gates, ${clock_gate_size} in $clock_gate_vt"

# trees on core_clk, regs_clk below the divider's gate, and tck
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew 30 -apply_ndr none

# depth of each clock net above its sinks: 0 drives a register or gate, 1 drives only buffers over those
proc net_height {net} {
  global height_of
  set key [$net getName]
  if {[info exists height_of($key)]} {
    return $height_of($key)
  }
  set height -1
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
      set below [[$load findITerm Y] getNet]
      if {$below ne "NULL"} {
        set height [expr {max($height, [net_height $below] + 1)}]
      }
    } else {
      incr sinks
    }
  }
  if {$sinks || $height < 0} {
    set height 0
  }
  set height_of($key) $height
  return $height
}
proc clock_nets_from {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
      set below [[$load findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend nets {*}[clock_nets_from $below]
      }
    }
  }
  return $nets
}
set core_nets [clock_nets_from [[$block findBTerm core_clk] getNet]]

# Each macro hangs on the tree net near it that lets the first data from its writing registers hold at FF by the
# clock's lead alone. Chosen on slow-corner arrivals against the mean writer, with the buffer priced at 35 ps, the
# leads shrank at FF to -8 to 17 ps against the 21 to 25 ps that hold needs, and the tree stage padded the macro
# inputs instead (7,793 of its 10,997 hold buffers had a macro pin in their fanout in run route-8).
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints_on estimate_parasitics -placement
source flow/macro_clock.tcl
set fast_arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  lappend fast_arrivals [scene_arrival $pin fast]
}
set mean_fast [expr {[tcl::mathop::+ {*}$fast_arrivals] / [llength $fast_arrivals]}]
puts [format "cts: mean register clock arrival at FF %.1f ps" $mean_fast]

# target arrival at the macro's clock pin at FF, 5 ps inside hold to match the hold repair's margin
set macro_hold_margin 5.0
proc macro_target {inst} {
  global macro_hold macro_hold_margin mean_fast
  set writer [earliest_writer $inst]
  if {$writer eq ""} {
    return [expr {$mean_fast - $macro_hold - $macro_hold_margin}]
  }
  return [expr {[lindex $writer 2] - $macro_hold - $macro_hold_margin}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}
set candidates {}
foreach net $core_nets {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set box [[$driver getInst] getBBox]
  set arrival [scene_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] fast]
  lappend candidates [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $arrival]
}

# Four microns of new wire are priced as a picosecond of miss, since the nets near a macro arrive too late for
# the lead and an earlier net further up the tree is worth its wire. A net that arrives late costs hold buffers
# and one that arrives early only setup into the macro, which keeps about 100 ps to spare, so late misses count
# twice. Each macro gets a buffer of its own beside its clock pins, and a tree net feeds one such buffer at most:
# the macros' clock pins take 25 fF each, and two register files hung straight on leaf nets (a BUFx4 and a
# BUFx6f) slowed the registers behind those nets by 150 to 200 ps, so hold failed on every path into them.
set reach [expr {100 * $dbu}]
# Delay at FF of the BUFx12f and its wire to the clock pin, which runs half the macro's height, measured on the
# tree of run clock-2, and of the wire from the tree net's driver to the buffer in ps per micron.
set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_buffer_delay {fakeram7_64x256 34.0 fakeram7_256x32 30.0 fakeregfile_128x64 41.0 fakeram_256x128 47.0}
set macro_wire_delay 0.15
# A BUFx6f beside the chosen net's driver takes the wire to the macro buffer, so that the trunk sees one small pin.
# Hung straight on upper trunk nets after the tree was balanced, the macro buffers and their wires slowed the
# registers below those nets by 20 to 50 ps: the staging read collection then missed setup by 27 ps after the ECO,
# and a west port register sat 43 ps from the clock's mean (trial c2 of run clock-4).
set macro_tap_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set macro_tap_delay 15.0
set taps {}
set taken {}
set used_nets {}
foreach entry $macro_clocks {
  lassign $entry pin old_net
  set inst [$pin getInst]
  if {[dict exists $taken [$inst getName]]} {
    set best [dict get $taken [$inst getName]]
    $pin connect $best
    puts "cts: [$inst getName]/[[$pin getMTerm] getName] on [$best getName] with its macro's other clock pin"
    continue
  }
  set target [macro_target $inst]
  set buffer_delay [dict get $macro_buffer_delay [[$inst getMaster] getName]]
  set box [$inst getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set best NULL
  set best_cost 1e18
  foreach candidate $candidates {
    lassign $candidate net x y arrival
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $reach || [lsearch -exact $used_nets $net] >= 0} {
      continue
    }
    set miss [expr {$arrival + $macro_tap_delay + $buffer_delay + $macro_wire_delay * $distance / $dbu - $target}]
    set cost [expr {abs($miss) + max($miss, 0) + 0.25 * $distance / $dbu}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
      set best_x $x
      set best_y $y
    }
  }
  if {$best eq "NULL"} {
    $pin connect $old_net
    puts "cts: [$inst getName] kept on [$old_net getName]"
    continue
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master "macro_clock_buffer_[dict size $taken]"]
  set buffered [odb::dbNet_create $block "macro_clock_[dict size $taken]"]
  $buffered setSigType CLOCK
  set tap [odb::dbInst_create $block $macro_tap_master "macro_clock_tap_[dict size $taken]"]
  set feed [odb::dbNet_create $block "macro_clock_feed_[dict size $taken]"]
  $feed setSigType CLOCK
  [$tap findITerm A] connect $best
  [$tap findITerm Y] connect $feed
  $tap setLocation $best_x $best_y
  $tap setPlacementStatus PLACED
  dict set taps [$inst getName] $tap
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $buffered
  set outward [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $outward * round(($macro_halo + 1.0) * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  $pin connect $buffered
  dict set taken [$inst getName] $buffered
  lappend used_nets $best
  puts [format "cts: %s/%s on %s, %.1f ps at its driver at FF for a target of %.1f ps, %.1f um away" [$inst getName] \
    [[$pin getMTerm] getName] [$best getName] $best_arrival $target [expr {double($best_distance) / $dbu}]]
}

# The prices miss by up to 40 ps either way, so the leads are measured once the buffers hang, and the tap of a
# macro short of its need moves to a net within 200 um that arrives earlier by the shortfall, and by at most 30 ps
# more. Taps may share a net, since each adds one small pin to it.
foreach candidate $candidates {
  dict set arrival_of [[lindex $candidate 0] getName] [lindex $candidate 3]
}
set tap_reach [expr {200 * $dbu}]
set tap_overshoot 30.0
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  dict for {name tap} $taps {
    set inst [$block findInst $name]
    set writer [earliest_writer $inst]
    if {$writer eq ""} {
      continue
    }
    set clock_pin [lindex [get_pins -of_objects [get_cells $name] -filter "name =~ *clk"] 0]
    set short [expr {[scene_arrival $clock_pin fast] + $macro_hold + $macro_hold_margin - [lindex $writer 2]}]
    if {$short <= 1.0} {
      continue
    }
    set current [[$tap findITerm A] getNet]
    set wanted [expr {[dict get $arrival_of [$current getName]] - $short}]
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best NULL
    set best_cost 1e18
    foreach candidate $candidates {
      lassign $candidate net x y arrival
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $tap_reach || $arrival > $wanted || $arrival < $wanted - $tap_overshoot} {
        continue
      }
      set cost [expr {$wanted - $arrival + 0.25 * $distance / $dbu}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_x $x
        set best_y $y
      }
    }
    if {$best eq "NULL"} {
      puts [format "cts: pass %d, %s %.1f ps short, no earlier net in reach" $pass $name $short]
      continue
    }
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $best
    $tap setLocation $best_x $best_y
    incr moved
    puts [format "cts: pass %d, %s %.1f ps short, tap moved from %s to %s" $pass $name $short [$current getName] \
      [$best getName]]
  }
  if {$moved == 0} {
    break
  }
}

# the lead is priced on these buffers as they stand
set_dont_touch [get_cells macro_clock_*]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Registers, latches and gates stay where the tree found them from here on. They are locked through the repairs
# too, since the repairs place what they rebuild and moved 9,821 of them before legalizing.
record_clock_sinks
write_def $build_dir/cts_tree.def
set kept [lock_clock_sinks]

# double width and spacing on the trunk, every core_clk net above the leaf level
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_nets 0
foreach net $core_nets {
  if {[net_height $net] > 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "cts: [llength $core_nets] core_clk nets, $trunk_nets on the trunk rule"

# constraints again with the macros on the tree
estimate_parasitics -placement
read_constraints_on estimate_parasitics -placement
report_stage cts_tree

# the lead of each macro's clock over its earliest writer, before hold repair pads the inputs
set macro_short [report_macro_leads $build_dir/reports/cts_macro_lead.rpt]
puts [format "cts: macro clock leads at most %.1f ps short of FF hold" $macro_short]

# slew, load and the scan_en tree, then setup at the slow corner and hold at the fast one
repair_design_all_modes
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
release_clock_sinks $kept
check_placement -verbose

estimate_parasitics -placement
report_stage cts
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
