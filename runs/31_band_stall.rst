Update on TONE_HI's acceptance after a demapper stall
=====================================================

The RTL of runs/30_grad_snap_hold.rst let a stall of ``dmt_tone_ready`` after the echo band delay the update of an adapted burst. This record gives the cause, the mend, the bench runs and the layout run that carries it.

Cause
-----

``rtl/synthesizer.sv`` let an accepted FFT tone into its pipeline only while fewer than 8 tones were between the pipeline's entry and the output transfer (``pipe_count < CREDITS``). While ``dmt_tone_ready`` was low, the output register and the queue of 7 filled, and the last tones accepted waited in the input register and the two-entry skid buffer. ``adapt_hold`` was set from ``s1_adapt`` and ``burst_valid`` (``s6_valid & s6_adapt``) started the update engine, so both followed TONE_HI's passage into the pipeline after the stall, not its acceptance. With TONE_HI accepted just before a long stall, the broadcast ended after R(n + 2), the swap waited for R(n + 3), receive symbol n + 2 was corrected with the older taps, and the next burst's circular update waited behind the late update, so its tx_const slot stayed taken and ``tx_tone_ready`` stayed low for the opening tone of X(n + 3).

Mend
----

- The FFT port is credit-based. ``dmt_fft_ready`` (a register) is set only while the tones in the input register, in the pipeline and in the output queue and register, with one more for the cycle in which ready is already high, number fewer than ``CREDITS`` = 10. Ready assumes that a ready cycle brings a tone and counts no tone leaving, so at most 10 tones are ever between the input register and the output transfer.
- Every tone in the input register enters stage 2 on the next cycle (``enter = fft_in_valid``). The skid buffer behind the FFT input register is gone, and the queue behind the output register holds 9 tones. The tone registers of a stall are the same eleven as before: input register, queue of 9 and output register (before: input register, skid buffer of 2, queue of 7, output register).
- The adaptation decision (``s1_adapt``) and the grad_snap hold (``adapt_hold``) therefore come on fixed edges after TONE_HI's acceptance, whatever ``dmt_tone_ready`` does: the tone is in stage 2 after the first edge, ``adapt_hold`` is set on the second and the update engine takes ``burst_valid`` on the seventh. The latency with ``dmt_tone_ready`` high stays 8 cycles, and back-to-back tones are still taken at one a cycle (8 tones in flight, plus the ready cycle, against 10 credits).
- doc/specification.rst (Tone path) and doc/integration.rst say so. The README's open item on a stall of over about 1,660 sample periods, which was this fault, is gone with the mend.

Bench
-----

New test ``band_stall`` (doc/testbench.rst): OFFSET 130, TONE_LO 6, TONE_HI 40, both adaptations, bursts 1 or 2 cycles after their receive symbol, ``tx_tone_ready`` watched. After the first burst has ended, ``dmt_tone_ready`` goes low for 880 sample periods from the acceptance of tone 38. The test requires TONE_HI accepted before the stall ends and no late echo-band tone (else the case was not reached), the burst adapted with no tone flagged, at least 1,000 samples checked by the model from the burst's end to the end of burst n + 2, and ``tx_tone_ready`` never low while a transmit tone waits.

All runs below are sign-off's bench check (``signoff run ... --only bench``, Verilator 5.046) on a design description made from design.json with the run list replaced, on four CPUs beside the layout run.

- The test alone on the RTL of 59ab5a6 (before the mend, with 3f2598c's bench): fails at LANES = 4 and 8. The stall met burst 2, TONE_HI was accepted 199.249 µs before the stall ended, then ``tx_tone_ready low for symbol 4 tone 8 near the transmit boundary`` at 917.620 µs (three reports, the bench's limit) and ``sample mismatch at index 5440 symbol 4 q 958: expected -30 got -27`` and on through receive symbol 4, which is n + 2 for burst 2. LANES = 8 fails with the same first reports.
- The test alone on the RTL of 3f2598c: passes at LANES = 4 and 8 (6,006 samples and 2,560 tones checked, 5 adapted bursts, 4 swaps, 1.636 ms simulated).
- Sign-off's bench with ``band_stall`` chained after ``test=scan_mode`` (3f2598c): 17 of 18. That run's ``band_stall`` never started a burst and ended on the watchdog after 19.7 ms, because a run that begins with ``scan_mode`` stays in test mode throughout (``scan_mode_run``). The test now follows ``test=apb,late_stall`` (081a3d1); that run alone passes (5.085 ms simulated, 6.1 s of CPU), the stall meeting burst 16.
- ``make bench-lanes8`` (081a3d1's tree, ``band_stall`` added to its list): 16 of 17. ``band_stall`` passed at LANES = 8; the miss is ``test=held_opening``, the listed miss of runs/30 (``stop after transmit symbol 5 had begun, so the case was not reached`` at 1232.062 µs).

Trials of longer stalls, and the bench's sample check
-----------------------------------------------------

Two copies of ``band_stall`` in a trial copy of the tree outside the repository, each alone at LANES = 4 on 3f2598c's RTL by sign-off's bench check: a stall of 1,700 sample periods at TONE_HI 40, and the same at TONE_HI 63. Both failed, with 30 sample mismatches each, all in receive symbol 4 (n + 2 for the stalled burst 2) at q = 958 to 988, where the transmit difference gives the tail taps their weight (``sample mismatch at index 5441 symbol 4 q 959: expected 56 got 55``). Receive symbol 5 and later matched. The bench ran the model's update when TONE_HI's cleaned tone left on ``dmt_tone_*``, which after a stall of 1,700 sample periods is about 612 samples into receive symbol n + 2; the model therefore had no broadcast pending at R(n + 2) and swapped at R(n + 3), while the block, whose update started on TONE_HI's acceptance, swapped at R(n + 2) as the specification requires. The later burst of those trials had its echo band flagged late (35 and 58 tones), as the specification requires of a burst taken after position 192.

The bench was mended for it (84069dd): while the TONE_HI of a burst n has been accepted and has not left, the model's check of the samples of receive symbol n + 2 and later waits, in order, until it leaves; a core reset, which drops the tones in flight, releases them, and a run that ends with samples waiting fails. ``band_stall`` then stalls a second time, for 1,700 sample periods, requires at least 1,000 checked samples of receive symbol n + 2 after each stall (a count of that symbol's own checked samples, since after the second stall 613 of them are checked when TONE_HI leaves) and some samples that waited after the second.

- ``band_stall`` alone on the RTL of 59ab5a6 with this bench: fails at LANES = 4 (261 errors) and 8 (378 errors), first ``tx_tone_ready low for symbol 4 tone 8 near the transmit boundary`` at 917.620 µs.
- Sign-off's bench on the RTL of 3f2598c with this bench (``signoff run ... --only lock,design,bench -j 3``, beside the layout run and CI): 18 of 18, the runs 96 s of CPU in all. The workload's figures are unchanged: 18,733 update cycles, 24 core and 22 AFE restarts, latencies 49 and 8, 26.996 cycles a sample. In ``test=apb,late_stall,band_stall`` the stalls met bursts 16 and 20; 0 samples waited after the first and 613 after the second; 8 bursts adapted, 7 swaps, 6.071 ms simulated.
- ``make bench-lanes8`` with this bench: 16 of 17, ``band_stall`` passing (bursts 2 and 6, 613 samples waited after the second stall, 2.622 ms simulated) and the listed miss ``test=held_opening``.

Layout run 31
-------------

This machine had none of the earlier runs' build folders, so run 31 began from an empty build folder. ``make final FLOW_THREADS=12`` ran in a clean clone of 3f2598c from 18:55 UTC on 30 December. The clone then moved to a19f1ca, which changes no flow input (8bb3c3e gives each ECO round and each extraction between rounds a stamp of its own, so that a run stopped between rounds goes on from the first round without one), and ``make eco FLOW_THREADS=12`` ran in the same build folder from 21:00 UTC, finding every base stage up to date by its content stamp.

- Stage times: synthesis 1.7 min, global placement 4.5 min, detailed placement 1.1 min, tree 5.4 min, global route 7.5 min, detailed route with the clock trim 1 h 36 min, report 5 min; the base layout was done at 21:00 UTC.
- Global route: no overflow (Metal2 56.8%, Metal3 61.5% of resources). Its repair left setup at -0.031 ns at one endpoint, ``u_synthesizer.rr_low[23]`` (the tone path's first multiply stage), and hold at +0.080 ns with 136 hold buffers, in the flow's view (estimate, ``5_1_grt.log``).
- Detailed route: each of its routings, the first and those after each step of the clock trim, ended with 0 violations. The trim's pass 1 read the routed core_clk mean at 2.381 ns against the 2.700 ns target, put in 28 branch delay cells and read 2.604 to 2.971 ns (mean 2.732) after routing them; pass 2 took four tree delay buffers out, kept 3 branch delay cells, and read the routed core_clk at 2.505 to 2.940 ns, mean 2.703 ns.
- ECO func round, on the base layout extracted as sign-off extracts it: setup -0.42 and hold -0.05 ns at its start, setup +0.156 and hold +0.050 ns after its repair (190 hold buffers). Shift round: shift hold -0.60 ns at its start.
- Shift round: hold +0.05 ns at its end. Touch-up: setup -0.53 and hold +0.04 ns at its start, +0.07 and +0.01 ns at its end. Antenna round: 0 net and 0 pin violations. Electrical round: setup +0.06, hold +0.01 at its start. Mend round: setup +0.06 and hold +0.05 ns after it (2 hold buffers); the last shift hold round: shift hold +0.05 ns (1 hold buffer); clock round: setup +0.06 and hold +0.05 ns; the last antenna round: 0 net and 0 pin violations. All of these are the rounds' own views (estimates).
- ``make eco`` ended with status 0 at 23:31 UTC on 30 December, every round's stamp and the ``eco`` stamp written (2 h 31 min for the rounds). ``make signoff`` on it did not fit in the session; run 31 has no sign-off figures yet.
