Detailed route of the current RTL on the stock clock tree
=========================================================

The placement of run 08 (RTL of commit 10a14d2) was taken on through the clock tree, routing and the final stage with ``make final FLOW_WORK=build/flow_lead``, on the flow's stock tree. Detailed routing converged to no violation in both of its passes (the second after antenna repair)::

    detailedroute__route__drc_errors__iter:5: 1
    detailedroute__route__drc_errors__iter:6: 0
    detailedroute__route__drc_errors: 0

``6_final.odb`` was then timed with the flow's own ``6_final.spef`` and ``6_final.sdc`` (the flow's reading of the functional constraints), propagated clocks, one corner a session. These are estimates, not sign-off: the extraction is the flow's, not sign-off's, and the shift mode was not timed.

===================  ==========  ==========
Figure               slow        fast
===================  ==========  ==========
WNS (ns)             -0.32       0.00
TNS (ns)             -1.01       0.00
Worst setup (ns)     -0.32       +2.23
Worst hold (ns)      -0.12       -0.07
===================  ==========  ==========

The core_clk tree puts the registers between 2.93 and 4.05 ns at the slow corner (1.12 ns of skew against 0.6). The latest registers are run_control's on the ungated branch, and the root gate's enable register is 3.56 ns of setup skew away from the gate. This is the stock tree, which knows nothing of the 2.7 ns target, the gate upstream of the window or the delayed ungated branch. The designed tree is the next work, and the hold misses are expected to move with it.

Not run: sign-off's own extraction and timing, DRC and LVS decks, the GDS, the shift mode, IR drop.
