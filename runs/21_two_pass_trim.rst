Clock trim in two passes, and repeaters on the test_mode net
============================================================

The flow of 07d4e52 (runs/20) put a buf_4 on the core_clk pin, which sign-off's ``port_buffers`` wants, and trimmed the tree back in a session of its own. Its routed tree missed in two places, and its ECO left one class of slew misses that no round could mend. This run fixes both at their cause and takes the layout through ``make signoff``.

Trim: a second pass on the routed first pass
--------------------------------------------

The first pass reads early. Each tree delay buffer that it takes out leaves its loads on the wire above it, and that wire has no parasitics for them until it is routed; each branch delay it puts in has an unrouted output net. On the layout of 07d4e52 the first pass read 2.362 to 2.906 ns and a 2.677 ns mean before routing, and 2.523 to 3.012 ns, mean 2.744 ns once routed and extracted: the latest registers 0.012 ns over the 3.0 ns limit.

5c4c8b5 runs the trim twice, each pass in a session of its own (``flow/clock_trim.tcl`` writes the routed layout, pass 1 writes ``trim_1.odb``, pass 2 the stage's ``5_2_route.odb``). The second pass measures the routed first pass as sign-off extracts it and corrects it with the same rules; it finds the first pass's pad and cells in place and numbers its own on from them. A trial of pass 2 on the routed layout of 07d4e52 (eight threads) and then the route stage of 5c4c8b5 in the main build folder (eight threads, the first pass repeating 07d4e52's exactly) read the same::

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

d514f49 mends a port-driven miss with a buf_16 beside the port, once per net, and cuts the loads into stretches of 1,000 um along the strip, each stretch past the first driven by a buf_8 at its near end, farthest first. A buf_16 alone was tried first on the same layout: 2.57 ns, since the wire and not the driver sets the slew. With the repeaters, a trial of the touch-up round on that layout (six threads), extracted as sign-off extracts it, read 0.125 ns at the AFE mux's select::

    eco: slew miss at u_run_control.u_afe_mux.u_cell/S: buf_16 after port test_mode
    eco: eco_port_repeater34451 at x 3000 um drives 18 pins
    eco: eco_port_repeater34452 at x 2000 um drives 1 pins
    eco: eco_port_repeater34453 at x 1000 um drives 19 pins

Closing run at 4a601af
----------------------

``make eco`` of d514f49 ran in the main build folder (fourteen threads) after the route and final stages above, and then ``make signoff`` ran in a clean clone of 4a601af (its build folder that one, so every flow and ECO stage was found up to date by its content stamps). The touch-up round put a buf_16 after the test_mode pin and three buf_8 repeaters, and mended 14 slew and capacitance pins; the last electrical round mended two more. Sign-off's run ended after 2 h 32 min::

    SIGNOFF OPEN shiso_ec (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

- DRC 3 of 3 (862 KLayout rules with the kit's extra decks, 9,151 s), LVS 13 of 13, routing 0 of 82,490 nets open, antenna, equivalence, RTL comparison (10,642 of 10,642 registers), gate-level simulation 22 of 22, crossings, structure, macros, grid, clocks 16 of 16.
- Setup func +0.139 ns slow, +1.678 ns typical, +2.524 ns fast; shift +14.444 ns slow. Hold func +0.038 ns slow, +0.034 ns typical, +0.029 ns fast; shift +0.106, +0.115 and +0.058 ns.
- Electrical open on two capacitance pins at the slow corner (func and shift): ``u_apb_bank.u_core_port.answer[48]`` 323.1 fF against 300, ``u_tx_const`` A_DOUT[63] 67.41 fF against 64. ``port_buffers`` passes, since core_clk drives one pad; slew passes (test_mode included) and fanout passes.
- Power 48.44 mW on the workload (typical); IR drop 0.084% on VDD (1.01 mV) and 0.083% on VSS (0.99 mV), an estimate.

The own checks passed, 22 of 22 (``build/signoff_own.log``): core_clk 2.497 to 2.907 ns, mean 2.681 ns, skew 0.410 ns slow and 0.181 ns fast; afe_clk skew 0.032 and 0.034 ns; in shift the core, AFE and APB means at 4.660, 4.995 and 4.991 ns around 4.678 ns (slow); gated phase worst high 4.116 and low 4.068 ns slow (4.153 and 4.130 ns fast); least recovery +1.612 ns (func, slow), least removal +0.214 ns (shift, fast); utilization 51.98% at the floorplan and 60.79% final; TopMetal2 none; broadcast slack +0.502 ns; both pin orders held; all 16 chains shifted. The own clock report's mean (2.681 ns over every core_clk register and SRAM pin of the ECO's layout) differs from the trim's 2.705 ns, which the trim measured on the route stage's layout over the registers alone.

The two capacitance pins have one cause each, read from the ECO's logs and from trial sessions on its layouts:

- answer[48] read 0.290 pF on the antenna round's layout, under its 0.300 pF limit, so the last electrical round, which mended only pins over their limits, left it; the round's own routing and diodes took it over.
- A_DOUT[63] read 0.0545 pF on the antenna round's layout and 0.0674 pF after the last electrical round, which had not touched its net. That round took the pin-end wires of 1,696 SRAM and port nets off and routed them again (the ECO's guard against DRT-1010, seen once on a layout whose patches an extraction had dropped), and A_DOUT[63]'s new route was longer.

A sign-off run with ``--release`` ran beside it in a second clean clone of 4a601af (six cores) and ended ``SIGNOFF FAIL`` on the same electrical items, with every other check passed and ``record`` passing against the previous record (21 of 21). In a release of over 10,000 cells sign-off leaves the kit's extra DRC decks out (590 rules, 2,161 s).

ECO: mend within 10% of a limit, and leave the pin-end wires in the last round
------------------------------------------------------------------------------

b2f1bc5 counts a pin as a miss when its slack is under 10% of its limit, in the touch-up and the last electrical round, and leaves the pin-end wires in place in the last electrical round, so that it routes only the nets that it changed. A trial of the new last round on the antenna round's layout of this run, with the last antenna round and sign-off's extraction after it, mended 12 pins (10 of them under their limits) and read worst capacitance 0.0574 pF against 0.064 pF and no slew or capacitance miss; the router ended with 0 violations and no DRT-1010.

Release run of 0325b3e
----------------------

``make eco`` of b2f1bc5 ran in a copy of the main build folder (the flow stages copied with their stamps, so only the ECO ran; fourteen threads, 57 minutes). Its touch-up round counted 67 pins under 10% of their limits (24 of them met) and mended 32, the other 35 lying on the test_mode net that its port buffer and repeaters drive; the last electrical round counted 4 and mended 4, and routed only the nets that it changed.

0325b3e is b2f1bc5 with the pending row taken out (branch ``rel1``, merged into main). In a clean clone of it (its build folder that copy) ``make eco`` found every stage up to date, and then ``signoff run signoff/shiso_ec.toml --release`` (eight cores) and ``make signoff-own`` ran side by side::

    SIGNOFF PASS shiso_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults

- Electrical 19 of 19: worst capacitance 57.58 fF against 64 (echo_tap A_DOUT[32], slow), worst slew 0.528 ns against 0.595 (echo_tap A_DIN[5], slow), fanout at most 8, port_buffers met.
- Setup func +0.149 ns slow, +1.684 ns typical, +2.528 ns fast; shift +14.438 ns slow. Hold func +0.046, +0.039 and +0.035 ns (slow, typical, fast); shift +0.104, +0.115 and +0.055 ns.
- DRC 3 of 3 (590 rules: in a release of over 10,000 cells sign-off leaves the kit's extra decks out; they passed on 4a601af's layout above), LVS 13 of 13, routing 0 of 82,503 nets open, RTL comparison 10,642 of 10,642 registers, gate-level simulation 22 of 22, mutants 27 of 30 and 19 of 20 (survivors 22, 28, 29 and control 93, with 14 and 105 set aside by sign-off's rule), coverage 99.66% and 99.545%, ``record`` 21 of 21 figures within 2% of runs/signoff.csv (the record of 4a601af).
- Power 48.44 mW; IR drop 0.084% on VDD and 0.083% on VSS, an estimate.

The own checks passed, 22 of 22 (``build/signoff_own.log``): core_clk 2.497 to 2.907 ns, mean 2.681 ns, skew 0.411 ns slow and 0.181 ns fast; afe_clk skew 0.032 and 0.034 ns; shift means 4.662 (core), 4.998 (AFE) and 4.989 ns (APB) around 4.681 ns; gated phase worst 4.068 ns (slow); least recovery +1.612 ns and least removal +0.216 ns; utilization 51.98% and 60.80%; no TopMetal2; broadcast slack +0.499 ns; pin orders held; 16 chains shifted; the hand-off views built and read back, their manifest naming 0325b3e.

The recording run of 0325b3e (``make signoff-run`` in the same clone, which runs the kit's extra DRC decks as well) was started beside the release run.
