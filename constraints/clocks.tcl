# periods by mode
if {$mode in {shift tap}} {
  set core_period 10000
} else {
  set core_period 680
}
set tck_period 20000

# The tester's shift clock rises 80% into its 10 ns vector and falls at the vector's end, so that the scan inputs,
# which change at the start of the vector, stay inside the scan ports' budget of 40% after the edge.
if {$mode eq "shift"} {
  set core_waveform [list 0 [expr {round(0.2 * $core_period)}]]
} else {
  set core_waveform [list 0 [expr {$core_period / 2}]]
}
create_clock -name core_clk -period $core_period -waveform $core_waveform [get_ports core_clk]

# regs_clk is defined on the output of the divider's clock gate, never on its enable register. The gate passes
# one high phase of core_clk in every two cycles, so its edges are core_clk edges 1, 2 and 5. In shift scan_en
# holds the gate open, and regs_clk passes every core_clk edge.
set regs_gate_pin u_clk_div.u_gate.u_icg/GCLK
if {$mode eq "shift"} {
  set regs_edges {1 2 3}
} else {
  set regs_edges {1 2 5}
}
create_generated_clock -name regs_clk -source [get_ports core_clk] -edges $regs_edges [get_pins $regs_gate_pin]
set regs_period [expr {$core_period * ([lindex $regs_edges 2] - 1) / 2}]

# In the test modes the tester drives tck the same way, high for the last 20% of its vector.
if {$mode eq "func"} {
  set tck_waveform [list 0 [expr {$tck_period / 2}]]
} else {
  set tck_waveform [list 0 [expr {round(0.2 * $tck_period)}]]
}
create_clock -name tck -period $tck_period -waveform $tck_waveform [get_ports tck]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
