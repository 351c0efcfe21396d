set core_edge [at_mean_arrival core_clk]

# device dma, north edge
set_port_budget $core_edge [expr {round(0.45 * $core_period)}] dev_*

# memory fabric, west edge
set_port_budget $core_edge [expr {round(0.50 * $core_period)}] mem_*

# rdma transport, south edge
set_port_budget $core_edge [expr {round(0.40 * $core_period)}] {mir_* rack_*}

# regs_phase comes from a register of the chip's clock divider beside the east-edge clock pins and meets one
# register of wme_clk_div next to its pin, so it gets the 40% share of the other east-edge ports
set_port_budget $core_edge [expr {round(0.40 * $core_period)}] regs_phase
