# A clock gate whose registers lie far apart gets a copy for each group of them, placed amid the group: on the
# release 1.0 placement 235 gates had registers spread over more than 40 um (the widest 339 um, 16 registers of
# the tracker), and the tree builder hung two to four buffer levels below each. The copies take the gate's clock,
# enable and test enable, so every register keeps its function.
proc sink_groups {sinks limit} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $limit} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [sink_groups [lrange $sorted $half end] $limit]
}

proc split_clock_gates {limit keep} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates 0
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate getName] in $keep} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set groups [lsort -decreasing -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} \
      [sink_groups $sinks [expr {$limit * $dbu}]]]
    if {[llength $groups] < 2} {
      continue
    }
    incr gates
    set index 0
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
      if {$index == 0} {
        $gate setLocation $x $y
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        foreach iterm [$gate getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$iterm getIoType] eq "INPUT"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
          }
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
      }
      incr index
    }
  }
  puts "clock gates: $gates gates with registers over $limit um apart, $copies copies"
}
