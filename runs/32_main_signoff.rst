Sign-off of main's RTL: layout run 32
=====================================

Run 32 is the layout of 3f2598c's RTL, the RTL of main since that commit, built for ``make signoff`` from an empty build folder, because this machine had none of the earlier runs' build folders. Its flow inputs are run 31's (runs/31_band_stall.rst), and it runs at the same thread count, so its stages should repeat run 31's.

Run
---

``make signoff FLOW_THREADS=12`` started at 06:25 UTC on 31 December in a clean clone of f10e841 whose build folder was empty. It builds the flow to GDS, the ECO rounds, and then sign-off's recording run with the own checks beside it and the current-density check after it.

- Global route repeated run 31's: no overflow, and after its repair setup -0.031 ns at ``u_synthesizer.rr_low[23]`` and hold +0.080 ns with 136 hold buffers, in the flow's view (estimate, ``5_1_grt.log``).
- Detailed route with the clock trim took 1 h 28 min and ended with 0 violations. The trim read the routed core_clk mean at 2.381 ns, put in 28 branch delay cells, and after pass 2 read the routed core_clk at 2.505 to 2.940 ns with a 2.703 ns mean, as in run 31.

CI beside it
------------

``.ci/run`` on a clean clone of 5c11305 with an empty HOME, pinned to three cores (``taskset -c 12-14``) beside the detailed route: 9 of 9 in 3,558 s (59.3 minutes). Its function run: bench 18 of 18 (18,733 update cycles, 24 core and 22 AFE restarts, latencies 49 and 8, 26.996 cycles a sample; the runs took 83 s, over sign-off's 40 s aim), coverage 3 of 3 (99.68% of lines, 1,540 of 1,545, and 99.26% of branches, 675 of 680), mutants 27 of 30 and 19 of 20 in control logic, the survivors 22, 28, 29 and 94, mutant 15 set aside by rule.

ECO rounds
----------

``make eco`` ran from 08:22 to 10:44 UTC (2 h 22 min), each round as in run 31: 190 hold buffers in the func round, which read setup -0.42 and hold -0.05 ns at its start. The rounds' own views (estimates) at their ends:

============  ===================  ===================================
Round         Worst setup, hold    Router and antenna
============  ===================  ===================================
touch-up      +0.07, +0.01 ns      0 violations
antenna                            0 violations, 0 net and 0 pin antenna violations
electrical    +0.06, +0.01 ns      0 violations
mend          +0.06, +0.05 ns      0 violations
shift mend    shift hold +0.05 ns  0 violations
clock         +0.06, +0.05 ns      0 violations
antenna last                       0 net and 0 pin antenna violations
============  ===================  ===================================

``make layout-picture`` drew ``doc/layout_1_3.png`` and ``doc/clock_tree.png`` from the ECO's final database at 10:48 UTC.

Sign-off of run 32
------------------

``make signoff`` went on from the ECO's end at 10:44 UTC to sign-off's recording run and the own checks beside it. By 11:50 UTC every check of the recording run that had ended passed but one:

- Passed: lock 3 of 3, design 14 of 14, size 2 of 2, structure 7 of 7, placement 3 of 3, antenna 1 of 1, grid 7 of 7, crossings 10 of 10, equiv 6 of 6, parasitics 3 of 3, electrical 19 of 19, slack 42 of 42, corners 12 of 12, exceptions 3 of 3, constrained 19 of 19, sdc 23 of 23, lvs 13 of 13, routing 6 of 6, bench 18 of 18, coverage 3 of 3, power 6 of 6, macros 19 of 19, ir 2 of 2, gatesim 24 of 24, rtl 7 of 7.
- Failed: clocks, 15 of 16::

    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.4316 ns (at most 1.2), u_afe_bridge.afe_toggle$_DFF_PN0_/CLK at 2.798, mean 4.229; 4 of 5019 port registers over

- The own checks beside it passed 21 of 22. ``make clock-report`` missed on the same registers::

    shift  slow  scan_clk  afe       354   2.941   3.807   3.841   0.900
    MISS scan_clk afe registers span 2.941 to 3.841 ns, outside 4.444 +/- 1.2 ns

  The other own checks passed: core_clk 2.481 to 2.932 ns with a 2.688 ns mean at the slow corner (skew 0.451 ns slow, 0.227 fast), gated phase worst high 4.093 and low 4.075 ns slow over 10,769 pins, recovery and removal met at 4,486 reset endpoints in both modes at both corners (least removal +0.180 ns, shift fast), floorplan utilization 52.36% and final 60.09%, no TopMetal2 shape, both pin orders as committed, broadcast slack +0.438 ns, 10,723 scan flip-flops on the 16 chains and every chain shifted through, and the views built and read back within 0.5 ps.

Cause
~~~~~

The four early registers (``u_afe_bridge.afe_toggle``, ``u_afe_bridge.afe_alive`` and the two stages of ``u_run_control.u_afe_reset_sync``) hang on ``clonenet_1_afe_clock``, the output of ``clone_1_u_run_control.u_afe_mux.u_cell``. The tree builder made that copy of the AFE clock mux in the clock tree stage, for these four sinks. ``flow/post_cts.tcl`` then padded the AFE scan_clk leg with one ``sg13g2_dlygate4sd3_1`` ahead of the original mux's A1 only, and the clone kept the unpadded net (``net32948`` in the final netlist), so in shift its registers came 0.87 ns before the other 350 AFE registers. In func both muxes take afe_clk, and the AFE domain spans 1.510 to 1.650 ns. Run 30's layout had no such clone, and its shift arrivals passed.

Mend
~~~~

The ECO's clock round moves the A1 pin of every tree-builder copy of a domain clock mux to the net on the original mux's A1 (85d05dc, ``::eco_scan_legs`` in ``flow/eco.tcl``). On run 32 it moves one pin, and the round routes the two nets again.

The mend was tried on a copy of run 32's build folder (a clean clone of 85d05dc), by running the clock round, the last antenna round, the report and the final extraction with the commands of ``make eco`` (11:35 to 12:27 UTC), and then sign-off's layout and timing checks (``signoff run ... --only`` lock to exceptions, without the function checks, lvs and drc) and ``make clock-report`` and ``make reset-timing`` on it. It failed: the copy's A1 lay far from the original mux, so the padded net reached it through a long wire from the delay cell::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst scan_leg_afe_0/X 434.4 fF (at most 300)
    fail slew/shift/slow_1p08V_125C: 3 pins over; worst clone_1_u_run_control.u_afe_mux.u_cell/A1 2.808 ns (at most 2.507)
    fail hold/shift/slow_1p08V_125C: -1.3859 ns (at least 0), scan_in[14] to u_afe_bridge.afe_alive$_DFF_PN0_/SCD
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.5829 ns (at most 1.2), ... 341 of 5019 port registers over

and the clock report put the whole AFE domain at 6.055 to 6.197 ns in shift. electrical 11 of 19, slack 39 of 42 and clocks 15 of 16; the other 15 checks of that run passed. f533fba (with the fix of ODB-0373 after it) gives each copy its own delay cells instead, as many as the original's leg has, placed beside the copy and fed from the unpadded net.

Second mend on the copy
~~~~~~~~~~~~~~~~~~~~~~~

With f533fba and 7ffec5e the clock round put one ``sg13g2_dlygate4sd3_1`` (``scan_leg_afe_clone_0``) beside the copy, fed from ``net32948``, and rerouted 2 nets. The rounds after it ran as before, by hand with ``make eco``'s commands, on the same copy (12:53 to 13:15 UTC; the last antenna round found 0 violations). Sign-off's ``--only`` run of lock, design, size, structure, crossings, equiv, placement, antenna, routing, grid, parasitics, corners, slack, clocks, electrical, sdc, constrained and exceptions then passed every check that it ran. ``make clock-report``, ``make reset-timing`` and ``make gated-phase`` on it passed.

====================================  =====================  =====================
Figure                                Run 32                 Run 32, mended copy
====================================  =====================  =====================
sign-off's port skew, shift slow      1.4316 ns (fail)       0.811 ns
AFE scan_clk arrival, shift slow      2.941 to 3.841 ns      3.595 to 3.912 ns
AFE scan_clk arrival, shift fast      1.161 to 1.527 ns      1.446 to 1.575 ns
func setup, slow / typ / fast         +0.0633 / +1.788 /     +0.0632 / +1.788 /
                                      +2.544 ns              +2.545 ns
func hold, slow / typ / fast          +0.0999 / +0.0774 /    +0.1000 / +0.0774 /
                                      +0.0502 ns             +0.0502 ns
shift setup slow                      +13.683 ns             +13.745 ns
shift hold, slow / typ / fast         +0.2087 / +0.1211 /    +0.2087 / +0.1211 /
                                      +0.0502 ns             +0.0502 ns
least removal (shift fast)            +0.180 ns              +0.181 ns
clocks, slack, electrical             15, 42, 19 of 16,      16, 42, 19 of 16,
                                      42, 19                 42, 19
====================================  =====================  =====================

Run 32's column comes from its ``make signoff`` and from ``signoff run ... --only slack,electrical -v`` on its build folder. The copy's layout is not signed off: ``make signoff`` of main runs every ECO round again, since ``flow/eco.tcl`` is one of their inputs, and it has not been run. Its lvs, drc, power, ir, gatesim, rtl, bench, coverage and mutants were not run on the copy.

DRC of run 32
~~~~~~~~~~~~~

At 13:41 UTC, 2 h 57 min into ``make signoff``'s DRC, seven deck parts had ended with no item in their reports (front, back, wells, extra1, extra2, extra3 and extra5), and extra0 and extra4 were still running. The run had no DRC verdict when this record was written, and the mended layout differs from run 32 in one delay cell and three nets.
