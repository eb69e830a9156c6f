Sign-off of main's RTL: layout run 33
=====================================

Run 33 is the layout of 3f2598c's RTL with the ECO's mended clock round (f533fba, 7ffec5e), built by ``make signoff`` from an empty build folder, because this machine had none of the earlier runs' build folders. Its flow inputs up to the ECO are run 32's (runs/32_main_signoff.rst), and it runs at the same thread count, so its stages should repeat run 32's.

Run
---

``make signoff FLOW_THREADS=12`` started at 22:32 UTC on 31 December in a clean clone of 91f2b32 whose build folder was empty.

- Global route repeated run 32's: 136 hold buffers after its repair (``5_1_grt.log``).
- Detailed route with the clock trim ended with 0 violations. The trim read the routed core_clk mean at 2.381 ns in its first pass, and after pass 2 read the routed core_clk at 2.505 to 2.940 ns with a 2.703 ns mean, as in run 32. The base layout was done at 00:53 UTC (2 h 21 min; run 32 took 1 h 57 min on another machine).

ECO rounds
----------

``make eco`` ran from 00:53 to 03:40 UTC on 1 January (2 h 47 min; run 32: 2 h 22 min). Every round before the clock round repeated run 32's: 190 hold buffers in the func round, which read setup -0.42 and hold -0.05 ns at its start. The rounds' own views (estimates) at their ends:

============  ===================  ===================================
Round         Worst setup, hold    Router and antenna
============  ===================  ===================================
func          +0.18, +0.01 ns      0 violations
shift         shift hold +0.05 ns  0 violations
touch-up      +0.07, +0.01 ns      0 violations
antenna                            0 violations, 0 antenna violations
electrical    +0.06, +0.01 ns      0 violations
mend          +0.06, +0.05 ns      0 violations
shift mend    shift hold +0.05 ns  0 violations
clock         +0.06, +0.05 ns      0 violations
antenna last                       0 net and 0 pin antenna violations
============  ===================  ===================================

The clock round gave the tree builder's copy of the AFE clock mux its own delay cell, as on the copy of run 32 (``6_0_eco_clock.log``)::

    eco: clone_1_u_run_control.u_afe_mux.u_cell A1 behind 1 delay cells of its own, from net32948
    eco: 1 delay cells on the scan_clk legs of clock mux clones

``make layout-picture`` drew ``doc/clock_tree.png`` from the ECO's final database at 03:44 UTC; ``doc/layout_1_3.png`` came out unchanged from run 32's.

Sign-off
--------

At the ECO's end ``make signoff`` was stopped (03:40 UTC), because its sign-off run could not end before this session's landing: DRC with the kit's extra rules took 2 h 58 min for release 1.2 and over 5 h on run 30. In its place, in the same clean clone and build folder, from 03:40 UTC:

- ``signoff run signoff/shiso_ec.toml -j 12 -v --only`` every check but drc, coverage and mutants (``--out build/signoff/shiso_ec``, where the current-density check reads sign-off's IR run), with the current-density check to follow it;
- ``make signoff-own`` beside it, as ``make signoff`` runs it;
- ``signoff run signoff/shiso_ec.toml --only drc`` at low priority (``--out build/signoff/drc``).

Coverage and mutants read only the RTL, which is unchanged since 3f2598c; CI's function run passes them on every landing.

Results by landing
~~~~~~~~~~~~~~~~~~

Sign-off's checks that had ended by 04:17 UTC all passed (``build/signoff_run.log``): lock 3 of 3, design 14 of 14, size 2 of 2, structure 7 of 7, placement 3 of 3, antenna 1 of 1, crossings 10 of 10, equiv 6 of 6, grid 7 of 7, parasitics 3 of 3, electrical 19 of 19, slack 42 of 42, corners 12 of 12, constrained 19 of 19, clocks 16 of 16, exceptions 3 of 3, sdc 23 of 23, routing 6 of 6, bench 18 of 18, macros 19 of 19, lvs 13 of 13, power 6 of 6 (43.18 mW on ``test=workload`` at the typical corner) and rtl 6 of 6. gatesim, ir and goals had not ended when this record was written, and the current-density check follows the run. Slack and port skew equal those of the mended copy of run 32::

    pass setup/func/slow_1p08V_125C: 0.063245 ns (at least 0), u_update_engine.u_tail_coef.g_256x32.u_macro/A_DOUT[9] to u_update_engine.tail_rdata_q[9]$_DFFE_PN0P_/D
    pass hold/func/slow_1p08V_125C: 0.099958 ns (at least 0)
    pass setup/func/typ_1p20V_25C: 1.7879 ns (at least 0)
    pass hold/func/typ_1p20V_25C: 0.077368 ns (at least 0)
    pass setup/func/fast_1p32V_m40C: 2.5445 ns (at least 0)
    pass hold/func/fast_1p32V_m40C: 0.050218 ns (at least 0), u_synthesizer.fft_in_tone[41]$_DFFE_PP_/Q to u_synthesizer.s1_tone[41]$_DFF_P_/D
    pass setup/shift/slow_1p08V_125C: 13.745 ns (at least 0)
    pass hold/shift/slow_1p08V_125C: 0.20872 ns (at least 0)
    pass hold/shift/typ_1p20V_25C: 0.12114 ns (at least 0)
    pass hold/shift/fast_1p32V_m40C: 0.050204 ns (at least 0)
    pass port_skew/shift/slow_1p08V_125C/scan_clk: 0.81103 ns (at most 1.2), u_afe_bridge.afe_toggle$_DFF_PN0_/CLK at 3.421, mean 4.232; 0 of 5019 port registers over

The own checks (``build/signoff_own.log``), in order:

- ``scan-shift-final`` failed: its simulation did not build. Verilator's parallel compile (``-j 8``) read its precompiled header before it was complete (``one or more PCH files were found, but they were invalid``, then ``Vscan_shift_tb__pch.h.slow: No such file or directory``). The same target run again alone at 04:00 UTC built and passed: 10,723 scan flip-flops on the 16 chains, every chain shifted through, ``SCAN_SHIFT PASS``. The first failure stands in this record; the build race is an open item of the check.
- Passed: ``test-xprop`` and ``test-stop-restart`` with their fault cases, ``test-stop-restart-netlist`` and its fault case, ``clock-report`` (core_clk 2.481 to 2.932 ns, mean 2.688 ns, skew 0.451 ns slow and 0.227 fast; AFE scan_clk 3.595 to 3.912 ns slow in shift, every domain within 1.2 ns of the 4.446 ns mean), ``gated-phase`` (worst high 4.094 and low 4.075 ns slow, 4.147 and 4.130 ns fast, 10,769 pins), ``reset-timing`` (recovery and removal met at 4,486 reset endpoints in both modes at both corners, least removal +0.181 ns), ``check-outline`` (final utilization 60.09%, core 5.00:1), ``tm2-spacing`` (no TopMetal2 shape), ``check-pin-order-final`` (both edges as committed), ``broadcast-report-final`` (slack +0.438 ns), each with its fault case.
- ``views`` and its fault case passed: the views built and read back (330 ports of the standalone SDC copy within 0.0199 ns of the source SDC).

``make signoff-own`` ended at 04:09 UTC with 21 passed and 1 failed, the failure ``scan-shift-final`` above.

DRC
~~~

``signoff run --only drc`` streamed and held the GDS by 03:51 UTC and then ran the deck parts at low priority. No part had a report when this record was written. DRC has no verdict on run 33.

Not done
--------

``make signoff`` of main has not ended, and nothing of run 33 is signed off. Release 1.2 (e04266f) is the last signed-off layout. The build folder of run 33 has every flow stage and ECO round stamped by content, so a ``make signoff FLOW_THREADS=12`` in a clean clone of main whose build folder holds it runs sign-off and the own checks only.
