source flow/settings.tcl
set database $::env(SCAN_DB)
set stil_file $::env(SCAN_STIL)
set cell_file $::env(SCAN_CELLS)

# test protocol: the 100 MHz shift clock, the capture clock at core speed and tck, from the mode table, in ps
set shift_period 10000
set capture_period 680
set tap_period 20000
set port_budget 0.40

# Inputs change at the start of a vector and the clock rises half a port budget before its end, so that an input
# changes half the budget after the previous edge. Outputs are strobed half the budget before the edge.
set shift_rise [expr {round($shift_period * (1 - $port_budget / 2))}]
set shift_strobe [expr {round($shift_rise - $shift_period * $port_budget / 2)}]
set tap_rise [expr {round($tap_period * (1 - $port_budget / 2))}]
set tap_strobe [expr {round($tap_rise - $tap_period * $port_budget / 2)}]

# No input changes in a capture vector, so the capture clock keeps the duty cycle that sign-off times.
set capture_rise [expr {$capture_period / 2}]
set capture_strobe [expr {round($capture_rise - $capture_period * $port_budget / 2)}]

# Sign-off times an input from the mean clock arrival at the registers, with a minimum delay of 0 and a maximum of
# the budget. The clock reaches every register within one capture period of its pin, which bounds the hold side.
set clock_arrival $capture_period

# an input change, given by its distance from the rising edges before and after it
proc check_change {what after before period} {
  global clock_arrival port_budget
  set setup [expr {round($period * (1 - $port_budget))}]
  if {$after < $clock_arrival || $before < $setup} {
    error "write_scan_stil: $what change $after ps after a clock edge and $before ps before the next, where the\
      window is from $clock_arrival ps after to $setup ps before"
  }
}

# an output strobe: after the output is valid and before the next edge can change it
proc check_strobe {what after before period} {
  global clock_arrival port_budget
  set valid [expr {round($period * (1 - $port_budget)) + $clock_arrival}]
  if {$after < $valid || $before <= 0} {
    error "write_scan_stil: $what strobed $after ps after a clock edge and $before ps before the next, where the\
      window is from $valid ps after to the next edge"
  }
}

# load_unload
check_change "scan inputs" [expr {$shift_period - $shift_rise}] $shift_rise $shift_period
check_strobe "scan outputs" [expr {$shift_period - $shift_rise + $shift_strobe}] [expr {$shift_rise - $shift_strobe}] \
  $shift_period

# capture: scan_en falls one shift vector before the launch vector and rises one shift vector after the capture
# vector, with the clock held low in both
check_change "scan_en fall" [expr {$shift_period - $shift_rise}] [expr {$shift_period + $capture_rise}] $shift_period
check_strobe "outputs before launch" [expr {2 * $shift_period - $shift_rise + $capture_strobe}] \
  [expr {$capture_rise - $capture_strobe}] $shift_period
check_change "scan_en rise" [expr {$capture_period - $capture_rise + $shift_period}] $shift_rise $shift_period

# test_setup
check_change "TAP inputs" [expr {$tap_period - $tap_rise}] $tap_rise $tap_period
check_strobe "TAP outputs" [expr {$tap_period - $tap_rise + $tap_strobe}] [expr {$tap_rise - $tap_strobe}] $tap_period

read_db $database
set block [ord::get_db_block]
set regs_gate_name u_clk_div.u_gate.u_icg
# test_mode is the one bit of TEST_CTRL
set test_ctrl_code 2

# the driver of a net through buffers and inverters: {port NAME inversions} or {cell INST PIN inversions}
proc source_of {net} {
  set inversions 0
  for {set step 0} {$step < 1000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] {} $inversions]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      error "write_scan_stil: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUFx|HB[0-9]x)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INVx|CKINVDCx)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell $inst [[$driver getMTerm] getName] $inversions]
    }
  }
  error "write_scan_stil: buffer loop behind net [$net getName]"
}

# clock of a register: a clock port, or regs_clk behind the divider's gate, through buffers and clock gates
proc clock_of {inst} {
  global regs_gate_name
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    lassign [source_of $net] kind driver pin inversions
    if {$inversions % 2} {
      error "write_scan_stil: [$inst getName] is clocked through an inversion"
    }
    if {$kind eq "port"} {
      return $driver
    }
    if {[$driver getName] eq $regs_gate_name} {
      return regs_clk
    }
    if {![string match ICG* [[$driver getMaster] getName]]} {
      error "write_scan_stil: clock of [$inst getName] comes from [$driver getName]"
    }
    set net [[$driver findITerm CLK] getNet]
  }
}

# the database keeps the netlist's escapes in names; STIL and the cell list take the plain name
proc plain {name} {
  return [string map {\\ {}} $name]
}

# each chain traced back from its scan_out port to its scan_in port
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "write_scan_stil: no port scan_out\[$chain\]"
  }
  lassign [source_of [$bterm getNet]] kind inst pin inversions
  set elements {}
  while {$kind eq "cell"} {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set element [list flop [plain [$inst getName]] [clock_of $inst] [expr {$pin eq "QN"}] $inversions]
      set input SI
    } elseif {[string match DLL* $master]} {
      set element [list lockup [plain [$inst getName]] [clock_of $inst] 0 $inversions]
      set input D
    } else {
      error "write_scan_stil: chain $chain passes [$inst getName] ($master)"
    }
    set elements [linsert $elements 0 $element]
    if {[llength $elements] > 100000} {
      error "write_scan_stil: chain $chain does not end"
    }
    lassign [source_of [[$inst findITerm $input] getNet]] kind inst pin inversions
  }
  if {$inst ne "scan_in\[$chain\]"} {
    error "write_scan_stil: chain $chain starts at port $inst"
  }

  # polarity of each element's stored bit against the scan-in bit
  set polarity $inversions
  set cells {}
  set flops 0
  foreach element $elements {
    lassign $element type name clock inverting downstream
    lappend cells [list $type $name $clock [expr {$polarity % 2}]]
    if {$type eq "flop"} {
      incr flops
    }
    set polarity [expr {$polarity + $inverting + $downstream}]
  }
  lappend chains [list $chain $flops [expr {$polarity % 2}] $cells]
}

# ports of the block, as STIL signals
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs [$bterm getName]
  } else {
    lappend outputs [$bterm getName]
  }
}
set inputs [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]
proc group {names} {
  return "'[join [lmap name $names { string cat \" $name \" }] { + }]'"
}
proc repeat {count character} {
  return "\\r$count $character"
}

set scan_inputs [lmap chain [lsort -integer -index 0 $chains] { string cat "scan_in\[" [lindex $chain 0] "\]" }]
set scan_outputs [lmap chain [lsort -integer -index 0 $chains] { string cat "scan_out\[" [lindex $chain 0] "\]" }]
set held [lsearch -all -inline -not -regexp $inputs {^(core_clk|tck|tap_trst_n|tap_tms|tap_tdi|scan_en|scan_in\[.*)$}]

set stream [open $stil_file w]
puts $stream "STIL 1.0;\n"
puts $stream "Header {\n  Title \"$top scan chains and test protocol\";"
puts $stream "  Source \"[file tail $database]\";\n}\n"

puts $stream "Signals {"
foreach name $inputs {
  puts $stream "  \"$name\" In[expr {$name in $scan_inputs ? " { ScanIn; }" : ";"}]"
}
foreach name $outputs {
  puts $stream "  \"$name\" Out[expr {$name in $scan_outputs ? " { ScanOut; }" : ";"}]"
}
puts $stream "}\n"

puts $stream "SignalGroups {"
puts $stream "  \"_pi\" = [group $inputs];"
puts $stream "  \"_po\" = [group $outputs];"
puts $stream "  \"_si\" = [group $scan_inputs] { ScanIn; };"
puts $stream "  \"_so\" = [group $scan_outputs] { ScanOut; };"
puts $stream "  \"_held\" = [group $held];"
puts $stream "  \"_tap\" = [group {tap_trst_n tap_tms tap_tdi}];"
puts $stream "}\n"

# tck rises late in its vector like the shift clock. IEEE 1149.1 samples TMS and TDI at that edge and changes TDO
# at the falling edge, which comes at the start of the next vector.
proc time_ns {value} {
  return "'[format %g [expr {$value / 1000.0}]]ns'"
}
proc time_ps {value} {
  return "'${value}ps'"
}
puts $stream "Timing {"
foreach {table period rise strobe clock unit} [list _shift_ $shift_period $shift_rise $shift_strobe core_clk time_ns \
  _capture_ $capture_period $capture_rise $capture_strobe core_clk time_ps \
  _tap_ $tap_period $tap_rise $tap_strobe tck time_ns] {
  puts $stream "  WaveformTable \"$table\" {"
  puts $stream "    Period [$unit $period];"
  puts $stream "    Waveforms {"
  puts $stream "      \"_pi\" { 01 { [$unit 0] D/U; } }"
  puts $stream "      \"_po\" { LHX { [$unit 0] X; [$unit $strobe] L/H/X; } }"
  puts $stream "      \"$clock\" { P { [$unit 0] D; [$unit $rise] U; } }"
  puts $stream "    }\n  }"
}
puts $stream "}\n"

# chains, with the clock of every cell and each lockup latch in annotations, since ScanCells names only the
# cells that hold a bit; a ! stands where the bit is inverted from the cell before
puts $stream "ScanStructures {"
set table [open $cell_file w]
puts $table "# chain position instance kind clock inverted"
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain number flops inverted cells
  puts $stream "  ScanChain \"chain_$number\" {"
  puts $stream "    ScanLength $flops;"
  puts $stream "    ScanIn \"scan_in\[$number\]\";"
  puts $stream "    ScanOut \"scan_out\[$number\]\";"
  puts $stream "    ScanInversion $inverted;"
  puts $stream "    ScanMasterClock \"core_clk\";"
  set clocks {}
  set latches {}
  set listed {}
  set previous 0
  set position 0
  foreach cell $cells {
    lassign $cell type name clock polarity
    puts $table "$number $position $name $type $clock $polarity"
    if {$type eq "lockup"} {
      lappend latches "$name ($clock) before cell $position"
      continue
    }
    if {![llength $clocks] || [lindex $clocks end 0] ne $clock} {
      lappend clocks [list $clock $position]
    }
    lappend listed [expr {$polarity != $previous ? "! " : ""}]\"$name\"
    set previous $polarity
    incr position
  }
  set spans [lmap {entry} $clocks { format "%s from cell %d" {*}$entry }]
  puts $stream "    Ann {* clocks: [join $spans {, }]; lockup latches: [expr {[llength $latches] ? [join $latches {, }] : "none"}] *}"
  puts $stream "    ScanCells"
  foreach cell $listed {
    puts $stream "      $cell"
  }
  puts $stream "    ;\n  }"
}
close $table
puts $stream "}\n"

# the divider's gate opens on the state of its phase register, which a chain loads and regs_phase then sets
set regs_gate [$block findInst $regs_gate_name]
if {$regs_gate eq "NULL"} {
  error "write_scan_stil: no divider gate $regs_gate_name"
}
lassign [source_of [[$regs_gate findITerm ENA] getNet]] kind phase_register pin inversions
if {$kind ne "cell" || ![string match SDF* [[$phase_register getMaster] getName]]} {
  error "write_scan_stil: the enable of $regs_gate_name does not come from a scan flop"
}
set phase_name [plain [$phase_register getName]]
set phase_open [expr {1 - (($pin eq "QN") + $inversions) % 2}]
set on_chain 0
foreach chain $chains {
  incr on_chain [expr {[lsearch -exact -index 1 [lindex $chain 3] $phase_name] >= 0}]
}
if {!$on_chain} {
  error "write_scan_stil: the divider's phase register $phase_name is on no chain"
}
lassign [source_of [[$phase_register findITerm D] getNet]] kind phase_port pin inversions
if {$kind ne "port" || $phase_port ne "regs_phase"} {
  error "write_scan_stil: the divider's phase register $phase_name does not take regs_phase"
}
set phase_level [expr {($phase_open + $inversions) % 2}]

# scan_en holds every chain in shift and opens every clock gate, the divider's too, so regs_clk follows core_clk.
# Capture launches and captures one capture period apart. scan_en falls in a shift vector with the clock low, a
# shift period before the launch edge, and rises with the next load, a shift period after the capture edge, so both
# changes fall in the window that the shift mode times.
set outputs_x [repeat [llength $outputs] X]
puts $stream "Procedures {"
puts $stream "  \"load_unload\" {"
puts $stream "    W \"_shift_\";"
puts $stream "    C { \"scan_en\" = 1; \"core_clk\" = 0; \"tck\" = 0; \"tap_trst_n\" = 1; \"tap_tms\" = 0; \"tap_tdi\" = 0; \"_po\" = $outputs_x; }"
puts $stream "    Shift { V { \"_si\" = [repeat [llength $scan_inputs] #]; \"_so\" = [repeat [llength $scan_outputs] #]; \"core_clk\" = P; } }"
puts $stream "  }"
puts $stream "  \"capture\" {"
puts $stream "    Ann {* regs_clk pulses at the launch edge if $phase_name holds $phase_open after the load, and at the\
  capture edge if regs_phase is $phase_level. regs_clk to regs_clk paths are timed at two capture periods, so a pattern\
  must not pulse it at both. *}"
puts $stream "    W \"_shift_\";"
puts $stream "    F { \"tck\" = 0; \"tap_trst_n\" = 1; \"tap_tms\" = 0; }"
puts $stream "    V { \"scan_en\" = 0; \"core_clk\" = 0; \"_held\" = [repeat [llength $held] #]; \"_si\" = [repeat [llength $scan_inputs] #]; \"_po\" = $outputs_x; }"
puts $stream "    W \"_capture_\";"
puts $stream "    V { \"core_clk\" = P; \"_po\" = [repeat [llength $outputs] #]; } // launch"
puts $stream "    V { \"core_clk\" = P; \"_po\" = $outputs_x; } // capture"
puts $stream "    W \"_shift_\";"
puts $stream "    V { \"core_clk\" = 0; }"
puts $stream "  }"
puts $stream "}\n"

# test_mode is set through the TAP before any scan load and stays set: TEST_CTRL into the instruction register,
# then a 1 into its one-bit data register, from Test-Logic-Reset back to Run-Test/Idle
set vectors {{0 1 0 "reset the TAP"} {1 0 0 "Run-Test/Idle"} {1 1 0 Select-DR-Scan} {1 1 0 Select-IR-Scan}
  {1 0 0 Capture-IR} {1 0 0 Shift-IR}}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend vectors [list 1 [expr {$bit == 3}] [expr {($test_ctrl_code >> $bit) & 1}] "instruction bit $bit"]
}
lappend vectors {1 1 0 Update-IR} {1 0 0 "Run-Test/Idle, TEST_CTRL"} {1 1 0 Select-DR-Scan} {1 0 0 Capture-DR} \
  {1 0 0 Shift-DR} {1 1 1 "test_mode bit"} {1 1 0 "Update-DR, test_mode 1"} {1 0 0 Run-Test/Idle} \
  {1 0 0 Run-Test/Idle}
puts $stream "MacroDefs {"
puts $stream "  \"test_setup\" {"
puts $stream "    W \"_tap_\";"
puts $stream "    C { \"scan_en\" = 0; \"core_clk\" = 0; \"_held\" = [repeat [llength $held] 0]; \"_si\" = [repeat [llength $scan_inputs] 0]; \"_po\" = [repeat [llength $outputs] X]; }"
foreach vector $vectors {
  lassign $vector reset tms tdi note
  puts $stream "    V { \"tap_trst_n\" = $reset; \"tap_tms\" = $tms; \"tap_tdi\" = $tdi; \"tck\" = [expr {$reset ? "P" : "0"}]; } // $note"
}
puts $stream "  }"
puts $stream "}"
close $stream

set lengths [lmap chain [lsort -integer -index 0 $chains] { lindex $chain 1 }]
set latch_count 0
foreach chain $chains {
  foreach cell [lindex $chain 3] {
    incr latch_count [expr {[lindex $cell 0] eq "lockup"}]
  }
}
puts "write_scan_stil: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] flops, $latch_count lockup latches, into $stil_file"
