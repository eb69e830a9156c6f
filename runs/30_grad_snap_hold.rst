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
Test                LANES   RTL before the mend                                            Mended RTL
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
- ``make bench-lanes8`` (the same tree, with ``held_opening``, ``repeat_whole`` and the two new tests added to its list): 15 of 16. ``test=held_opening`` alone at LANES = 8 failed its own case check, ``stop after transmit symbol 5 had begun, so the case was not reached``, and failed the same way on the RTL before the mend, so the miss is the bench's timing there and not the RTL. Run alone at LANES = 4 on the mended RTL it passed. A trial with the transmitter's lead raised from 300 to 600 samples at LANES = 8 failed at the same instant (1232.062 µs). The cause, found later from a copy of the bench that prints each change of the transmitter's constellation, the AFE's transmit symbol and the FFT's burst (outside the tree, the test alone at LANES = 8 by sign-off's bench check): the transmitter reaches the opening tone of transmit symbol 5 at 1163.982 µs, and the test then clears RUN. By the specification (Stop and restart, step 3 of a stop) the core stops only once the update that it is running has ended, broadcast included. That is the update of burst 3, whose tones had left the FFT by 1049.697 µs and takes about 21,000 cycles at LANES = 8, so STATUS.RUNNING falls after T(5) at 1231.912 µs and the test finds the AFE already in symbol 5. At LANES = 4 the shorter update ends before T(5). The lead does not move the stop's end, which is why the 600-sample trial failed at the same instant. Two trials on that copy, each the test alone at LANES = 4 and 8: a lead of 900 samples reached the case at both, but moved the stop before burst 3, so burst 6 was adapted and only 512 tones were flagged, which is not the test's case; OFFSET 127 (the smallest at LANES = 8) with the lead of 300 reached it at both with the outcome of the LANES = 4 run at OFFSET 256 (burst 6 unadapted, burst 7 adapted, 1,024 tones flagged). The committed test is unchanged and stays in ``make bench-lanes8`` as a listed miss; OFFSET 127 is the change proposed for it.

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

The last antenna round found 0 net and 0 pin violations after its detailed route (0 violations), and ``make eco`` ended with status 0 at 00:14 UTC on 30 December, every stage's stamp written from synth to eco.

Sign-off of run 30
------------------

``make signoff`` ran in a clean clone of 83823b9 whose build folder was run 30's, from 01:58 UTC on 30 December. ``make`` found every flow stage and ECO round up to date by its content stamps (83823b9 changes no flow input of 84c5ac0) and started sign-off's recording run and the own checks beside it.

- Sign-off's checks that had ended by 07:20 UTC all passed: lock 3 of 3, design 14 of 14, size 2 of 2, structure 7 of 7, crossings 10 of 10, placement 3 of 3, parasitics 3 of 3, electrical 19 of 19, slack 42 of 42, corners 12 of 12, antenna 1 of 1, equiv 6 of 6, exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16, sdc 23 of 23, grid 7 of 7, bench 18 of 18, coverage 3 of 3, macros 19 of 19, routing 6 of 6, rtl 6 of 6, lvs 13 of 13, power 6 of 6, ir 2 of 2 (worst drop 1.21 mV, 0.10%, on each net), mutants 2 of 2 and gatesim 24 of 24.
- DRC with the kit's extra decks was still running at 07:20 UTC: five of its decks had ended, and ``extra0`` had run for 5 h 01 min (release 1.2's longest deck took 10,363 s). The session's landing came before its end, so the verdict, the recorded rows and the slack figures of the report are not in this record. Sign-off's time-out for a deck is 360 minutes (``patience = 2``).
- Own checks (``build/signoff_own.log``): 22 of 22. ``make clock-report``: core_clk mean 2.688 ns, 2.456 to 2.908 ns over 10,208 sinks, skew 0.452 ns slow and 0.212 fast; afe_clk skew 0.098 and 0.057; apb_clk skew 0.164 and 0.062; scan_clk in shift 3.063 to 3.515 ns (core), 2.157 to 2.386 (AFE) and 3.866 to 4.029 (APB) around a 3.283 ns mean at the slow corner. ``make gated-phase``: worst high 4.104 and low 4.071 ns slow, 4.148 and 4.130 fast, 10,768 pins. ``make reset-timing``: 4,485 endpoints, least recovery +1.807 ns (func slow), least removal +0.167 ns (shift fast). ``make check-outline``: floorplan utilization 52.33%, final 59.85%. ``make tm2-spacing``: 0 shapes. ``make broadcast-report``: longest leg 2,013.1 um, worst setup slack +0.719 ns. ``make scan-shift``: 16 chains, 10,722 flip-flops, the 114 listed spares off them. ``make views``: every file, each SDC copy read back within 0.5 ps of the source SDC's port slacks; the manifest names 83823b9 and the signed-off database's sha256 ``1f73ddca...``. In the slow model, core_rst_n's pin capacitance is 0.305 pF (release 1.2: 0.034): its port buffer stands 1,376 um west of the pin, at x 517.9 um.
- Current density: run on sign-off's IR results before the recording run had ended, the check of 83823b9 stopped with ``2 rows of VSS.current.csv lie on no VSS shape or via of the layout``. Both rows are Metal1 segments from y 199.112 to 200.835 um, from the VSS tab of an ``sg13g2_a21o_1`` in orientation MX to the VSS stub of the cell above; the check looked shapes up only in the 50 um bin of the segment's midpoint, and the stub lies in the next bin up. 7b8f801 looks in the bins of both nodes and adds a fault case with a segment on no shape. With it, on the same IR run: pass, worst 0.1438 of the DC limit (VSS Metal1), and the fault target failed on all four bad inputs. ``make signoff`` itself, still running at landing, runs the check of 83823b9 after the recording run and will report it failed.

Nothing of run 30 is signed off until DRC and the recording run end with SIGNOFF PASS. The release run and the README's table of targets for run 30 follow on that.
