# test access port, timed to tck
set tck_edge [at_mean_arrival tck]
set_port_budget $tck_edge [expr {round(0.40 * $tck_period)}] {tap_tms tap_tdi tap_tdo tap_tdo_en}

# scan, timed to core_clk, which is the shift clock in shift mode
set_port_budget [at_mean_arrival core_clk] [expr {round(0.40 * $core_period)}] scan_*
