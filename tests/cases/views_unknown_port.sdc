# The receive datapath has no strobe port, so the read-back must warn that this matches nothing.
set_input_delay -clock core_clk -max 4.2 [get_ports dmt_fft_strobe]
