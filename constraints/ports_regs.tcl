set regs_edge [at_mean_arrival regs_clk]

# axi4-lite, east edge
set_port_budget $regs_edge [expr {round(0.55 * $regs_period)}] csr_*
