# Registers whose routed clock pin is over the slew aim move to an equivalent clock net that runs beside them.
#
# On route-9 one port register, pulled to its pin by the setup repair after the tree was built, sat 32 um from the
# buffer of its clock gate's net. The die margin along the south edge was full on M4 and M6 with the wires of the
# other port registers' gated nets, so the router took its wire 40 um into the core and back (123 um for sinks
# within 35 um), and sign-off read 63.6 ps of slew at TT against 60 ps (run signoff-5). Two nets of sibling gates
# on the same enable already ended within 2 um of it.
#
# Two clock nets are equivalent when buffers alone lie between each of them and the same source: the same port, or
# clock gates of one kind whose clock, enable and scan enable come from the same nets through buffers. Moving a
# register between them changes neither its clock nor its enable, and the nets' buffers were balanced by the tree.

# the net behind a chain of buffers
proc net_behind_buffers {net} {
  for {set level 0} {$net ne "NULL" && $level < 32} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# what a clock net carries: {port NAME}, {gate MASTER CLOCK ENABLE SCAN_ENABLE} or {cell INSTANCE PIN}
proc clock_net_source {net} {
  global clock_source_of
  set key [$net getName]
  if {[info exists clock_source_of($key)]} {
    return $clock_source_of($key)
  }
  set root [net_behind_buffers $net]
  set driver NULL
  foreach iterm [$root getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    set source [list port [$root getName]]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pins {}
    foreach name {CLK ENA SE} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        set pins {}
        break
      }
      lappend pins [$iterm getNet]
    }
    if {[regexp {^ICG} $master] && [llength $pins] == 3} {
      lassign $pins clock enable scan_enable
      set source [list gate $master [clock_net_source $clock] [[net_behind_buffers $enable] getName] \
        [[net_behind_buffers $scan_enable] getName]]
    } else {
      set source [list cell [$inst getName] [[$driver getMTerm] getName]]
    }
  }
  set clock_source_of($key) $source
  return $source
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a gate whose own registers end over the aim, with no equivalent net beside them, takes this size
set rescue_gate_size ICGx4

# Moves each register clock pin whose slew is over aim_ps to the equivalent net with a register or buffer pin
# nearest to it, if that lies within reach_um, or else makes the clock gate that drives it stronger; writes what it
# did to report and returns the nets that changed.
proc move_slow_clock_sinks {aim_ps reach_um report} {
  global macro_masters clock_source_of rescue_gate_size
  array unset clock_source_of
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]

  set slow {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $aim_ps} {
      lappend slow [list [get_full_name $pin] $slew]
    }
  }

  set stream [open $report w]
  puts $stream [format "clock pins over %.1f ps of slew: %d" $aim_ps [llength $slow]]
  set changed {}
  if {[llength $slow]} {
    # every net that clocks a register, by what it carries
    set nets_of {}
    set seen {}
    foreach inst [$block getInsts] {
      if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      dict lappend nets_of [clock_net_source $net] $net
    }
    foreach entry [lsort -index 0 $slow] {
      lassign $entry name slew
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 $slash-1]]
      set pin [$inst findITerm [string range $name $slash+1 end]]
      set net [$pin getNet]
      lassign [inst_centre $inst] x y
      set best NULL
      set best_distance [expr {$reach + 1}]
      foreach candidate [dict get $nets_of [clock_net_source $net]] {
        if {$candidate eq $net} {
          continue
        }
        foreach iterm [$candidate getITerms] {
          lassign [inst_centre [$iterm getInst]] cx cy
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
          }
        }
      }
      if {$best eq "NULL"} {
        set gate NULL
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
          }
        }
        set stronger [expr {$gate eq "NULL" ? "" : [string map [list [lindex [split [[$gate getMaster] getName] _] 0] \
          $rescue_gate_size] [[$gate getMaster] getName]]}]
        if {$gate eq "NULL" || $stronger eq [[$gate getMaster] getName]} {
          puts $stream [format "%-64s %6.1f ps on %s: no equivalent net within %.1f um" $name $slew [$net getName] \
            $reach_um]
          continue
        }
        replace_cell [get_cells [$gate getName]] $stronger
        lappend changed $net
        puts $stream [format "%-64s %6.1f ps on %s: no equivalent net within %.1f um, its gate %s made %s" $name $slew \
          [$net getName] $reach_um [$gate getName] $stronger]
        continue
      }
      $pin disconnect
      $pin connect $best
      lappend changed $net $best
      puts $stream [format "%-64s %6.1f ps on %s, moved to %s with a pin %.1f um away" $name $slew [$net getName] \
        [$best getName] [expr {double($best_distance) / $dbu}]]
    }
  }
  close $stream
  return [lsort -unique $changed]
}
