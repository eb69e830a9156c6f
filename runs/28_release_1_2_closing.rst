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
Sign-off's slack, clocks and electrical (``--only``) passed on it, 42, 16 and 19 items, and ``make clock-report`` put every core_clk sink within 2.514 to 2.961 ns (mean 2.742 ns). Its recording run without DRC (``signoff run signoff/shiso_ec.toml --record --only`` every check but ``drc``, in a worktree at 76f180a whose build folder held the run, 00:09 to 01:05 UTC) passed 28 checks and wrote release 1.2's rows of ``runs/signoff.csv`` (e04266f). ``make signoff`` ran on it in a clean clone of 824f6e9 from 00:06 to 03:07 UTC, every flow stage and the ECO rounds up to date by their content stamps: sign-off's recording run ended **SIGNOFF PASS, 29 passed**, with DRC 3 of 3 on all 862 rules in 10,669 s, and wrote a ``runs/signoff.csv`` equal to the one committed in e04266f; the own checks beside it passed 22 of 22, views and their read-back included; the current-density check after it passed (worst 0.142 of the DC limit, VDD Metal1). Release 1.2 is e04266f.

Margins
-------

Sign-off's slack at each mode and corner (ns), and the own checks' clock figures, for the reference, the layout before the closing runs and release 1.2's layout. The reference's and the mend layout's figures are from runs/26 and runs/27.

================================  ==========================  ==========================  ==========================
Check                             Reference (2257dcd)         Mend layout (d83e345)       Run 26_attempt_1_7
================================  ==========================  ==========================  ==========================
func setup, slow / typ / fast     +0.0248 / +1.884 / +2.646   -0.0654 / +1.680 / +2.507   +0.0692 / +1.869 / +2.619
func hold, slow / typ / fast      +0.124 / +0.079 / +0.041    +0.035 / +0.013 / -0.0178   +0.1094 / +0.0758 / +0.0485
shift setup, slow                 +12.222                     +11.101                     +11.302
shift hold, slow / typ / fast     +0.070 / +0.099 / +0.051    +0.120 / +0.073 / -0.0049   +0.1196 / +0.0757 / +0.0507
recovery / removal (least)        +1.847 / +0.251             +2.329 / +0.175             +2.435 / +0.181
core_clk insertion (slow)         not taken                   2.442 to 2.960, mean 2.684  2.514 to 2.961, mean 2.742
core_clk skew, slow / fast        not taken                   0.518 / 0.226               0.448 / 0.203
afe_clk, apb_clk skew (slow)      not taken                   0.238, 0.176                0.244, 0.162
gated phase, worst (slow)         not taken                   high 4.101, low 4.085       high 4.107, low 4.085
sign-off's clocks                 15 of 16 (shift port skew)  16 of 16                    16 of 16
================================  ==========================  ==========================  ==========================

At the fast corner ``make clock-report`` read the afe_clk and apb_clk skews of run 26_attempt_1_7 at 0.092 and 0.067 ns.

Setup endpoints within 0.1 ns of the worst (``make near-critical`` on the ``--only`` run): eight at func slow, all in the update engine, from +0.0692 to +0.1655 ns. Five are the ``GATE`` pins of the datapath clock gates 111, 120, 121, 122 and 126, enabled from ``phase[2]`` (+0.0692 to +0.0835 ns); three are tail_coef reads, ``A_DOUT[13]``, ``[14]`` and ``[10]`` to ``tail_rdata_q`` (+0.0838, +0.1480, +0.1655 ns). At func typical three and at func fast four endpoints lie within 0.1 ns of +1.869 and +2.619 ns; shift's worst, +11.302 ns at the slow corner, is ``afe_tx_first`` to the transmit FIFO, with one more endpoint within 0.1 ns.

Power
-----

Sign-off's power at the typical corner on the locked workload (``28_release_1_2_breakdown_table.rst``, generated by ``make power-breakdown`` on the recording run).

==========================  ===========  ===========  ==================
Figure                      Release 1.1  Reference    Run 26_attempt_1_7
==========================  ===========  ===========  ==================
power_mw                    48.760       51.041       41.780
change from the reference                             -18.1%
clock network mW            27.098       28.918       21.010
sequential mW               17.723       18.190       18.112
combinational mW            2.417        2.412        2.464
macro mW                    1.522        1.521        0.193
internal / switching mW     36.75/11.99  38.67/12.36  30.52/11.25
leakage mW                  0.021        0.021        0.019
workload_energy_nj          291,296      304,923      249,597
ir_drop_pct                 0.092        0.1306       0.1003 (offset 50)
==========================  ===========  ===========  ==================

By unit, summed from each run's instance table: cells named after their unit, the spares by their names, and the tree's top-level buffers from the breakdown's clock dump (a one-off sum, not committed; on the reference it gives the units of runs/26 exactly, and 27.584 and 2.593 mW for the tree and the other top-level cells against runs/26's 27.714 and 2.464, since the dump of the reference's build folder was taken again later).

=========================  =========  ==================  =======
Unit                       Reference  Run 26_attempt_1_7  Change
=========================  =========  ==================  =======
clock tree (top level)     27.584     19.825              -7.759
u_update_engine            5.735      4.819               -0.916
u_tail_fir.g_lane[0..3]    5.585      5.543               -0.042
u_synthesizer              4.604      4.175               -0.430
other top level cells      2.593      2.562               -0.031
u_tail_fir                 1.910      1.842               -0.068
u_apb_bank                 1.476      1.469               -0.007
u_afe_bridge               0.828      0.826               -0.003
spare cells                0.484      0.482               -0.002
u_gap_cause                0.122      0.123               +0.000
u_run_control              0.119      0.116               -0.003
total                      51.041     41.780              -9.261
=========================  =========  ==================  =======

Hold delay cells: 1,824 cells, 29,785 um2 and 0.052 mW on this layout, against 1,565, 25,556 um2 and 0.037 mW on the reference.

Supply feed
-----------

The four offsets were run on run 26_attempt_1_4's layout with the feed written for each (``scripts/supply_feed.py`` feed and config, then ``signoff run ... --only power,ir`` with the flow folder of that run, four side by side from 20:38 to 21:01 UTC): 0.0967, 0.0981, 0.1003 and 0.0952% at 0, 25, 50 and 75 um. Offset 50 stayed the worst, so the committed feed did not change. On run 26_attempt_1_7 the same feeds gave 0.0967, 0.0981 and 0.0952% at 0, 25 and 75 um (``signoff run`` of each with that run's flow folder, 02:03 to 02:22 UTC) and the recording run 0.1003% at 50 um, so offset 50 is the worst on release 1.2's layout too. Run 26_attempt_1_6 read 0.1003% at offset 50.

Release run
-----------

``signoff run signoff/shiso_ec.toml --release`` ran in a clean clone of e04266f (release 1.2's rows of ``runs/signoff.csv`` committed) whose build folder was a copy of run 26_attempt_1_7's ``build/flow`` with its stamps. A first start at 01:06 UTC was ended by the kernel's out-of-memory killer at 01:13, beside ``make signoff``'s DRC and CI. The second, 01:37 to 01:55, ended **SIGNOFF PASS, 30 passed**, with ``record`` 21 of 21 and ``goals`` 11 of 11. Its DRC ran the kit's main rules only, as for any release of over 10,000 cells (3 of 3, 1,011 s; the SRAMs black boxes, density not checked). ``make signoff``'s DRC runs all rules.
