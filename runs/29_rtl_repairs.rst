RTL repairs of tone flags, tx_const slots and renumbered symbols
================================================================

Release 1.2's RTL had five faults at the ports, each seen in simulation at LANES = 4 and 8. We mended each at its cause, with the specification and the model, and added a bench test for each that fails on release 1.2's RTL. The crossing entry of the reset levels into STATUS was made true of the RTL in the same change. This record gives the causes, the mends, the runs and what is still open.

Faults and mends
----------------

=====================================  ======================================================  ======================================================
Fault                                  Cause in release 1.2's RTL                              Mend
=====================================  ======================================================  ======================================================
Late tones unflagged after a stall     lateness taken once, for TONE_LO, at the address        each tone judged on the edge that accepts it, from the
                                       stage behind the skid buffer, and inherited by the      tail FIR's state in that cycle; the verdict travels
                                       later tones                                             with the tone; once one echo-band tone is late, every
                                                                                               later one of the burst is flagged
Partial X(n) after a core reset        a slot became full on its last tone, whatever it had    a constellation opens a slot only with a tone at or
                                       received                                                below TONE_LO and completes only in one unbroken run of
                                                                                               indices
Slot left tagged after an unadapted    a burst released only a slot that was complete at its   a burst takes its symbol's slot at tone 0, complete or
burst                                  tone 0                                                  not, and frees it when it ends unadapted
Renumbering reaches an earlier         grad_snap half and slot picked by the 4-bit number;     a receive symbol keeps the number taken at its
symbol                                 the receive number of p < OFFSET samples came from the  boundary; a taken slot is never written again, so a
                                       next transmit symbol                                    repeated number opens the other slot
Pre-stop constellations used after a   4-bit tag with a window of 8; tx_const kept across a    untaken slots freed when the stream unlocks (keeping
stop or a gap                          stop                                                    the last completed symbol's), when it locks again
                                                                                               (keeping those opened meanwhile for the lock symbol and
                                                                                               the next) and at each start; the tones buffered and the
                                                                                               constellation on the port are dropped at those moments
=====================================  ======================================================  ======================================================

The STATUS synchronizers of CORE_RESET and AFE_RESET now take ``core_reset_n`` and ``afe_alive_seen`` as they are, with reset value 1, and invert behind the second stage. The crossing entry for ``afe_alive``, ``core_alive``, ``u_afe_alive_sync.synced`` and ``u_core_reset_sync.second_stage`` is a synchroniser entry with the reason that holds for each.

Runs
----

- Sign-off's bench with release 1.2's tests on the first repair (7e07b0d): 16 of 18. The workload, throughput and ten more passed with release 1.2's figures (18,780 update cycles, 26.996 cycles a sample, latencies 49 and 8). test=afe_reset and test=limits failed with a burst flagged "with no gap cause", where the bench still counted a constellation sent before an AFE reset or a stop. Two earlier drafts of the repair failed the same bench more widely: the first opened a slot only with tone 0, and the bench's transmitter sends tones 6 to 63 (the interface asks only for increasing indices); the second dropped every tone while the stream was unlocked, which cost the first complete receive symbol after each gap its constellation (test=overflow's framing case). Neither was committed.
- The bench's six new tests fail on release 1.2's RTL (first failures under Bench tests of the repairs, below) and ran on 7e07b0d. ``long_stop`` failed there at its afe_clk part: a constellation whose opening tone sat in the tx_tone skid buffer through the loss opened a slot while the stream was unlocked and survived the relock under a moved number, and burst 25 was computed and adapted with X(23) (``ERROR at 6265.831 us: tone mismatch symbol 7 index 7``). c93dab8 empties the input register and skid buffer at the unlock and at a start, and drops the rest of the constellation on the port at that moment.
- Sign-off's bench on c93dab8 with the new bench (660c2e2): 18 of 18, figures 18,733 update cycles, 24 core and 22 AFE restarts, sample latency 49, tone latency 8, 26.996 cycles a sample. The workload's stimulus is release 1.2's; the largest update time fell by 47 cycles because the bursts that adapt after each start differ. The bench's judgement of X(n) was taught the start rule here, and test=apb_reset waits 4.0 symbols after its last start (3.0 before) to reach its unchanged traffic minimum.
- Sign-off's crossings check on layout run 29_a's tree database (7e07b0d, 4_cts.odb, ``--only crossings``): 10 of 10. The four crossings above are taken by the synchroniser entry, each into a first stage (crossings.tsv).

Bench tests of the repairs
--------------------------

The six new tests on release 1.2's RTL (e04266f), first failures at LANES = 4:

- ``late_stall``: ``burst 2 (symbol 2): echo-band tone 13 unflagged, accepted once the tail FIR had passed position 192 of the next receive symbol``, for every tone after the stall, and in the burst started after sample 190 the 11 tones taken after sample 192 are unflagged too. At LANES = 8 the stalled burst fails the same way, while the four bursts across position 188 or 192 pass: there the window of unflagged late tones is 6 cycles wide, and none of the four starts falls in it.
- ``tx_reset``: ``burst of symbol 4 without its constellation has unflagged tones``, ``burst 4 adapted with a constellation cut by a core reset: COUNTS adapted bursts 0, then 1``, and tone mismatches in the next burst, whose H took the step with the wrong X.
- ``tx_renumber``: ``sample lost without gap flag before index 4352 (symbol 5 q 832)`` at each jump (the samples with p < OFFSET carry the next number) and ``tx_tone_ready low for 15615 cycles, longer than the transmitter's lead of 300 samples``. At LANES = 8 the synthesizer's output queue assertion (``synthesizer.sv:827``) stops the run.
- ``renumber``: ``sample lost without gap flag before index 4352 (symbol 4 q 576)`` at the skip and at the repeat, and ``burst 10, the second of a repeated number, not adapted``. At LANES = 8 the samples after the update are one LSB off (``sample mismatch at index 5626 symbol 5 q 762: expected -885 got -884``), from the tail taps of the update that read the overwritten grad_snap half.
- ``repeat_constellation``: ``burst of symbol 3 flagged (512 tones) with no gap cause`` and ``burst 4, the second of a repeated number, not adapted although its constellation came whole``: the second constellation went into the first one's slot, which the first burst then freed.
- ``long_stop``: ``burst 18 (symbol 2): echo-band tone 6 computed, but the constellation of its transmit symbol was not sent whole``: the first burst numbered 2 after the stop is computed with X(2) from before it.

Each test alone on 7e07b0d (``build/dev/runs_rtl4``, the bench built as sign-off builds it, four CPUs) passed at LANES = 4 and 8, except the afe_clk part of ``long_stop`` (above). At LANES = 8 that part computed burst 26 with the constellation of transmit symbol 24. The tests' simulated and CPU times in those runs, ``long_stop``'s being those of its failing run:

======================  =========  ======
Test                    Simulated  CPU
======================  =========  ======
late_stall              2.72 ms    4.90 s
tx_reset                1.87 ms    3.37 s
tx_renumber             5.67 ms    8.96 s
renumber                3.53 ms    7.07 s
repeat_constellation    3.69 ms    8.05 s
long_stop               6.45 ms    9.76 s
======================  =========  ======

Sign-off's bench on 7e07b0d with the new bench (``build/signoff/bench_tb28b``, two CPUs): the twelve runs simulated 55.5 ms together and took 105 s of CPU, the longest 20.1 s (``test=afe_reset,long_stop``), so sign-off noted that the runs are over its aim of 40 s. The workload checked the same 17,062 samples over 5.974 ms as with release 1.2's bench, with ``update_cycles`` 18780 and 24 and 22 restarts.

``test=held_opening`` and ``test=repeat_whole`` (2eec555) were each run by hand on c93dab8's RTL and on a copy with the mutation made in ``rtl/synthesizer.sv`` (Verilator at -O0, ``build/dev``, the runs as listed in ``design.json``):

=====================================  ===============================  ===================================================
Mutation                               Run                              Result
=====================================  ===============================  ===================================================
``stale_active`` stuck at 0            ``test=overflow,held_opening``   RTL passes. Mutant fails with 30 errors, the first
                                                                        ``burst 17 (symbol 15): tone 6 computed with the
                                                                        constellation of transmit symbol 15 (number 15)``
condition of ``last_full`` inverted    ``test=limits,repeat_whole``     RTL passes. Mutant fails with 30 errors, the first
                                                                        ``tone mismatch symbol 2 index 63``
=====================================  ===============================  ===================================================

The first version of ``test=held_opening`` also required the burst just after the start (numbered m − 1) to be adapted, and it failed on the RTL. The specification does not give that burst its constellation, so the test notes its outcome and requires adaptation from the next burst (doc/testbench.rst gives the reason).

Sign-off's bench on c93dab8 with both tests (``signoff run --only lock,design,bench -j 4`` in a clone of 189aa4b, four CPUs beside a layout run): 18 of 18, the twelve runs 59.5 ms simulated and 103 s of CPU together. ``held_opening`` simulated 2.09 ms and its run ``test=overflow,held_opening`` took 8.17 s of CPU, ``repeat_whole`` 1.70 ms and its run 8.80 s.

Layout runs
-----------

29_a (7e07b0d, ``make eco`` in a worktree whose build folder began empty, 17:13 to 21:20 UTC on 28 December). Global route read -0.278 ns of setup before routing (estimate, ``5_1_grt.log``). The trim's first pass read core_clk at 2.499 to 2.927 ns with a 2.669 ns mean before routing its changes. On the routed base layout, extracted as sign-off extracts it, the ECO's func round read ``worst slack max 0.08`` and ``worst slack min -0.03``, found no setup violation and 149 hold endpoints, and inserted 134 hold buffers, close to release 1.2's run. The run was pinned to six cores when 29_b started and was ended during the func round at 21:20 to free the machine, since c93dab8 had changed the RTL. Nothing of it is signed off.

29_b (c93dab8, ``make eco`` in a worktree whose build folder began empty, from 19:53 UTC on 28 December). The layout of main's RTL. The trim's second pass read the routed first pass at a 2.750 ns mean and brought it to 2.479 to 2.941 ns, mean 2.684 ns, before routing its changes (the same early reading as release 1.2's). The ECO rounds' own views:

=============  ==============================  ==============================  ==========================================
Round          At its start                    At its end                      Changes
=============  ==============================  ==============================  ==========================================
func           setup -0.12, hold -0.05         setup +0.29, hold 0.00          102 hold buffers (91 hold endpoints)
guard          setup -0.45 (func, extracted)                                   func paths under 1.0 ns held for shift
shift          shift hold -0.75                shift hold +0.05
touch-up       func setup -0.44, hold +0.05    setup +0.12, hold 0.00          8 setup endpoints, 1 cell resized
antenna                                                                        74 diodes (34 nets)
electrical     setup +0.11, hold +0.05         setup +0.11, hold +0.05
mend           setup +0.11, hold +0.05         setup +0.11, hold +0.05         2 hold buffers
shift mend     shift hold +0.02                shift hold +0.05                1 hold buffer
last antenna                                                                   2 diodes (1 net)
=============  ==============================  ==============================  ==========================================

A round's end view reads its own routing with the parasitics that it loaded, so the func round's +0.29 ns became -0.45 ns once that layout was extracted (the guard's view), and the touch-up round, which reads the shift round's layout extracted, took func setup from -0.44 to +0.12 ns. The session that started the run ended in the antenna round. In the next session the build folder was intact, and the rounds from the antenna round on were run by the ``eco`` recipe's own commands from that round (the rounds before it had finished with the same inputs), and the stamp was written as the recipe writes it.

``make signoff`` in a clean clone of f3b8b55 with that build folder (03:48 UTC on 29 December; make found every stage and the ECO up to date by content): slack 42 of 42, electrical 19 of 19, crossings 10 of 10, equiv 6 of 6, bench 18 of 18, coverage 3 of 3, routing 6 of 6, and the own checks that had run passed (``make clock-report``: core_clk 2.484 to 2.954 ns, mean 2.689 ns). Clocks failed 14 of 16::

    fail slew/func/typ_1p20V_25C: 213.66 ps (at most 150), u_afe_bridge.u_rx_fifo.read_copy[0]$_SDFF_PP0_/CLK; 1 of 10827 pins over

The tree builder had hung that register straight on the afe_clk trunk net ``clknet_3_6__leaf_afe_clock``, whose five leaf buffers span 1.35 mm, where its siblings sit on a leaf net 480 um east. Its clock pin read 346 ps at the slow corner, and the next worst clock pin of the block 188 ps (125 ps typical). The run was stopped after 36 minutes, in DRC, to free the machine for the fix.

29_c (898fbaa, run 29_b's build folder copied). A clock round after the shift mend round gives each clock pin over 0.2 ns of slew at the slow corner a buf_8 of its own, placed on the pin's cell and fed from its net (``flow/eco.tcl``, mode ``clock``). It found only that pin (``eco: clock pin u_afe_bridge.u_rx_fifo.read_copy[0]$_SDFF_PP0_/CLK at 0.3457 ns slew: clkbuf_pin_0 on clknet_3_6__leaf_afe_clock``), rerouted two nets and kept setup +0.11 and hold +0.05 ns in its view. The last antenna round, the report and the GDS followed. The rounds before the clock round were not run again, since the change adds a mode and leaves every other round's code as it was.

Sign-off of 29_c
----------------

``make signoff`` in a clean clone of 898fbaa with a copy of 29_c's build folder, from 05:36 UTC on 29 December. make found every stage and the ECO up to date by their content stamps. Sign-off's checks as they ended, before DRC:

===========  =========  =========================================================
Check        Result     Figure
===========  =========  =========================================================
slack        42 of 42   func setup +0.0845 ns slow, hold +0.0503 ns fast; shift hold +0.0504 ns fast
clocks       16 of 16   the clock round's buffer took the pin under the slew limit
electrical   19 of 19
crossings    10 of 10   STATUS reset levels by the synchroniser entry
equiv        6 of 6
gatesim      24 of 24
mutants      2 of 2     27 of 30, 19 of 20 in control logic
lvs          13 of 13
power        6 of 6
ir           2 of 2     worst 1.27 mV on VSS (0.11% in the IR log)
===========  =========  =========================================================

The own checks beside it passed 22 of 22: core_clk 2.482 to 2.953 ns with a 2.688 ns mean, core skew 0.470 ns slow, gated phase 4.072 ns at worst, least recovery +2.452 ns and least removal +0.175 ns. DRC with the kit's extra decks started at 05:58 UTC and was running when this was written.

Function and CI
---------------

- Function run (``make function``) in a clean clone of fc37035, inside CI: bench 18 of 18, coverage 99.67% of lines and 99.27% of branches, mutants 27 of 30 and 17 of 20 in control logic. The control survivors in the new logic are ``u_synthesizer.stale_active`` stuck at 0 and the condition of ``last_full`` inverted; ``test=held_opening`` and ``test=repeat_whole`` were added for them afterwards (2eec555).
- That CI run ended 8 of 9: the own checks' assertion fault case still named the synthesizer's assertion at line 828, where the repairs had moved it to 921 (``assertion-fault: tests/run_stop_restart.sh failed without naming the assertion after the release``). e4134a3 moves the patch and the expected line.
- ``make bench-lanes8`` on e4134a3: 12 of 12.
- CI (``.ci/run``) on a clean clone of e4134a3 with an empty HOME, beside layout run 29_b: 9 of 9 in 2,184 s (36.4 minutes). Its function run: bench 18 of 18 (504 s), coverage 3 of 3 (714 s), mutants 2 of 2 (1,222 s).
- CI on a clean clone of f3b8b55 with an empty HOME, beside the layout runs: 9 of 9 in 2,957 s (49.3 minutes). Its function run: bench 18 of 18, coverage 3 of 3 (99.67% of lines, 99.27% of branches), mutants 27 of 30 and 19 of 20 in control logic, with the two new tests in the bench. The survivors were 23, 29 and 30 and, in control logic, 93, the mutations that the draw of a19f1ca numbers 22, 28, 29 and 94 (doc/testbench.rst).
