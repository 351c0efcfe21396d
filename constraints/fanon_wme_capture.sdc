set mode capture
set constraints [file dirname [info script]]

source $constraints/clocks.tcl
source $constraints/modes.tcl
source $constraints/boundary.tcl
source $constraints/ports_core.tcl
source $constraints/ports_regs.tcl
source $constraints/ports_test.tcl
source $constraints/resets.tcl
source $constraints/crossings.tcl
source $constraints/derates.tcl
