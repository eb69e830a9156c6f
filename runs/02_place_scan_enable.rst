Placement: unbuffered scan enable and long RTL paths
====================================================

The first placement of the full RTL (LANES = 6, 84,331 cells after placement, core 3,982 x 798 um) was
timed at the slow corner with ideal clocks and placement parasitics, after repair_design and before any
timing repair. It reached a worst setup slack of -51.7 ns on core_clk::

    Endpoint: u_synthesizer.u_tx_const.g_64x64.u_macro
         1    0.008   45.587    0.253    1.770 v _211799_/Y (sg13g2_nor2_1)
                     60.783    0.000    1.770 v u_synthesizer.u_tx_const.g_64x64.u_macro/A_MEN
                             -58.021  -49.938   library setup time

The 45 ns slew comes from scan_en, which the SRAM wrapper combines with each macro enable. The
functional SDC held scan_en at 0 by case analysis, so repair_design left its net of about 12,000 scan
enables without a buffer. The functional SDC now leaves scan_en free when the layout flow reads it
(FLOW_SCAN_ENABLE_FREE), with the 40% budget of core_clk, so that the flow buffers its tree and repairs
hold on the shift paths. Sign-off reads the SDC without that variable and keeps the case analysis.

Apart from the SRAM enables, the worst slack was -7.9 ns. Those paths are in the RTL and go back to its
authors, with start and end points and logic depth:

==========================================================  ==========  =====  =========
Path family                                                 Endpoints   Depth  Worst ns
==========================================================  ==========  =====  =========
dmt_fft_valid to synthesizer and update engine registers    about 600   15-22  -7.89
u_update_engine.phase to u_multiplier.product               117         51     -7.63
u_synthesizer.s3_slot to the tone products                  124         46-56  -7.29
fir_lane select_index to operand_coef and operand_sample    186         14-17  -6.39
u_update_engine.bcast_index to accumulator                  146         50     -5.58
u_tail_fir.step_capture to complete_mask and position       about 50    20-24  -4.75
dmt_tone_ready to u_synthesizer.queue                       329         18     -3.97
fir_lane operand_coef to product                            43          47     -2.64
==========================================================  ==========  =====  =========

The floorplan check passed on this database: utilization 53.6% at the floorplan, aspect 4.99, every
macro in its row and orientation, no cell in a keep-out, every port on its edge, 16 chains of 247 to 807
flip-flops. The utilization was high because the 6,362 tie cells that the floorplan stage gives to
flip-flops without a reset had been counted once, so the outline now counts a tie cell for each pin that
it holds.

Not run: clock tree, routing and the fast corner.
