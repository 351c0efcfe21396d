# The lead of a macro's clock counts from the writing register whose data reaches the macro first at FF. A macro
# holds its inputs 50 ps after its clock and the constraints add 8 ps of hold uncertainty, so that register's clock
# must lead the macro's by 58 ps less its own clock-to-Q, or hold buffers make up the rest.
set macro_hold 58.0

# arrival in ps at one scene, midway between early and late, of the first rising clock edge at a clock pin or of the
# earlier data edge at any other pin
proc scene_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set arrival ""
  foreach {match rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        set value [expr {($early + $late) / 2}]
        if {$arrival eq "" || $value < $arrival} {
          set arrival $value
        }
      }
    }
    break
  }
  if {$arrival eq ""} {
    error "no arrival at [get_full_name $pin] in scene $scene"
  }
  return $arrival
}

proc is_macro_clock {iterm} {
  regexp {^[rw]?clk$} [[$iterm getMTerm] getName]
}

# register outputs behind a macro's inputs, through buffers, inverters and hold buffers
proc writing_registers {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [is_macro_clock $iterm]} {
      continue
    }
    set net [$iterm getNet]
    for {set level 0} {$net ne "NULL" && $level < 24} {incr level} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate getIoType] eq "OUTPUT"} {
          set driver $candidate
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend outputs "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return [lsort -unique $outputs]
}

# the writing register whose data leaves first at FF: {register clock_fast launch_fast}
proc earliest_writer {inst} {
  set best {}
  foreach output [writing_registers $inst] {
    set register [file dirname $output]
    set clock [scene_arrival [get_pins $register/CLK] fast]
    set launch [scene_arrival [get_pins $output] fast]
    if {$best eq "" || $launch < [lindex $best 2]} {
      set best [list $register $clock $launch]
    }
  }
  return $best
}

proc worst_pin_slack {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Lead of each macro clock pin over its earliest writer at both corners, the lead that FF hold needs, and the
# worst slacks at the macro's pins. Returns the largest shortfall; an arrival that cannot be read is an error.
proc report_macro_leads {path} {
  global macro_hold
  set report [open $path w]
  puts $report [format "%-52s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s  %s" pin clk_ss clk_ff writer_ss \
    writer_ff lead_ss lead_ff need_ff short hold_ff setup_in read_ss "earliest writer"]
  set worst_short -1e9
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set name [$inst getName]
    set writer [earliest_writer $inst]
    if {$writer eq ""} {
      close $report
      error "no writing register found for $name"
    }
    lassign $writer register writer_fast launch_fast
    set writer_slow [scene_arrival [get_pins $register/CLK] slow]
    set need [expr {$macro_hold - ($launch_fast - $writer_fast)}]

    set inputs {}
    foreach pin [get_pins -filter "direction == input" $name/*] {
      if {![regexp {/[rw]?clk$} [get_full_name $pin]]} {
        lappend inputs $pin
      }
    }
    set hold [worst_pin_slack $inputs slack_min]
    set setup [worst_pin_slack $inputs slack_max]
    set read [worst_pin_slack [get_pins -filter "direction == output" $name/*] slack_max]

    foreach iterm [$inst getITerms] {
      if {![is_macro_clock $iterm]} {
        continue
      }
      set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
      set clock_slow [scene_arrival $pin slow]
      set clock_fast [scene_arrival $pin fast]
      set lead_slow [expr {$writer_slow - $clock_slow}]
      set lead_fast [expr {$writer_fast - $clock_fast}]
      set short [expr {$need - $lead_fast}]
      set worst_short [expr {max($worst_short, $short)}]
      puts $report [format "%-52s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7s %7s %7s  %s%s" \
        [get_full_name $pin] $clock_slow $clock_fast $writer_slow $writer_fast $lead_slow $lead_fast $need $short \
        [format_slack $hold] [format_slack $setup] [format_slack $read] [string map {\\ {}} $register] [expr {$short > 0 ? "  SHORT" : ""}]]
    }
  }
  if {$macros == 0} {
    close $report
    error "no macros in the block"
  }
  puts $report [format "largest shortfall %.1f ps" $worst_short]
  close $report
  return $worst_short
}

proc format_slack {slack} {
  if {$slack eq ""} {
    return -
  }
  format %.1f $slack
}
