# CLOCKS
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name afe_clk -period 28.306 [get_ports afe_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]

set_clock_uncertainty -setup 0.250 [get_clocks core_clk]
set_clock_uncertainty -setup 0.849 [get_clocks afe_clk]
set_clock_uncertainty -setup 0.600 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: the clock muxes pass the functional clocks, the reset synchronizers are in use and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flip-flops take their functional data. The layout flow leaves scan_en free instead,
# so that its tree is buffered and the shift paths get hold repair.
if {![info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set afe_outside [at_mean_arrival afe_clk]

# NORTH EDGE, AFE
# The AFE sources afe_clk and launches its samples with it, so these budgets count from the clock pin.
set afe_inputs [get_ports {afe_rx_data[*] afe_rx_valid afe_tx_data[*] afe_tx_first afe_tx_symbol[*] afe_tx_valid}]
set afe_outputs [get_ports {afe_rx_ready afe_tx_ready}]
set_input_delay -clock afe_clk -max 11.0 $afe_inputs
set_input_delay -clock afe_clk -min 0.0 $afe_inputs
set_output_delay -clock afe_clk -max 11.0 $afe_outputs
set_output_delay -clock afe_clk -min 0.0 $afe_outputs

# NORTH EDGE, TRANSMIT CONSTELLATIONS
set tone_inputs [get_ports {tx_tone_data[*] tx_tone_index[*] tx_tone_symbol[*] tx_tone_last tx_tone_valid}]
set_input_delay {*}$core_outside -max 3.3 $tone_inputs
set_input_delay {*}$core_outside -min 0.0 $tone_inputs
set_output_delay {*}$core_outside -max 3.3 [get_ports tx_tone_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports tx_tone_ready]

# SOUTH EDGE, RECEIVE DMT DATAPATH
set dmt_inputs [get_ports {dmt_sample_ready dmt_fft_data[*] dmt_fft_index[*] dmt_fft_symbol[*] dmt_fft_last dmt_fft_valid dmt_tone_ready}]
set dmt_outputs [get_ports {dmt_sample_data[*] dmt_sample_first dmt_sample_symbol[*] dmt_sample_gap dmt_sample_valid dmt_fft_ready dmt_tone_data[*] dmt_tone_index[*] dmt_tone_symbol[*] dmt_tone_last dmt_tone_gap dmt_tone_valid}]
set_input_delay {*}$core_outside -max 4.2 $dmt_inputs
set_input_delay {*}$core_outside -min 0.0 $dmt_inputs
set_output_delay {*}$core_outside -max 4.2 $dmt_outputs
set_output_delay {*}$core_outside -min 0.0 $dmt_outputs

# WEST EDGE, APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# WEST EDGE, SCAN
# Chains 0 to 13 are in the core domain, 14 in the AFE domain and 15 in the APB domain.
set_input_delay {*}$core_outside -max 3.334 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_output_delay {*}$core_outside -max 3.334 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$afe_outside -max 11.323 [get_ports {scan_in[14]}]
set_input_delay {*}$afe_outside -min 0.0 [get_ports {scan_in[14]}]
set_output_delay {*}$afe_outside -max 11.323 [get_ports {scan_out[14]}]
set_output_delay {*}$afe_outside -min 0.0 [get_ports {scan_out[14]}]
set_input_delay {*}$apb_outside -max 8.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 8.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[15]}]

if {[info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
  # scan_en changes only between shift and capture, several core periods apart, so its tree across the
  # strip is bounded to four core periods into every domain.
  set_max_delay -ignore_clock_latency 33.332 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# RESETS
# Each reset port is asserted asynchronously and reaches only the first stages of its synchronizer, so its
# wire is bounded to one period of its own clock and has no hold check. The core and AFE reset ports also
# reach the first stage of a bit_sync on apb_clk that records their asserted level in GAP_CAUSE. The same
# bound serves it, since a reset is held for at least two apb_clk periods.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# AFE reset, asynchronous like the core reset.
set_max_delay -ignore_clock_latency 28.306 -from [get_ports afe_rst_n]
set_false_path -hold -from [get_ports afe_rst_n]
# APB reset, asynchronous like the core reset.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# CROSSINGS
# The AFE FIFO pointers are Gray coded and enter two-stage synchronizers, so each crossing is bounded to the
# faster clock's period to keep the bits of a pointer within one sample of each other, and hold is not checked.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks afe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks afe_clk] -to [get_clocks core_clk]
# Read pointer, flush handshake and reset state back to the AFE side, bounded as above.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks core_clk] -to [get_clocks afe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks afe_clk]
# The configuration registers and the indirect access words are held static while their synchronized
# request crosses, so they only need to settle within one core period. GAP_CAUSE's acknowledge levels are
# bounded the same way, since each enters a bit_sync and is held until its request falls.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Status bits, read data and the access acknowledge back to the APB bank, bounded as above. GAP_CAUSE's
# request levels from the core side are bounded the same way, since each enters a bit_sync and is held
# until it is acknowledged.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
