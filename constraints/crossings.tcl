set tck_clock [get_clocks tck]
set core_clocks [get_clocks {core_clk regs_clk}]

# tck is asynchronous to core_clk and regs_clk. bist_req and bist_ack pass two-flop synchronizers, and the bist
# status is held while the synchronized ack qualifies it, so these paths only need to arrive within one core cycle.
# bist_req and test_mode are launched at the falling edge of tck in Update-DR, and the limit counts from that edge.
set_max_delay 680 -ignore_clock_latency -from $tck_clock -to $core_clocks
set_max_delay 680 -ignore_clock_latency -from $core_clocks -to $tck_clock

# no hold check between asynchronous clocks, since every such path ends in a synchronizer or in held data
set_false_path -hold -from $tck_clock -to $core_clocks
set_false_path -hold -from $core_clocks -to $tck_clock
