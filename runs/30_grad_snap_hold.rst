grad_snap held for the update that reads it
===========================================

The RTL of the RTL repairs (runs/29_rtl_repairs.rst) still let a later receive symbol or burst write the grad_snap half that a running update reads, when the AFE's count repeats or restarts after a gap. This record gives the cause, the mend, the bench runs and the layout run that carries it, together with the repairs of runs/29.

Cause
-----

``rtl/tail_fir.sv`` wrote d' into half ``sample_symbol[0]`` for every sample at or past w0, including the flagged samples from a resynchronization to the next boundary, whose burst is never adapted. ``rtl/synthesizer.sv`` wrote E into half ``s6_symbol[0]`` for every computed echo-band tone, whether or not its burst could be adapted. ``rtl/update_engine.sv`` reads half ``run_symbol[0]`` from the circular update to the last tail group. Without renumbering, the receive symbol that a resynchronization cuts never has the parity of the running update. When the AFE is reset inside an update and starts its new transmit symbol numbered n + 1 again, the cut receive symbol carries n, and its flagged d' land in half n mod 2 while the update of burst n reads it.

Mend
----

- ``update_engine`` drives ``snap_held``, one bit a half: set from the adapted burst's hand-over (``burst_valid``, and ``start_pending``) to the end of the last ``TAIL_WRITE``, the last phase that reads grad_snap, or of ``CIRC`` when only the circular taps adapt.
- ``tail_fir`` writes no d' for a flagged sample. A receive symbol whose window (q ≥ w0) meets its half held writes no more d' from that sample on and is not marked complete, so its burst is flagged whole.
- ``synthesizer``: a burst whose tone 0 meets its half held, by ``snap_held`` or by an adapted burst still in the six stages before the engine (``adapt_hold``), counts as one of an incomplete receive symbol. E is written only for tones of bursts whose receive symbol is complete at tone 0 (``s1_store`` to ``s6_store``), so a burst that can never be adapted writes no E.
- The specification states the rule in Tail gradient and update, Gap flag on tones and Gaps.

A first version (fb38c3d) blocked a receive symbol that began while its half was held, whatever its window. At every allowed OFFSET (L − 65 or more) the window of the first whole symbol after a resynchronization begins at least 895 samples after it, past every update, so that version would have lost a burst whose d' could not collide. 84c5ac0 blocks only where the window meets the held half. The layout run below has 84c5ac0's RTL.

Tests
-----

``test=update_reset`` and ``test=update_reset_whole`` (doc/testbench.rst). Each was run alone on the RTL before the mend (c93dab8's RTL, that of main before fb38c3d, with the new bench) and on the mended RTL (84c5ac0), by sign-off's bench check on a design description with one run per test, at LANES = 4 and 8:

==================  ======  =============================================================  ===============
Test                LANES   RTL before the mend                                           Mended RTL
==================  ======  =============================================================  ===============
update_reset        4       fails, 2,109 errors, the first ``sample mismatch at index      passes
                            7831 symbol 6 q 886: expected -2160 got -2179``, from the
                            swap of the update that read the cut symbol's d'
update_reset        8       fails, 2,211 errors, the first ``sample mismatch at index      passes
                            7832 symbol 6 q 886: expected 298 got 320``
update_reset_whole  4       passes                                                         passes
update_reset_whole  8       passes                                                         passes
==================  ======  =============================================================  ===============

``test=update_reset_whole`` passes on the RTL before the mend too: it guards the mend against blocking a symbol whose window comes after the update, and does not show the fault. A first bench draft renumbered the AFE on the sample that waits at the release of afe_rst_n. The bridge drops that sample, so the stream locked one symbol later and the test's own checks reported that the case was not reached; the test now renumbers on the next sample. A second draft held the whole variant's new receive symbol to within 20 µs of the adaptation, which OFFSET = 127 at LANES = 8 (28.8 µs) exceeds; it now holds it within 100 µs, inside every update's IDFT (14,848 cycles, 124 µs).

Other bench runs on the mended RTL
----------------------------------

- Sign-off's bench (``make bench``, main at 84c5ac0 with 277fbce's bench, four CPUs beside layout run 30): 18 of 18. The runs took 133 s of CPU together. The workload's figures are those of c93dab8: 18,733 update cycles, 24 core and 22 AFE restarts, sample latency 49, tone latency 8, 26.996 cycles a sample.
- ``make bench-lanes8`` (the same tree, with ``held_opening``, ``repeat_whole`` and the two new tests added to its list): 15 of 16. ``test=held_opening`` alone at LANES = 8 failed its own case check, ``stop after transmit symbol 5 had begun, so the case was not reached``, and failed the same way on the RTL before the mend, so the miss is the bench's timing there and not the RTL. Run alone at LANES = 4 on the mended RTL it passed. A trial with the transmitter's lead raised from 300 to 600 samples at LANES = 8 failed at the same instant (1232.062 µs), so the lead is not the cause; the cause was not found, and the test stays in ``make bench-lanes8`` as a listed miss.

- CI (``.ci/run``) on a clean clone of 277fbce with an empty HOME, pinned to five cores beside layout run 30: 9 of 9 in 3,178 s. Its function run: bench 18 of 18, coverage 3 of 3 (99.68% of lines, 99.27% of branches), mutants 27 of 30 and 19 of 20 in control logic. Survivors 23, 29, 30 (all) and 94 (control), the last being the mutation numbered 93 in earlier draws (``state == IDLE && request_seen`` inverted in ``rtl/apb_core_port.sv``; its disposition is in doc/testbench.rst). Of the draw, control mutant 90 (``s6_store`` inverted in ``error_push``) and 99 (the condition of ``sample_window`` inverted) lie in the new logic, and ``test=apb,late_stall`` caught both.

What is left out
----------------

- An echo-band tone accepted in time but held by a downstream stall for over about 1,660 sample periods (about 45,000 cycles at LANES = 8) reaches the synthesizer after receive symbol n + 2 has begun its window. Those d' go into half n mod 2 before the update of burst n holds it, and the update then reads them. The hold begins at the burst's last echo-band tone in the synthesizer, not at its acceptance on the port. No test drives it.
- Between the synthesizer's adaptation decision and the tail FIR's view of ``snap_held`` there are six cycles, and a sample admitted takes five more to its d' write. Only a receive symbol whose window sample falls in those eleven cycles could write the half; the flag rule covers a resynchronization there. No test reaches that window.

Layout run 30
-------------

Run 30 is ``make eco FLOW_THREADS=12`` of 84c5ac0 in a worktree whose build folder began empty, from 17:55 UTC on 29 December; the ECO rounds run at their own 14 threads. Stage times: global placement 7.9 min, tree 7.0 min, global route 10.0 min, detailed route with the clock trim 1 h 56 min, report 7.2 min; the base layout was done at 20:40 UTC.

- Global route: no overflow on any layer (Metal2 58.2%, Metal3 61.2% used). Its repair took setup from -0.610 ns (224 endpoints) to +0.003 ns and hold to +0.080 ns in the flow's view (estimate, ``5_1_grt.log``).
- The clock trim's second pass read core_clk at 2.386 to 2.875 ns, mean 2.679 ns, before routing its changes, and 2.485 to 2.936 ns, mean 2.714 ns, once routed (the same early reading as in runs 28 and 29).
- The ECO's func round, on the routed base layout extracted as sign-off extracts it, read ``worst slack max 0.15`` and ``worst slack min -0.17`` at its start (run 29_b: -0.12 and -0.05).

The ECO rounds' own views (each at its start and end):

=============  ==============================  ==============================  ==========================================
Round          At its start                    At its end                      Changes
=============  ==============================  ==============================  ==========================================
func           setup +0.15, hold -0.17         setup +0.19, hold +0.03         38 hold buffers
guard          setup +0.16 (func, extracted)                                   func paths under 1.0 ns held for shift
shift          shift hold -0.89                shift hold +0.05                24 hold buffers
touch-up                                       setup +0.20, hold +0.03         30 of 62 slew and capacitance misses
antenna                                                                        40 diodes
electrical                                     setup +0.16, hold +0.05         9 of 9 slew and capacitance misses
mend                                           setup +0.16, hold +0.05         none needed
shift mend     shift hold +0.04                shift hold +0.05
clock          setup +0.16, hold +0.05                                         no clock pin over 0.2 ns at the slow corner
=============  ==============================  ==============================  ==========================================

The last antenna round, the report, the GDS and the extraction were running at 23:35 UTC, when this was written. ``make signoff`` with the own checks, the current-density check and the release run are still to come on this layout; nothing of it is signed off.
