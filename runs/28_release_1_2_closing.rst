Release 1.2 closing runs
========================

Attempt 1 (runs/26_power_attempt_1.rst) met the power goal. This record follows its layout from the tree-stage fanout split (6326225) to the layout that ``make signoff`` judged, one ECO change at a time. Each layout run is a row of ``runs.csv``. Every run from 26_attempt_1_5 on ran ``make eco`` on a copy of the build folder before it, whose stages up to ``final`` make found up to date by their content stamps, so only the ECO rounds ran again, at 14 threads. The rounds that no change touched repeated the earlier run: the func, guard, shift and touch-up logs of run 26_attempt_1_6 equal those of run 26_attempt_1_4, timing lines aside.

Runs
----

26_attempt_1_4 (6326225, ``make eco`` 17:03 to 19:40 UTC on 27 December). Sign-off's slack, electrical and clocks left two misses:

- capacitance 323.6 fF against 300 at ``u_apb_bank.u_core_port.answer[62]`` Q (slow). Its net ``core_answer[62]`` runs 1.1 mm from the APB bank's register to a buffer at the west edge. The electrical round read it at 0.239 pF on the antenna round's layout and had nothing to mend, and its own ``detailed_placement`` then moved two antenna diodes on that net, whose new route read 0.324 pF (both figures from the rounds' extractions, ``report_net``).
- shift hold -0.0103 ns fast and -0.0099 ns typical, ``scan_in[13]`` to ``u_update_engine.error_rounded[22]`` SCD.

26_attempt_1_5 (0cf6312, 20:01 to 21:05). The mend round mends the slew and capacitance misses of the electrical round's layout, and a new round, ``shift_mend``, repairs shift hold on the mend round's layout, with func's critical nets held by a guard taken again on that layout. Sign-off's electrical passed (the register became a ``sg13g2_sdfrbpq_2``), and the shift hold miss stood unchanged. ``repair_timing -hold`` had listed the endpoint at -0.010 ns and then reported it met with no cell changed on its path: a probe on the final database with the same SPEF showed ``scan_in[13]``'s own delay read 0.065 ns before the repair and 0.113 ns after it, since the repair re-estimates the wire of an input port it looks at.

26_attempt_1_6 (f2d71c9, 21:12 to 22:17). In the shift mend round, each hold endpoint that an input port reaches with less than the 0.05 ns margin, in the loaded parasitics at either corner, gets a ``sg13g2_dlygate4sd3_1`` in front of it before the repair (one cell here, at ``error_rounded[22]`` SCD; a probe read +0.222 ns fast and +0.556 ns slow with it, and shift setup +21.05 ns on that path). Sign-off's slack 42 of 42, electrical 19 of 19 and clocks 16 of 16 (``--only slack,clocks,electrical``).

``make signoff`` then ran in a clean clone of f4e172f (flow inputs those of f2d71c9) whose build folder held run 26_attempt_1_6, from 22:24 UTC. Its own checks gave 21 of 22: ``make clock-report`` found one core_clk sink over the 2.4 to 3.0 ns window, echo_tap's ``A_CLK`` at 3.0028 ns, and a mean of 2.743 ns (release 1.1: 2.682). The trim's second pass had read the tree at 2.928 ns at most and a 2.681 ns mean before routing its changes, and 3.000 and 2.745 ns after (route log); the ECO rounds added the last 3 ps. echo_tap's clock passes five of the tree builder's delay buffers in series after its leaf, and 53 more clock pins stood within 0.03 ns of 3.0 (25 registers of lane 3 and 28 of the synthesizer). Sign-off's recording run beside them passed every check it finished; at 00:21 UTC, with DRC's extra decks about two hours in, it was stopped to free memory for run 26_attempt_1_7's ``make signoff`` (three sign-off runs side by side had left none), so DRC has no verdict on this layout. A sign-off run without DRC on the same layout (``--record --only`` every other check, in the working tree) passed 28 checks, with 41.808 mW and IR 0.1003%; its ``runs/signoff.csv`` was not committed, since the layout changed.

26_attempt_1_7 (76f180a, from 22:41). The electrical round takes out, for the latest core_clk clock pin while it is later than 2.97 ns at the slow corner, the lowest of the tree builder's delay buffers above it whose input net has at most four loads (the trim's rule), where every clock pin below stays over 2.45 ns without its 0.1 ns. It took out ``delaybuf_79_core_clk`` (echo_tap ``A_CLK``, 3.0026 ns), ``delaybuf_25_core_clk`` (two leaf loads of lane 3, 2.9976 ns) and ``delaybuf_81_core_clk`` (``s5_gap``, 2.9840 ns). The mend round's hold repair, which follows on the electrical round's extraction, sees the earlier clocks.
