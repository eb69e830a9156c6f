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
