include = ["signoff/shiso_ec.limits.toml", "signoff/supply_feed.toml"]
design = "design.json"

# The kit's extra DRC decks run flat on one thread each, and their longest part took about
# 175 of the 180 minutes allowed (10,479 s for all of DRC); a slower host of the same kind ran
# past 180 minutes (11,632 s). Doubling every time-out gives 360 minutes, about twice the
# measured time.
patience = 2

# The layout is the flow's (base) or the routed ECO's (eco); the synthesized netlist is always the flow's.
[vars]
variant = "eco"
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/shiso_ec/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/shiso_ec/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/shiso_ec/$variant/6_final.gds"

# SUPPLY FEED
# The feed points are the crossings of the chip's TopMetal2 straps with the TopMetal1 straps, at the
# worst offset (signoff/supply_feed.toml, make supply-feed). The block's share of the IR drop is held
# as a goal because the locked limits already set ir_drop_pct, and sign-off refuses a second value.
[[goal]]
figure = "ir_drop_pct"
max = 0.2

# POWER
# At least 10% below release 1.2's reference layout (2257dcd: the merged RTL, the spare cells and the
# feed on release 1.1's floorplan and flow), 51.041 mW and 304,923 nJ on the workload at the typical corner.
[[goal]]
figure = "power_mw"
max = 45.93

[[goal]]
figure = "workload_energy_nj"
max = 274430

# MODES
[[mode]]
name = "func"
sdc = ["constraints/shiso_ec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shiso_ec_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-aligned, so the two byte-address bits are ignored; the bank takes a transfer on PSEL alone and paces it with PREADY, so that a transfer whose setup cycle fell inside a reset is still answered (interface, APB)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis, and the RTL ties the scan outputs low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_afe_bridge.afe_clock_present", "u_afe_bridge.afe_state[3]", "u_afe_bridge.afe_toggle", "u_afe_bridge.flush_request", "u_afe_bridge.gap_active", "u_afe_bridge.overflow_flag", "u_afe_bridge.u_rx_fifo.read_binary[3]", "u_afe_bridge.u_rx_fifo.read_gray", "u_afe_bridge.u_rx_fifo.write_binary[3]", "u_afe_bridge.u_rx_fifo.write_gray", "u_afe_bridge.u_tx_fifo.read_binary[3]", "u_afe_bridge.u_tx_fifo.read_gray", "u_afe_bridge.u_tx_fifo.write_binary[3]", "u_afe_bridge.u_tx_fifo.write_gray", "u_apb_bank.request", "u_apb_bank.run_request", "u_apb_bank.u_core_port.busy", "u_apb_bank.u_core_port.done", "u_apb_bank.u_running_sync.synced", "u_run_control.running"]
reason = "Gray-coded FIFO pointers, request and acknowledge levels and status bits, each into a bit_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "afe_rst_n"]
to = ["u_gap_cause.*"]
reason = "the reset ports' asserted levels, recorded in GAP_CAUSE, each into a bit_sync of its own on apb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_gap_cause.request", "u_gap_cause.ack"]
reason = "GAP_CAUSE's four-phase request and acknowledge levels, each into a bit_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "afe_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_afe_bridge.afe_alive", "u_afe_bridge.core_alive", "u_afe_bridge.u_afe_alive_sync.synced", "u_run_control.u_core_reset_sync.second_stage"]
reason = "reset state as data: each side's alive level into a bit_sync of the other side, and the synchronized AFE alive level and the released core reset each into a bit_sync on apb_clk for STATUS.AFE_RESET and STATUS.CORE_RESET, inverted behind the second stage"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bank.tone_lo", "u_apb_bank.tone_hi", "u_apb_bank.tail_shift", "u_apb_bank.cfg_offset", "u_apb_bank.err_shift", "u_apb_bank.circ_shift", "u_apb_bank.cfg_control"]
reason = "configuration registers, written only while stopped and copied by the shadow gate after the run request is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bank.hold_write", "u_apb_bank.hold_wdata", "u_apb_bank.hold_kind", "u_apb_bank.hold_select", "u_apb_bank.hold_address", "u_apb_bank.u_core_port.answer"]
reason = "indirect access words, held while the request and its acknowledge cross through bit_sync"

[[crossing]]
scheme = "qualified"
from = ["u_afe_bridge.u_rx_fifo.words", "u_afe_bridge.u_tx_fifo.words"]
reason = "FIFO words, read only behind the synchronized Gray write pointer"
