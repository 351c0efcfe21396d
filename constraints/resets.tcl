set reset_ports [get_ports {core_rst_n regs_rst_n tap_trst_n}]

# an arrival at the pin lets the bound below time each reset, and the bound replaces the clock's own check
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock regs_clk [get_ports regs_rst_n]
set_input_delay 0 -clock tck [get_ports tap_trst_n]

# the three resets are asynchronous. core_rst_n and regs_rst_n enter two-flop synchronizers and tap_trst_n clears
# the TAP flops, released while TMS is high, so only a wire length bound of one core cycle is kept
set_max_delay 680 -ignore_clock_latency -from $reset_ports

# no hold check on an asynchronous input, whose edge can fall anywhere in the cycle
set_false_path -hold -from $reset_ports
