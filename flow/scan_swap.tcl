source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set tck_net [[$block findBTerm tck] getNet]
set tie_master [$db findMaster $tie_low_master]

# registers behind the valid and ready outputs
# Their D is 0 while test_mode is 1, so in test they hold 0 from the first clock edge. As scan flops they would
# put shift data on the handshake outputs in shift and in the launch cycle of capture, so they stay plain flops.
proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set handshake_port_pattern {(valid|ready)$}
set handshake_registers {}
set handshake_list {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp $handshake_port_pattern $port]} {
    continue
  }
  set via {}
  set driver [output_driver [$bterm getNet]]
  if {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    set via [[$driver getInst] getName]
    set driver [output_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL" || ![regexp {^(DFF|SDF)} [[[$driver getInst] getMaster] getName]]} {
    error "scan_swap: $port is not driven by a register through at most a buffer or inverter"
  }
  set register [$driver getInst]
  dict set handshake_registers [$register getName] $port
  lappend handshake_list [list $port [$register getName] [[$register getMaster] getName] \
    [[$driver getMTerm] getName] [expr {$via eq "" ? "-" : $via}]]
}
if {![llength $handshake_list]} {
  error "scan_swap: no output matches $handshake_port_pattern"
}
set report [open $build_dir/reports/scan_nonscan.rpt w]
puts $report "# port register cell pin through"
foreach entry [lsort -index 0 $handshake_list] {
  puts "scan_swap: kept off the chains: [lindex $entry 1] ([lindex $entry 0])"
  puts $report [join $entry " "]
}
close $report

# flops to swap, the TAP's own left out
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]] && ![regexp $scan_exclude [$inst getName]]
      && ![dict exists $handshake_registers [$inst getName]]} {
    lappend flops $inst
  }
}

# SDFH has the same QN as DFFHQN with SE low, so the function keeps its polarity and each chain stage inverts.
# SI is tied low for now, one tie cell to a group of flops next to each other in the netlist. The scan flop takes
# the placement region of the flop it replaces, and a tie cell that of its first flop.
set swapped 0
set ties 0
foreach flop $flops {
  set group [$flop getGroup]
  if {$swapped % $scan_tie_group == 0} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_lo_$ties]
    set tie_net [odb::dbNet_create $block scan_tie_lo_$ties]
    [$tie findITerm L] connect $tie_net
    if {$group ne "NULL"} {
      $group addInst $tie
    }
    incr ties
  }
  set name [$flop getName]
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> strength flavor
  set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$flavor]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

# test enable of every clock gate, but those on tck, whose TAP registers are not scanned and must hold in shift
set gates 0
set old_enables {}
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] eq $tck_net} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  if {$old ne $scan_enable} {
    if {$old ne "NULL"} {
      lappend old_enables $old
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}

# tie cells left with nothing to drive
set removed 0
foreach net [lsort -unique $old_enables] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        incr removed
      }
    }
    odb::dbNet_destroy $net
  }
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

puts "scan_swap: $swapped flops swapped, [dict size $handshake_registers] handshake registers kept, $ties tie cells on SI,\
  $gates clock gates on $scan_enable_port, $removed old ties removed"
set report [open $build_dir/reports/scan_swap.rpt w]
puts $report "scan_flops $swapped"
puts $report "nonscan_handshake_registers [dict size $handshake_registers]"
puts $report "si_tie_cells $ties"
puts $report "clock_gates_on_scan_en $gates"
close $report

write_db $build_dir/scan_swap.odb
write_def $build_dir/scan_swap.def
