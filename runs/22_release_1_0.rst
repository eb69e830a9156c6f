Release 1.0: make signoff of 72055da
====================================

72055da is the release commit. Its RTL is that of 32bb38e, and its flow, constraints, sign-off configuration and ECO are those of 0325b3e (runs/21), so its layout is the one that 0325b3e's release run signed off. It differs from 0325b3e in the own Icarus benches and in documents: both benches now print a line when every reset is released, and ``tests/judge_run_log.sh`` fails a run on any assertion or case report after that line (doc/testbench.rst), with a fault patch that each bench must fail.

Runs of 0325b3e that gave no verdict
------------------------------------

The recording run of 0325b3e (``make signoff-run`` in a clean clone, runs/21) had passed every check but DRC when a session stop ended it, during the kit's extra DRC decks. ``make signoff`` of 0325b3e was then started again in the same clone, and 72055da was committed beside it. With both running, the machine's load stood at 37 on 15 cores, so the run of 0325b3e was stopped after 26 minutes, before any verdict, and the run below went on alone.

The run
-------

``make signoff`` ran once, in a clean clone of 72055da, with its build folder a copy of the flow stages of 0325b3e's clone (``build/flow`` copied with its content stamps, nothing else). ``make eco`` found every flow stage and ECO round up to date; then ``signoff run signoff/shiso_ec.toml --record`` (every check, both modes, every corner, the kit's extra DRC decks included) and ``make signoff-own`` ran side by side. It started at 13:28 UTC and ended at 16:22 UTC::

    SIGNOFF PASS shiso_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- DRC 3 of 3 (862 KLayout rules with the kit's extra decks, 10,479 s), LVS 13 of 13, routing 6 of 6 (0 of 82,503 signal nets open), antenna, equivalence 6 of 6, RTL comparison 6 of 6, structure 7 of 7, crossings 8 of 8, macros 19 of 19, grid 7 of 7, clocks 16 of 16, constrained 19 of 19, sdc 23 of 23.
- Setup func +0.149 ns slow, +1.684 ns typical, +2.528 ns fast; shift +14.438 ns slow. Hold func +0.046, +0.039 and +0.035 ns (slow, typical, fast); shift +0.104, +0.115 and +0.055 ns.
- Electrical 19 of 19: worst capacitance 57.58 fF against 64 (echo_tap A_DOUT[32], slow), worst slew 0.528 ns against 0.595 (echo_tap A_DIN[5], slow).
- Bench 17 of 17, coverage 3 of 3, mutants 27 of 30 and 19 of 20 (survivors 22, 28, 29 and 93, doc/testbench.rst, with 14 and 105 set aside by sign-off's rule), gate-level simulation 22 of 22.
- Power 48.44 mW on the workload (typical); IR drop 0.084% on VDD and 0.083% on VSS, an estimate (every TopMetal1 pin shape held at the ideal supply).
- ``record`` is not applicable in a recording run: the run wrote its 19 figures into the clone's ``runs/signoff.csv``, committed as ``runs/signoff.csv``.

The own checks passed, 22 of 22 (``build/signoff_own.log``, ended 14:13 UTC), with the same figures as beside 0325b3e's release run: core_clk 2.497 to 2.907 ns, mean 2.681 ns, skew 0.411 ns slow and 0.181 ns fast; afe_clk skew 0.032 and 0.034 ns; gated phase worst high 4.116 and low 4.068 ns (slow), 4.153 and 4.130 ns (fast), 10,611 pins; 4,415 reset endpoints with recovery and removal met in both modes at both corners; utilization 51.98% at the floorplan and 60.80% final; no TopMetal2; broadcast worst setup slack +0.499 ns; both pin orders held; all 16 chains shifted through (10,640 flip-flops). The Icarus benches, judged by the new log judge: the stop-restart bench on the RTL and on the final netlist passed (24 restarts, shortest high and low phase 50.0%), the four-state check passed, each with three reports before the release on the RTL and none after; the fault patches failed each bench and named the assertion. ``make views`` built the hand-off views, read them back and wrote a manifest naming 72055da.

Release run against the record
------------------------------

043f6dc commits this run's record as ``runs/signoff.csv`` and changes only documents and ``runs/``. In a clean clone of it (its build folder the same one, where ``make eco`` again found every stage up to date), ``signoff run signoff/shiso_ec.toml --release --out build/signoff/release`` ran from 16:27 to 16:50 UTC::

    SIGNOFF PASS shiso_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` passed 21 of 21 figures against the record above, with none missing either way. In a release of over 10,000 cells sign-off leaves the kit's extra DRC decks out: DRC ran 590 rules (1,094 s) and passed, as the 862 rules did in the recording run. Setup slack +0.149 ns and hold slack +0.035 ns, as recorded.

Probe: resets across the flush handshake
----------------------------------------

The bench's reset sweeps cover the AFE sample crossing and the APB indirect access, not the flush handshake between the core and the AFE side of the bridge (doc/testbench.rst). A probe outside the bench, on the RTL and bench of 72055da, placed resets across it. ``runs/probes/flush_sweep.patch`` adds a test ``flush_sweep`` to a copy of the bench: after ``start_system`` it places an AFE reset in each of 16 afe_clk cycles after a core reset ends, a core reset in each of 128 core_clk cycles after an AFE reset ends, and a core reset in each of 48 core_clk cycles after a core reset ends, each after the traffic has resumed from the gap before, and then checks the traffic of five symbols. It prints the bridge's ``core_state`` and ``afe_state`` as each reset begins, which the bench itself may not read, so the test is not in ``design.json``; its watchdog is 400 symbols in place of 40.

The first try (64 phases in the second sweep) hit the 40-symbol watchdog, and its resets in the second sweep up to phase 23 all met the WAIT states. The second, with 128 phases and the longer watchdog, was rerun from the committed files by ``runs/probes/flush_sweep.sh`` (Verilator at -O0, seed 1, with the SRAM models of sign-off's bench build; 6 min 37 s)::

    flush_sweep: afe-after-core, resets by core/AFE state: 0/0 x7 1/0 x3 3/1 x2 4/2 x4
    flush_sweep: core-after-afe, resets by core/AFE state: 0/0 x24 1/0 x7 1/1 x3 2/1 x3 3/1 x7 3/2 x1 4/2 x83
    flush_sweep: core-after-core, resets by core/AFE state: 0/0 x20 1/0 x11 1/1 x2 2/1 x1 3/1 x8 3/2 x2 4/2 x4
    flush_sweep: 4357 samples checked, 2043 flagged; 1536 tones checked, 512 flagged; 3 adapted bursts, 2 swaps
    BENCH PASS

Core states 0 to 4 are WAIT, REQUEST, CLEAR, RELEASE and RUN; AFE states 0 to 2 are WAIT, FLUSH and HUNT. Every core state and those three AFE states met a reset, and no check of the bench failed. The script fails when a core state meets no reset or the run has no ``BENCH PASS``; given a log without the CLEAR resets, and one whose last line is ``BENCH FAIL``, it failed on each (``FLUSH_SWEEP_LOG``, logs in ``build/probes/faults``). The probe shows the handshake state at the start of each reset, not at every edge inside it, and the STATUS bits' crossings have no such sweep.

CI
--

``.ci/run`` on a clean clone of 72055da with an empty HOME: 9 passed, 0 failed, 17.2 minutes. On a clean clone of e62e1f9 (the record and the release run committed): 9 passed, 0 failed, 16.4 minutes.

Clock arrivals and design review rows
-------------------------------------

``make clock-report`` in this ``make signoff``, with sign-off's extraction, gave these arrivals. They are the same as beside 0325b3e's release run (runs/21_two_pass_trim.rst).

==========  ======  ===========  ===========  ===========  ==========
Clock       Corner  Earliest     Mean         Latest       Skew
==========  ======  ===========  ===========  ===========  ==========
core_clk    slow    2.497 ns     2.681 ns     2.907 ns     0.411 ns
core_clk    fast    1.097 ns     1.182 ns     1.278 ns     0.181 ns
afe_clk     slow    0.913 ns     0.934 ns     0.945 ns     0.032 ns
afe_clk     fast    0.365 ns     0.383 ns     0.399 ns     0.034 ns
apb_clk     slow    0.774 ns     0.784 ns     0.797 ns     0.023 ns
apb_clk     fast    0.320 ns     0.329 ns     0.337 ns     0.017 ns
==========  ======  ===========  ===========  ===========  ==========

The own checks of the same run answered the layout rows of the design review on this layout. R4 had the AFE and APB shift arrival means 0.317 and 0.308 ns after the scan_clk mean of 4.681 ns and the core's 0.019 ns before it. R7 read 51.98% at the floorplan, R8 16 chains of at most 718 flip-flops shifted through on the final layout, R11 recovery and removal met with every core_clk sink within 2.497 to 2.907 ns, and R12 the broadcast's worst setup slack +0.499 ns.
