Clock tree: first pass through the stage
========================================

With LANES = 4 the placed design held 71,649 cells (1.161 mm², core 3,827 x 764 um at 52.0% from the
tie-aware outline). At the slow corner with ideal clocks it read WNS -8.59 ns and TNS -6,143 ns on
core_clk, with the same RTL paths as before at the top::

    -8.592  depth  53  u_update_engine.phase[1]$_DFFE_PN0P_/Q -> u_update_engine.u_multiplier.product[3][28]$_DFF_P_/D
    -8.402  depth  23  dmt_fft_valid -> u_synthesizer.tap_wdata_q[46]$_DFFE_PP_/D

The clock tree stage was run to try the hooks: the tree is built with CTS_CLUSTER_SIZE 8 and
CTS_BUF_DISTANCE 100, then POST_CTS_TCL sets clock_tree_built, reads the SDC again so that port delays
count from the mean arrival, and repairs timing at both corners::

    [INFO RSZ-0094] Found 2443 endpoints with setup violations.
        0* | ... |   -8.614 |    -1435.3 |    -8714.7 |   2443 | u_synthesizer.tap_wdata_q\[46\]$_DFFE_PP_/D
    final | ... |   -3.126 |     -729.8 |    -3762.3 |   2303 | u_update_engine.u_multiplier.product\[0\]\[30\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 2134 hold buffers.

Most hold buffers went on the shift paths into SCD, which the flow now sees because scan_en is free in
its reading of the SDC. Read as sign-off reads it (scan_en held at 0, slow corner alone, placement
parasitics), the tree gave WNS -4.95 ns, and a mean core_clk arrival of 3.85 ns against the 2.7 ns
target. The root gate's enable register, clocked ahead of the gate, sits 3.7 ns of skew from the gate
itself. The stock tree is not the planned one, so these figures only show that the stage runs.

The floorplan check then found 14,530 supply pins of repair buffers without a net, because ORFS does
not apply the global connection rules after placement repair. POST_DETAIL_PLACE_TCL and POST_CTS_TCL
now run global_connect, and the check counts unconnected supply pins.

=========================  ========  ==========
Figure                     Placed    After tree
=========================  ========  ==========
WNS core_clk (ns)          -8.59     -3.13
TNS (ns)                   -6143     -3762
Worst hold (ns)            -0.62     0.00
Cells                      71,649    78,097
=========================  ========  ==========

Not run: routing, extraction, the fast corner on its own.
