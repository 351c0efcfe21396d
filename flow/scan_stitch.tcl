source flow/settings.tcl
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set_thread_count $threads
file mkdir $build_dir/reports

source flow/repair.tcl
read_db $build_dir/cts.odb
record_clock_sinks
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock of a net, traced back through buffers, inverters and clock gates to a port or to the divider's gate
set regs_gate_name u_clk_div.u_gate.u_icg
proc clock_source {net} {
  global regs_gate_name clock_of
  set key [$net getName]
  if {[info exists clock_of($key)]} {
    return $clock_of($key)
  }
  set source unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[$driver getName] eq $regs_gate_name} {
      set source regs_clk
    } elseif {[string match ICG* $master]} {
      set source [clock_source [[$driver findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set source [clock_source [[$driver findITerm A] getNet]]
    }
  }
  set clock_of($key) $source
  return $source
}

# scan flops with their centres and clocks
set first_stage_pattern {_sync\.stage(_q|\\?\[0\\?\])\$}
set second_stage_pattern {_sync\.(rst_out_n|stage\\?\[1\\?\])\$}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp $scan_exclude [$inst getName]]} {
    error "scan_stitch: [$inst getName] is a scan flop inside the excluded units"
  }
  set box [$inst getBBox]
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {core_clk regs_clk}} {
    error "scan_stitch: [$inst getName] is clocked by $clock"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y $clock]
}
set flop_count [llength $flops]
puts "scan_stitch: $flop_count scan flops"

# The registers behind the valid and ready outputs stay plain flops from the swap on, so that no shift data reaches
# those outputs. The port buffers and repair now stand between them and their ports.
set handshake_port_pattern {(valid|ready)$}
set handshake_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp $handshake_port_pattern [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  for {set level 0} {$level < 20} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "NULL" || ![regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
    error "scan_stitch: [$bterm getName] is not driven by a register through buffers and inverters"
  }
  if {[string match SDF* [[$driver getMaster] getName]]} {
    error "scan_stitch: [$driver getName] drives [$bterm getName] and is a scan flop"
  }
  lappend handshake_registers [$driver getName]
}
set handshake_registers [lsort $handshake_registers]
puts "scan_stitch: [llength $handshake_registers] registers behind valid and ready outputs left off the chains"

# the second stage of each synchronizer follows its first stage on the chain, so no chain ends on a first stage
set followers {}
array set second_of {}
foreach flop $flops {
  set name [[lindex $flop 0] getName]
  if {[regexp $second_stage_pattern $name]} {
    regsub $second_stage_pattern $name {} stem
    set second_of($stem) $flop
  }
}
set placed_flops {}
set first_stages {}
foreach flop $flops {
  set name [[lindex $flop 0] getName]
  if {[regexp $first_stage_pattern $name]} {
    regsub $first_stage_pattern $name {} stem
    if {![info exists second_of($stem)]} {
      error "scan_stitch: synchronizer first stage $name has no second stage"
    }
    set follower_of([[lindex $second_of($stem) 0] getName]) $flop
    lappend first_stages $name
  } else {
    lappend placed_flops $flop
  }
}

# Every chain starts on a core_clk register and ends on a regs_clk register in the east strip, next to its ports.
# The hops to and from the chain's slice then run between registers, with the whole period, where a port has 60%
# of it: from the west end of the die, scan_out missed that budget by 120 ps at the tree.
set by_east [lsort -integer -decreasing -index 1 $placed_flops]
set heads {}
set tails {}
foreach flop $by_east {
  if {[regexp $second_stage_pattern [[lindex $flop 0] getName]]} {
    continue
  }
  if {[lindex $flop 3] eq "core_clk" && [llength $heads] < $scan_chains} {
    lappend heads $flop
  } elseif {[lindex $flop 3] eq "regs_clk" && [llength $tails] < $scan_chains} {
    lappend tails $flop
  }
  if {[llength $heads] == $scan_chains && [llength $tails] == $scan_chains} {
    break
  }
}
if {[llength $heads] < $scan_chains || [llength $tails] < $scan_chains} {
  error "scan_stitch: [llength $heads] core_clk and [llength $tails] regs_clk end registers for $scan_chains chains"
}
set ends {}
foreach flop [concat $heads $tails] {
  dict set ends [[lindex $flop 0] getName] 1
}
set kept {}
foreach flop $placed_flops {
  if {![dict exists $ends [[lindex $flop 0] getName]]} {
    lappend kept $flop
  }
}
set placed_flops $kept

# each chain takes the end registers level with its ports
proc port_y {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set chains_by_in {}
set chains_by_out {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains_by_in [list $chain [port_y "scan_in\[$chain\]"]]
  lappend chains_by_out [list $chain [port_y "scan_out\[$chain\]"]]
}
foreach entry [lsort -integer -index 1 $chains_by_in] flop [lsort -integer -index 2 $heads] {
  set head([lindex $entry 0]) $flop
}
foreach entry [lsort -integer -index 1 $chains_by_out] flop [lsort -integer -index 2 $tails] {
  set tail([lindex $entry 0]) $flop
}

# the clock leaf net of a clock pin and the place of its driver
proc leaf_place {clock_pin} {
  set net [$clock_pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set box [[$iterm getInst] getBBox]
      return [list [$net getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [list [$net getName] 0 0]
}

# whether a clock net lies below a clock gate
proc gated {net} {
  for {set level 0} {$level < 40} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The ungated leaf net of the given clock nearest to a place. A lockup latch stands beside the receiving flop, far
# from the launching one, so it takes its clock from a leaf there: on the launching flop's own leaf its clock pin
# saw a slew of 2.2 ns. A gated leaf would tie the latch to a branch whose gate may lie across the die; every gate
# is open while scan_en is 1, and in the other modes the latch feeds only scan inputs.
proc nearest_leaf {clock x y} {
  global flops
  set best NULL
  set best_distance 1e18
  foreach flop $flops {
    lassign $flop inst flop_x flop_y flop_clock
    if {$flop_clock ne $clock} {
      continue
    }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance && ![gated [[$inst findITerm CLK] getNet]]} {
      set best [[$inst findITerm CLK] getNet]
      set best_distance $distance
    }
  }
  return $best
}

# slices of the length by count, one a chain, numbered from the west
set placed_flops [lsort -integer -index 1 $placed_flops]
set placed_count [llength $placed_flops]
set band [expr {round(8 * $row_height * $dbu)}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $placed_count / $scan_chains}]
  set last [expr {($chain + 1) * $placed_count / $scan_chains - 1}]
  set slice [lrange $placed_flops $first $last]

  # Serpentine through bands of eight rows, up the slice, one clock leaf at a time. The chains are stitched after
  # the clock tree, and flops on one leaf net share their clock arrival, so a shift hop needs hold buffers only
  # where it passes to another leaf: with hops in plain placement order, the tree stage padded 3,994 SI pins.
  set ordered {}
  foreach flop $slice {
    lassign [leaf_place [[lindex $flop 0] findITerm CLK]] leaf leaf_x leaf_y
    set leaf_band [expr {$leaf_y / $band}]
    set leaf_key [expr {$leaf_band % 2 ? -$leaf_x : $leaf_x}]
    set row_band [expr {[lindex $flop 2] / $band}]
    set key [expr {$row_band % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
    lappend ordered [list $leaf_band $leaf_key $leaf $row_band $key $flop]
  }
  set ordered [lsort -integer -index 4 $ordered]
  set ordered [lsort -integer -index 3 $ordered]
  set ordered [lsort -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  # core_clk flops first, then regs_clk, so a chain changes clock once at most
  set core {}
  set regs {}
  foreach entry $ordered {
    set flop [lindex $entry 5]
    set name [[lindex $flop 0] getName]
    set stages [list $flop]
    if {[info exists follower_of($name)]} {
      set stages [list $follower_of($name) $flop]
    }
    if {[lindex $flop 3] eq "core_clk"} {
      lappend core {*}$stages
    } else {
      lappend regs {*}$stages
    }
  }
  set order($chain) [concat [list $head($chain)] $core $regs [list $tail($chain)]]
}

# nets
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}
proc place_near {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set old_si_nets {}
set latches 0
set chain_list [open $build_dir/scan_chains.txt w]
puts $chain_list "# chain position instance in out clock inverted"
set chain_def [open $build_dir/scan_chains.def w]
puts $chain_def "VERSION 5.8 ;\nDESIGN $top ;\nUNITS DISTANCE MICRONS $dbu ;\n"
puts $chain_def "SCANCHAINS $scan_chains ;"
set lengths {}
set hops 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops_here $order($chain)
  lappend lengths [llength $flops_here]

  # scan-in buffer at the port
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  set pin_box [$scan_in getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  set previous_net [output_net $buffer Y]
  place_near $buffer [expr {[$pin_box xMin] - 2 * $dbu}] [$pin_box yMin]
  set previous_clock ""
  set previous_x [$pin_box xMin]
  set previous_y [$pin_box yMin]
  set inverted 0

  puts $chain_def "- chain_$chain\n  + START PIN scan_in\[$chain\]\n  + ORDERED"
  set position 0
  foreach flop $flops_here {
    lassign $flop inst x y clock

    # lockup latch on the launching flop's own clock, open while it is low. It stands beside the receiving flop,
    # so that a hop across the die ends at the latch and has until the latch closes, not half a period.
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      [$latch findITerm CLK] connect [nearest_leaf $previous_clock $x $y]
      [$latch findITerm D] connect $previous_net
      set previous_net [output_net $latch Q]
      place_near $latch $x $y
      puts $chain_def "    [$latch getName] ( IN D ) ( OUT Q ) ( BITS 0 )"
      puts $chain_list "$chain $position [$latch getName] D Q $previous_clock $inverted"
      incr latches
    }

    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne "NULL"} {
      lappend old_si_nets $old
      $scan_input disconnect
    }
    $scan_input connect $previous_net
    puts $chain_def "    [$inst getName] ( IN SI ) ( OUT QN ) ( BITS 1 )"
    puts $chain_list "$chain $position [$inst getName] SI QN $clock $inverted"
    set hops [expr {$hops + abs($x - $previous_x) + abs($y - $previous_y)}]

    # the flop holds its SI value and drives it inverted on QN
    set inverted [expr {!$inverted}]
    set previous_net [output_net $inst QN]
    set previous_clock $clock
    set previous_x $x
    set previous_y $y
    incr position
  }

  # every scan_out gets a new net and buffer of its own. Synthesis ties the sixteen outputs low on one net named
  # after the first of them, and a port left on that net reads to sign-off as a second driver of scan_out[0]; the
  # old net and its tie driver are removed below once nothing reads them.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  lappend old_si_nets $tie_net
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  $scan_out connect $out_net
  set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$driver findITerm A] connect $previous_net
  [$driver findITerm Y] connect $out_net
  set pin_box [$scan_out getBBox]
  place_near $driver [expr {[$pin_box xMin] - 2 * $dbu}] [$pin_box yMin]
  set hops [expr {$hops + abs([[$scan_out getBBox] xMin] - $previous_x)}]
  puts $chain_def "  + STOP PIN scan_out\[$chain\] ;"
  set polarity [expr {$inverted ? "inverted" : "true"}]
  puts $chain_list "# chain $chain length [llength $flops_here] inversions [llength $flops_here] scan_out $polarity"
}
puts $chain_def "END SCANCHAINS\n\nEND DESIGN"
close $chain_def
close $chain_list

# tie cells and their buffers left driving nothing
set removed 0
set nets [lsort -unique $old_si_nets]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    foreach driver $drivers {
      if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
        continue
      }
      set input [$driver findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set upstream [$input getNet]
        $input disconnect
        lappend next $upstream
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
  set nets [lsort -unique $next]
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# the new buffers and latches go to legal sites, the rest stays near where it was
legalize_keeping_sinks
check_placement -verbose

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts [format "scan_stitch: %d chains of %d to %d flops (%.2f%%), %d lockup latches, %d cells removed, %.0f um of hops" \
  $scan_chains $shortest $longest $spread $latches $removed [expr {$hops / $dbu}]]
set report [open $build_dir/reports/scan_stitch.rpt w]
puts $report "scan_flops $flop_count"
puts $report "nonscan_handshake_registers [llength $handshake_registers]"
puts $report "nonscan_handshake_names $handshake_registers"
puts $report "chain_lengths $lengths"
puts $report [format "length_spread_pct %.3f" $spread]
puts $report "lockup_latches $latches"
puts $report "synchronizer_first_stages $first_stages"
puts $report "removed_tie_cells_and_buffers $removed"
puts $report [format "chain_hops_um %.0f" [expr {$hops / $dbu}]]
close $report
if {$spread > 1.0} {
  error "scan_stitch: chain lengths differ by $spread%"
}

write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
write_verilog $build_dir/scan_stitch.v
