# CLOCKS
# The block's APB and core clocks, as the module's ports see them.
create_clock -name apb_clk -period 20.0 [get_ports apb_clock]
create_clock -name core_clk -period 8.333 [get_ports core_gclock]
