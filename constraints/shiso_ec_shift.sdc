# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode: the clock muxes pass scan_clk to all three domains and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every clock gate is open and the scan flip-flops shift.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# SCAN
set_input_delay {*}$scan_outside -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# Under test each reset comes straight from its port to every register of its domain, so it is timed
# as a synchronous input of scan_clk. The core and AFE reset ports also feed the data input of a bit_sync
# for GAP_CAUSE, which the same input delay times.
set reset_inputs [get_ports {core_rst_n afe_rst_n apb_rst_n}]
set_input_delay {*}$scan_outside -max 16.0 $reset_inputs
set_input_delay {*}$scan_outside -min 0.0 $reset_inputs

# FUNCTIONAL PORTS
set functional_inputs [get_ports {afe_rx_data[*] afe_rx_valid afe_tx_data[*] afe_tx_first afe_tx_symbol[*] afe_tx_valid
    tx_tone_data[*] tx_tone_index[*] tx_tone_symbol[*] tx_tone_last tx_tone_valid
    dmt_sample_ready dmt_fft_data[*] dmt_fft_index[*] dmt_fft_symbol[*] dmt_fft_last dmt_fft_valid dmt_tone_ready
    apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*]}]
set functional_outputs [get_ports {afe_rx_ready afe_tx_ready tx_tone_ready
    dmt_sample_data[*] dmt_sample_first dmt_sample_symbol[*] dmt_sample_gap dmt_sample_valid dmt_fft_ready
    dmt_tone_data[*] dmt_tone_index[*] dmt_tone_symbol[*] dmt_tone_last dmt_tone_gap dmt_tone_valid
    apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$scan_outside -max 16.0 $functional_inputs
set_input_delay {*}$scan_outside -min 0.0 $functional_inputs
set_output_delay {*}$scan_outside -max 16.0 $functional_outputs
set_output_delay {*}$scan_outside -min 0.0 $functional_outputs
