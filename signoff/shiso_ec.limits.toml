kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["afe_clk"]
modes = ["func"]
period_ns = 28.306
uncertainty_ns = [0.05, 0.849]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
# North edge, line-timed AFE: afe_clk is sourced by the AFE, so its budget counts from the clock pin
[[timing.port]]
name = ["afe_rx_*", "afe_tx_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
against = "pin"

# North edge, transmit constellations on core_clk
[[timing.port]]
name = ["tx_tone_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# South edge, receive DMT datapath
[[timing.port]]
name = ["dmt_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# West edge, APB
[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Every other port: scan, and functional ports in shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_sample_cycles"
max = 27

[[goal]]
figure = "bench_update_cycles"
max = 29565

[[goal]]
figure = "bench_max_tone_latency"
max = 8

[[goal]]
figure = "bench_max_sample_latency"
max = 400

# STOP AND RESTART
[[goal]]
figure = "bench_core_restarts"
min = 20

[[goal]]
figure = "bench_afe_restarts"
min = 20

# OUTLINE
# Frozen with the RTL: 52% starting utilization at 5:1 gave a 3,837.2 x 786.2 um die, and the
# neighbours' pin orders are laid out along it.
[[goal]]
figure = "die_area_um2"
min = 2990000
max = 3050000
