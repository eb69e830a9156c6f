Clock trim in two passes, and repeaters on the test_mode net
============================================================

The flow of 07d4e52 (runs/20) put a buf_4 on the core_clk pin, which sign-off's ``port_buffers`` wants, and trimmed the tree back in a session of its own. Its routed tree missed in two places, and its ECO left one class of slew misses that no round could mend. This run fixes both at their cause and takes the layout through ``make signoff``.

Trim: a second pass on the routed first pass
--------------------------------------------

The first pass reads early. Each tree delay buffer that it takes out leaves its loads on the wire above it, and that wire has no parasitics for them until it is routed; each branch delay it puts in has an unrouted output net. On the layout of 07d4e52 the first pass read 2.362 to 2.906 ns and a 2.677 ns mean before routing, and 2.523 to 3.012 ns, mean 2.744 ns once routed and extracted: the latest registers 0.012 ns over the 3.0 ns limit.

5c4c8b5 runs the trim twice, each pass in a session of its own (``flow/clock_trim.tcl`` writes the routed layout, pass 1 writes ``trim_1.odb``, pass 2 the stage's ``5_2_route.odb``). The second pass measures the routed first pass as sign-off extracts it and corrects it with the same rules; it finds the first pass's pad and cells in place and numbers its own on from them. A trial of pass 2 on the routed layout of 07d4e52 (``/var/cache/shiso_ec/trim2test``, eight threads) and then the route stage of 5c4c8b5 in the main build folder (eight threads, the first pass repeating 07d4e52's exactly) read the same::

    clock_trim: pass 2, core_clk mean 2.744 ns on the routed layout, target 2.700 ns
    clock_trim: delaybuf_114_core_clk taken out (3561 registers), mean 2.695 ns
    clock_trim: delaybuf_111_core_clk taken out (1457 registers), mean 2.677 ns
    clock_trim: 8 branch delay cells, mean 2.679 ns
    clock_trim: pass 2, core_clk 2.487 to 2.893 ns, mean 2.679 ns, before routing the trim
    clock_trim: pass 2, routed core_clk 2.523 to 2.934 ns, mean 2.705 ns

The second pass's routing moved the mean by 0.026 ns against 0.067 ns for the first, since it made two removals in place of eight.

ECO: a buffer and repeaters after the test_mode pin
---------------------------------------------------

``test_mode`` runs from its west pin (x 0) to the clock muxes at the middle of the south edge (x 1,925 um) and the AFE mux at the east (x 3,435 um), with 64 antenna diodes on the way: 0.82 pF of wire at the slow corner. The SDC drives every input with a buf_4, and on the ECO's shift-round layout of 07d4e52 its far pins read a 2.80 ns slew against the 2.51 ns limit (in the closing run of runs/20 the same net read 2.29 ns, a different route). The ECO's electrical mending left a port-driven net alone, so 18 misses stood.

d514f49 mends a port-driven miss with a buf_16 beside the port, once per net, and cuts the loads into stretches of 1,000 um along the strip, each stretch past the first driven by a buf_8 at its near end, farthest first. A buf_16 alone was tried first on the same layout: 2.57 ns, since the wire and not the driver sets the slew. With the repeaters, a trial of the touch-up round on that layout (``/var/cache/shiso_ec/ecotest``, six threads), extracted as sign-off extracts it, read 0.125 ns at the AFE mux's select::

    eco: slew miss at u_run_control.u_afe_mux.u_cell/S: buf_16 after port test_mode
    eco: eco_port_repeater34451 at x 3000 um drives 18 pins
    eco: eco_port_repeater34452 at x 2000 um drives 1 pins
    eco: eco_port_repeater34453 at x 1000 um drives 19 pins

