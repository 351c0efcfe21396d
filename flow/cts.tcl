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

# clock gates in the fastest threshold voltage, like the tree buffers
set gates [get_cells -filter "is_clock_gate == 1" *]
foreach gate $gates {
  regsub {_[A-Z]+$} [get_property $gate ref_name] _$clock_gate_vt faster
  replace_cell $gate $faster
}
puts "cts: [llength $gates] clock gates in $clock_gate_vt"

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

# each macro hangs on the tree net near it whose arrival is closest to 50 ps ahead of the registers that write
# it, so its clock leads them by structure and the data from them holds. Against the mean of all registers, the
# staging macros were clocked 48 ps after their gated write registers at FF, and the tree stage padded 4,815 of
# their inputs for the macros' 50 ps of hold (run route-5).
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints_on estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set macro_lead 50.0
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "cts: mean register clock arrival %.1f ps" $mean_arrival]

# registers behind a macro's inputs, through buffers and inverters
proc writing_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    for {set level 0} {$net ne "NULL" && $level < 6} {incr level} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate getIoType] eq "OUTPUT"} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend registers $driver
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return [lsort -unique $registers]
}
proc macro_target {inst} {
  global mean_arrival macro_lead
  set arrivals {}
  foreach register [writing_registers $inst] {
    lappend arrivals [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    return [expr {$mean_arrival - $macro_lead}]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_lead}]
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
  set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
  lappend candidates [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $arrival]
}
# four microns of new wire are priced as a picosecond of miss, since the nets near a macro arrive too late for
# the lead and an earlier net further up the tree is worth its wire. Each macro gets a buffer of its own beside its clock
# pins, and a tree net feeds one such buffer at most: the macros' clock pins take 25 fF each, and two register
# files hung straight on leaf nets (a BUFx4 and a BUFx6f) slowed the registers behind those nets by 150 to 200 ps,
# so hold failed on every path into them.
set reach [expr {100 * $dbu}]
# The buffer's delay into a macro's clock pin is about 45 ps at FF for a BUFx4, not the 20 ps once assumed here,
# which left the staging macros clocked after their write registers (run route-5); a BUFx12f takes about 25 ps.
set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_buffer_delay 35.0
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
    set cost [expr {abs($arrival + $macro_buffer_delay - $target) + 0.25 * $distance / $dbu}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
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
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffered
  set outward [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $outward * round(($macro_halo + 1.0) * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  $pin connect $buffered
  dict set taken [$inst getName] $buffered
  lappend used_nets $best
  puts [format "cts: %s/%s on %s, %.1f ps at its driver for a target of %.1f ps, %.1f um away" [$inst getName] \
    [[$pin getMTerm] getName] [$best getName] $best_arrival $target [expr {double($best_distance) / $dbu}]]
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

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

# the lead that each macro's clock reached over its write registers
set lead_report [open $build_dir/reports/cts_macro_lead.rpt w]
puts $lead_report [format "%-52s %9s %9s %7s" macro clock_ps registers_ps lead_ps]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$pin getMTerm] getName]]} {
      set clock_arrival [get_property [get_pins "[$inst getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
      set registers_arrival [expr {[macro_target $inst] + $macro_lead}]
      puts $lead_report [format "%-52s %9.1f %9.1f %7.1f" "[$inst getName]/[[$pin getMTerm] getName]" $clock_arrival \
        $registers_arrival [expr {$registers_arrival - $clock_arrival}]]
    }
  }
}
close $lead_report

# slew, load and the scan_en tree, then setup at the slow corner and hold at the fast one
repair_design_all_modes
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
