Shiso-EC testbench
==================

The self-checking testbench drives every port of ``shiso_ec`` from models of its neighbours and compares each corrected sample, each cleaned tone and each tap read back over APB with the reference model (``model/shiso_ec_model.sv``), bit for bit. It was written from :doc:`specification` and :doc:`interface`. The bench is ``tb/shiso_ec_tb.sv`` (module ``shiso_ec_tb``) with the line and FFT models in ``tb/shiso_ec_tb_pkg.sv``. Sign-off builds it with Verilator and runs it once for each ``+test=NAME`` entry of ``design.json``.

How the bench is built
----------------------

The stimulus comes from four models of the block's neighbours.

- The line model makes upstream DMT symbols with random 16-QAM points on tones 6 to 63, forms their samples by inverse DFT with a 64-sample cyclic prefix, and passes them through a fixed 128-tap echo path. Five downstream tones and a little noise are added to give the receive samples.
- The AFE model offers one sample pair every eight afe_clk cycles. The receive sample follows its transmit sample by a random phase of 0 to 7 afe_clk cycles, drawn again at each stop and AFE reset. On request it drops ``afe_tx_first`` at position 0 or adds one on a receive boundary (framing errors). The bench can also stop afe_clk.
- The transmitter sends tones 6 to 63 of X(n) on ``tx_tone_*`` a set number of samples ahead of transmit symbol n (300, 24 in ``test=collisions`` and 900 in ``test=long_stop``), or, in its late mode, only while an echo band is passing. A test can hold one constellation at a chosen tone until a chosen burst has reached a chosen tone. The transmitter keeps its own copy of each queued constellation, so a later change of the AFE's numbering does not reach it.
- The line model numbers its symbols modulo 16. A test can make the number of a coming symbol jump by any step (0 repeats a number, 2 skips one), and the AFE model can start a new symbol, renumbered, right after an afe_clk loss.
- The FFT model collects the corrected samples of every receive symbol that the bench saw whole, takes their FFT and delivers the burst 40 to 400 core cycles after its last sample, or a set number of cycles after a chosen sample of the next receive symbol has left. A symbol cut by a gap still gives a burst, from zeros, which the block must flag, unless a test turns these bursts off. The demapper can hold ``dmt_tone_ready`` low for a set time after a chosen tone.

The APB master makes single transfers, and chained transfers in which each setup phase follows the previous access phase with no idle cycle. A read drives a random PWDATA, since PWDATA means nothing on a read.

Three scoreboards check the outputs.

- The sample scoreboard pairs each ``dmt_sample_*`` transfer with the AFE pair that it came from, lets the model compute y(s) for every unflagged sample and compares it. The model's update runs when a burst's TONE_HI leaves adapted, while the block's starts on its acceptance, so while the TONE_HI of a burst n has been accepted and has not left, the model's check of the samples of receive symbol n + 2 and later waits, in order, until it leaves (or a core reset drops it). A run that ends with samples still waiting fails. It also checks the gap flag: it may not clear inside a receive symbol, may not sit on a receive boundary, may not appear without a gap cause in the 2.4 symbols before it, and a lost sample must be flagged.
- The tone scoreboard compares every unflagged tone with the model's Z(k), and checks index, symbol and ``last``. Every tone of a burst must be flagged when its receive symbol was cut by a gap or its constellation is surely not present (below). After tone TONE_HI of a burst without a flagged echo-band tone it runs the model's LMS update, so the model adapts exactly when the block should.
- Lateness is judged for each echo-band tone at its acceptance, from the last sample that had left on ``dmt_sample``. A tone accepted once sample 192 of receive symbol n + 1 had left, or while that symbol carries another number than n + 1, must be flagged. After a flagged echo-band tone every later one of the burst must be flagged. In the runs that set the bench's strict mode, a tone accepted before sample 188 of receive symbol n + 1 had left must not be flagged when nothing else flags the burst.
- An unflagged echo-band tone needs the whole constellation of its own transmit symbol, sent in one unbroken run from its opening tone. For each burst the bench works out from its own records, at tone 0, whether X(n) is surely present, surely not present, or neither. It is surely not present when it came incomplete, or when a core reset, a start, the stale rule, an unlock (unless it carries the number of the last receive symbol completed) or a relock (unless it was opened while unlocked and carries the resynchronizing symbol's number m or m + 1) freed its slot. It is surely present when it came whole and none of these falls in its time, with margins of 20 core cycles at the ports and 1 µs around each gap cause. Near those edges the bench judges nothing, and the model still checks every unflagged tone.
- When a burst that took a slot ends without adaptation while the transmitter's opening tone waits, ``tx_tone_ready`` must have risen 16 cycles after the burst's tone TONE_HI.
- Memory and register checks read echo_tap, tail_coef and sine_tab back over APB and compare them with the model, and read COUNTS and UPDATE_CYCLES. GAP_CAUSE is compared with the model's copy, as described under Gap cause register.

The model keeps receive symbols and constellations by their absolute count, so that a repeated number does not mix two symbols. The bench labels each sample with the number of the transmit symbol that holds its receive boundary, and a resynchronized stretch with its own transmit symbol's number minus one, as the specification gives under Symbols and samples.

In every run the bench also checks that no ready or valid of a domain is high while that domain's reset port is asserted, that PRDATA and PSLVERR are 0 at every apb_clk edge where PREADY is low (test_mode 0), measures the tone and sample latencies (``FIGURE tone_latency``, ``FIGURE sample_latency``), fails an APB access that waits more than 20,000 cycles, and stops at a watchdog of 40 symbols. A run passes when its last line is ``BENCH PASS``. The RTL's own assertions (the synthesizer's error buffer and output queue) fail a run too.

Every run but ``test=scan_mode`` starts with the same power-up. All three resets are asserted together, released once, asserted again, and released in the order core, AFE, APB with random gaps of up to 40 ns. The bench then checks the registers' reset values (GAP_CAUSE included), writes the configuration, sets RUN and loads the sine table as one chain of 256 back-to-back MEM_DATA writes.

Runs
----

``design.json`` lists twelve runs. A run may chain tests (``+test=apb,late_stall``). Sign-off takes at most twelve runs, so the tests of tone flags, constellations and numbering follow one of the short runs each. Before each chained test the bench returns its own state to the start, takes a fresh model and powers up again, while the AFE and line models run on. No test is listed in ``tb/pending``.

Sign-off's bench on the RTL of 3f2598c with main's bench (``signoff run ... --only lock,design,bench``, runs/31_band_stall.rst) passed 18 of 18. The twelve runs took 96 s of CPU together, over the aim of 40 s set in ``design.json``, and sign-off notes runs over that aim. In that run ``test=apb,late_stall,band_stall`` simulated 6.07 ms and took 8.24 s of CPU. Sign-off's goals read these figures from it:

=====================================  =============================  ===============
Figure                                 Printed by the bench as        3f2598c
=====================================  =============================  ===============
Longest update                         ``update_cycles``              18,733 cycles
Core clock stops and restarts          ``core_restarts``              24
afe_clk stops and restarts             ``afe_restarts``               22
Longest sample latency                 ``FIGURE sample_latency``      49 cycles
Longest tone latency                   ``FIGURE tone_latency``        8 cycles
Core cycles a sample                   ``sample_cycles``              26.996
=====================================  =============================  ===============

CI's function run on a clean clone of a19f1ca, with the same RTL and bench, also passed the bench 18 of 18.

The table gives the test that opens each run. The tests chained behind them are under Tone flags, constellations and numbering.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it does and checks
   * - ``test=workload``
     - OFFSET 256, tones 6 to 63, both adaptations on. Two clusters of 11 core stops (0.5 to 4 µs) and 11 afe_clk stops (1.2 to 4 µs), then a core stop of 3.2 symbols that leaves stale constellations in both tx_const slots. The residual echo on the echo band must fall by 6 dB. The final taps are read back with adaptation off and compared with the model, and at least 8,000 samples and 4,000 tones must have been checked. Prints ``update_cycles``, ``core_restarts`` and ``afe_restarts``, and fails below 20 of either. GAP_CAUSE must read 0 after 5 symbols of steady traffic, STOPPED alone after every core stop and CLOCK_LOST alone after every afe_clk stop, and is cleared each time.
   * - ``test=throughput +core_ns=8.387``
     - core_clk at 8.387 ns, so that the AFE gives exactly one sample per 27 core cycles. Over 1,100 samples from the first exact receive boundary no gap may be counted, no AFE sample dropped and no sample take more than 60 cycles. Prints ``sample_cycles``.
   * - ``test=core_reset``
     - Two core resets alone (200 and 260 ns) in mid-traffic, each with a tone on ``dmt_fft_*`` and a constellation on ``tx_tone_*`` waiting in the first cycle after the reset. The core must start again by itself, echo_tap, tail_coef and COUNTS must read as cleared, and GAP_CAUSE must read CORE_RESET alone.
   * - ``test=afe_reset``
     - Two AFE resets alone (200 and 250 ns) in mid-traffic, each with a sample pair waiting in the first cycle after the reset. The echo taps must be kept, each reset counted as a gap, and GAP_CAUSE must read AFE_RESET alone after each reset (no CLOCK_LOST, although the toggle stops for more than 16 core cycles).
   * - ``test=apb_reset``
     - An APB reset alone (200 ns) in mid-traffic, with an ID read in the first cycle after it. The registers must read their reset values, the core must stop and keep its taps, and the next start must copy the new register values. Then an APB reset during an indirect sine_tab write of a different value, after which the word must hold either value. After each APB reset GAP_CAUSE must read 0 once the core has stopped.
   * - ``test=min_resets``
     - Every reset at the specification's minimum of 120 ns, power-up included: an AFE reset in each of the eight afe_clk cycles of a sample slot, a core reset in each of ten core_clk cycles from the AFE's write of a receive sample to the tail FIR's take, the three resets together twice and each pair once, an AFE reset while afe_clk is stopped, an APB reset in each of twelve apb_clk cycles of an indirect read or write, and a core reset in each of twelve apb_clk cycles of two back-to-back indirect reads. An interrupted read must end with PSLVERR or return its word, and the sine table must be whole at the end.
   * - ``test=overflow``
     - The sample output is stalled for 16 samples, twice, until both AFE FIFOs overflow, and each overflow must be counted as a gap and read OVERFLOW alone. Then a missing ``afe_tx_first`` at transmit position 0, which must read FRAMING alone, and after the clear a core reset alone (200 ns), which must read CORE_RESET alone. Then an extra ``afe_tx_first`` on a receive boundary, FRAMING alone again: the receive symbol that ends just before it stays complete, so its burst may have flagged tones only in the echo band (late tones).
   * - ``test=apb``
     - Register rules with ``dmt_tone_ready`` toggling at random: unmapped addresses (0x03C among them), a partial PSTRB, configuration writes while running (every register must read back unchanged, twice), RO* and RW* registers while stopped, field limits and reserved bits, a write to ID, STATUS during a core and an AFE reset, auto-increment and wrap of MEM_ADDR, MEM_WDATA_HIGH kept across other writes and used by two echo_tap writes, twelve back-to-back sine_tab reads, and an RW* read right behind a stop request.
   * - ``test=limits``
     - OFFSET at 31 (the lowest), 512, 200 and 300, with single-tone echo bands at 63 and at 6. The circular update runs alone at CIRC_SHIFT 3 and the tail update alone at TAIL_SHIFT 0. In the last part every tail tap is loaded over APB with tap 5 near 0.25, and each transmit symbol carries differences of 40,000, 65,535 (whose halved value saturates in grad_snap) and −65,535, with full-scale receive samples that saturate the corrected sample both ways.
   * - ``test=collisions``
     - OFFSET 512 with the transmitter 24 samples ahead of ``afe_tx_first``, with ``dmt_tone_ready`` held high and every tone held to a latency of 8 cycles. After each of four adapted bursts six back-to-back echo_tap reads meet the circular update, H is read back and compared, and six more reads meet the next burst. One burst is then delivered 0.88 symbol late, so that its error writes meet the tail FIR's window writes on grad_snap. A core stop falls inside a burst, and the transmitter then writes constellations only while an echo band is passing.
   * - ``test=scan_mode``
     - test_mode 1 with scan_en 0 and afe_clk still: every domain must run on scan_clk, the core must start and the flush must finish.
   * - ``test=gap_cause``
     - GAP_CAUSE alone, in the parts listed under Gap cause register: each cause alone, the access rules, a read and a clear with the core stopped, in reset and without afe_clk, a set meeting a clear, resets during an afe_clk loss, APB resets with an idle core (one inside a read) and in mid-update, causes while the core is stopped, an ordinary stop of 3 µs with the stream running, and two afe_clk losses against one CLOCK_LOST handshake.

Tone flags, constellations and numbering
----------------------------------------

These tests drive the rules of Gap flag on tones, Transmit constellations and Symbols and samples at the edges where a flag, a slot or a number can go wrong. Each one follows a short run in ``design.json``, and ``make bench-lanes8`` runs each of them alone at LANES = 8. On 3f2598c with main's bench, ``make bench-lanes8`` passed 16 of 17, the miss being ``held_opening`` (listed below, runs/31). The last sentence of each row names an RTL on which the test fails, release 1.2's being that of e04266f.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Test (run)
     - Drives
     - Checks, and the fault that it guards against
   * - ``late_stall`` (``test=apb,late_stall``)
     - Both adaptations, bursts delivered 1 or 2 cycles after their receive symbol has left, so that TONE_LO is taken near position 5 of symbol n + 1. The demapper holds ``dmt_tone_ready`` low for 317 sample periods after tone 10, so that the tone path fills and ``dmt_fft_ready`` falls. Then four bursts start 3 to 14 cycles after sample 186, 187, 190 or 191 of symbol n + 1 has left, so that the echo band is taken in one run across position 188 or 192.
     - Every echo-band tone taken after sample 192 has left is flagged, every one before sample 188 is not (strict mode), the stalled burst leaves COUNTS bits 31:16 unchanged, and the samples of the next symbols match the model, which swaps taps only for adapted bursts. The stalled burst must have at least 40 tones taken past position 192, the early bursts at least one before 188 and the late ones at least one after 192. It guards against lateness judged once, at TONE_LO, or after the tone has waited behind a stall. Fails on release 1.2's RTL at LANES = 4 and 8 (runs/29).
   * - ``band_stall`` (``test=apb,late_stall,band_stall``)
     - OFFSET 130, TONE_LO 6, TONE_HI 40, both adaptations, bursts delivered 1 or 2 cycles after their receive symbol has left, ``tx_tone_ready`` watched from the start. After the first burst has ended, the demapper holds ``dmt_tone_ready`` low for 880 sample periods from the acceptance of tone 38, so that tone 39 is offered into the stall and TONE_HI is accepted in time but its cleaned tone leaves only after the stall. 1.5 symbols after that burst's n + 2, a second stall of 1,700 sample periods from the same tone holds TONE_HI's cleaned tone until about 612 samples into receive symbol n + 2, and the next burst's echo band is then taken late.
     - TONE_HI must be accepted before the stall ends and no echo-band tone late (else the case was not reached). Each stalled burst has no tone flagged and is adapted (COUNTS bits 31:16 up by one), and at least 1,000 samples of receive symbol n + 2 are checked against the model, which swaps at R(n + 2). After the second stall some samples must have waited for their check (else the case was not reached). From the start to 1.5 symbols after the first stalled burst's n + 2, ``tx_tone_ready`` is never low while a transmit tone waits. UPDATE_CYCLES stays within 24,192 cycles. It guards against an update, a grad_snap hold or a swap that follows TONE_HI's passage through the tone path instead of its acceptance. Fails on the RTL of 59ab5a6 at LANES = 4 and 8 (runs/31).
   * - ``tx_reset`` (``test=core_reset,tx_reset``)
     - CIRC_ADAPT alone. A core reset of 150 ns right after tone 19 of a constellation is taken, with ``tx_tone_valid`` held on tone 20, which the transmitter sends on after the core has started by itself. The stream locks again before T(n), so receive symbol n is complete.
     - Burst n passes with all 512 tones flagged and COUNTS bits 31:16 unchanged across it. It guards against a constellation whose start was cut by a reset counting as present. Fails on release 1.2's RTL (runs/29).
   * - ``tx_renumber`` (``test=apb_reset,tx_renumber``)
     - Both adaptations. The transmit numbers jump seven times in 17 symbols (+3, +13, +13, +5, +5, +11, +5). One constellation is held at tone 40 until tone 60 of its own burst, so that it completes just after that burst's tone 0.
     - That burst is flagged whole. When a burst that took a slot ends unadapted and an opening tone waits, ``tx_tone_ready`` rises within 16 cycles. ``tx_tone_ready`` is never low for longer than the transmitter's lead of 300 samples, the three bursts after the last jump are adapted, and the taps match the model. It guards against a slot that is still being written at tone 0 and is never freed. Fails on release 1.2's RTL at LANES = 4 and 8 (runs/29).
   * - ``renumber`` (``test=gap_cause,renumber,repeat_constellation``)
     - OFFSET 512, TAIL_SHIFT 14, both adaptations. The transmit numbers skip one (n − 1, n, n + 2), and two symbols later one number is repeated (n, n).
     - Every sample carries the number of the transmit symbol that holds its receive boundary, the receive symbol before the skip and before the repeat is not adapted (its echo band is late), the second symbol of the repeat is adapted, and the taps read back with adaptation off match the model. At LANES = 8 it guards against the d' window of a renamed symbol being written into the grad_snap half that the previous update is reading. Fails on release 1.2's RTL at LANES = 4 and 8 (runs/29).
   * - ``repeat_constellation`` (same run)
     - Both adaptations. A repeated number three times, with a constellation of its own for each of the two symbols. The second one is sent ahead as usual, then held until tone 30 of the first burst (inside its echo band), then until tone 100 (after it).
     - The second burst of each repeat has its constellation and is adapted, and the taps match the model. It guards against the second constellation being written into the slot of the first while the first burst holds it. Fails on release 1.2's RTL (runs/29).
   * - ``long_stop`` (``test=afe_reset,long_stop``)
     - Both adaptations, a transmitter lead of 900 samples and no bursts for cut symbols. While both slots hold constellations whose bursts have not come and the next opening tone waits, software stops the core for 10 symbols with the AFE running on, so the numbers move by 10. After 6.5 symbols the same state is made again, and afe_clk stops for 3 µs, after which the AFE starts a new symbol numbered 14 further on, the number of the older stale constellation.
     - No burst is computed with a constellation sent before the stop or the loss: such a burst is flagged whole. At least three bursts are adapted in the 6.5 symbols after the stop and two in the 3.5 symbols after the loss, and the taps match the model after each part. It guards against stale constellations taken for current ones once the numbers have moved by 9 or more. Fails on release 1.2's RTL, and in its afe_clk part on the RTL of 7e07b0d (runs/29).
   * - ``held_opening`` (``test=overflow,held_opening``)
     - Both adaptations. The transmitter holds the opening tone of X(m) until the core is stopped, and the AFE numbers the next symbol one below m, so that the stream locks again at m − 1 and the symbol after it is numbered m again.
     - The opening tone waits on the port at the start, the burst numbered m after the start is adapted, and every tone matches the model. It guards against the rest of the constellation on the port being written after the start, where its slot would be kept at the relock and the burst numbered m would be computed with it. The burst numbered m − 1 just after the start is noted and not judged, since the specification does not give it its constellation. The receive symbol cut by the stop carries m − 1 too, and its burst comes from the demapper after the start. At its tone 0 it takes the slot of X(m − 1) sent after the start, since a burst takes the older untaken slot of its number, and frees it unadapted. Fails on the RTL of c93dab8 with ``stale_active`` stuck at 0 in ``rtl/synthesizer.sv`` (runs/29).
   * - ``repeat_whole`` (``test=limits,repeat_whole``)
     - TONE_LO = TONE_HI = 63, both adaptations. A repeated number whose second constellation is sent as tone 63 alone, so that it completes on the tone that opened it, with both constellations whole before the first burst of the number.
     - The two constellations differ at tone 63, the second burst is adapted, and every tone and tap matches the model. It guards against a burst taking the newer of two complete slots of its number. Fails on the RTL of c93dab8 with the condition of ``last_full`` inverted (runs/29).
   * - ``update_reset`` (``test=min_resets,update_reset``)
     - OFFSET 202, both adaptations. Three times, as soon as a burst n is adapted (its last echo-band tone out unflagged), afe_rst_n is asserted for 150, 350 or 550 ns. The AFE then starts a new transmit symbol on its next sample, numbered n + 1 again, so that the receive symbol cut by the resynchronization carries n and its 202 flagged samples (q = 886 to 1087) fall in the gradient window while the update of burst n runs.
     - The cut symbol carries n and begins within 20 µs of the adaptation, the update is longer than that symbol, and every unflagged tone and sample after the swap, and the taps read back with adaptation off, match the model. It guards against d' of flagged samples, or of any symbol of the same parity, written into the grad_snap half that an update reads. Fails on the RTL of c93dab8 at LANES = 4 and 8 (runs/30).
   * - ``update_reset_whole`` (``test=collisions,update_reset_whole``)
     - The smallest OFFSET, L − 65, both adaptations. Twice, as soon as a burst n is adapted, an AFE reset of 150 or 550 ns, after which the AFE starts a new transmit symbol numbered n, with its constellation sent. The first whole receive symbol after the resynchronization is then numbered n and begins while the update of burst n holds its half; its window (q ≥ w0, 895 samples after the resynchronization) comes after the update's last tail group.
     - The renumbered symbol's burst and the next one are adapted, and the taps match the model. It guards the grad_snap hold against blocking a symbol whose window does not meet the held half. It passes on the RTL of c93dab8 as well, so it does not show the fault (runs/30).

The tests leave these cases out:

- The bench does not judge the flags of a burst whose constellation falls within 20 core cycles of its tone 0, or within 1 µs of a gap cause or of a relock. The model still checks every unflagged tone there.
- The bench takes the last receive symbol completed before an unlock from its own output, which trails the tail FIR. Near a receive boundary it judges nothing. A core reset does not clear that number in the bench, while the block restarts its own from 0.
- An older constellation of the same number that may still hold a slot is not part of the present or absent judgement. Only the model's comparison catches a burst that takes it.
- At LANES = 8 the four bursts of ``late_stall`` across position 188 or 192 do not fall in the 6-cycle window in which release 1.2's RTL left late tones unflagged, so at LANES = 8 only the stalled burst would show that fault (runs/29).
- An AFE reset that moves the numbers is driven only just after an adaptation (``update_reset``, ``update_reset_whole``); elsewhere only an afe_clk loss and a stop move them.
- No test reaches the eleven cycles after the synthesizer's adaptation decision in which the window of a receive symbol could still write the grad_snap half that the update reads. They are the six cycles until the tail FIR sees ``snap_held`` and the five from a sample's admission to its d' write (runs/30_grad_snap_hold.rst).
- ``band_stall`` drives two stalls, of 880 and 1,700 sample periods, at one TONE_HI (40) and one OFFSET (130).
- ``held_opening`` does not reach its case at LANES = 8, so it is a listed miss of ``make bench-lanes8``. Its stop is written while burst 3's update runs, and a stop ends only with that update, which at LANES = 8 is after transmit symbol 5 has begun. runs/30_grad_snap_hold.rst gives the cause and a trial copy with OFFSET 127, which reached the case at LANES = 4 and 8. The committed test is unchanged.

Where each bench runs
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Bench
     - RTL
     - Synthesized netlist
     - Final netlist
   * - Sign-off bench, all twelve runs
     - sign-off ``bench``, ``coverage`` and ``mutants`` (``make bench``, ``make coverage``, ``make mutants``, CI)
     - sign-off ``gatesim``, from three random starts and from all ones
     - sign-off ``gatesim``, from three random starts and from all ones
   * - The eleven tests of tone flags, constellations and numbering at LANES = 8
     - ``make bench-lanes8``: sign-off's ``bench`` check, one run per test, on a design description that ``tests/tests.mk`` writes from ``design.json`` into ``build/lanes8`` with ``BENCH_LANES=8``
     - not run
     - not run
   * - Stop-restart bench (``tests/stop_restart_tb.sv``)
     - ``make test-stop-restart`` (Icarus)
     - not run
     - ``make test-stop-restart-netlist`` (Icarus, flop outputs delayed 0.1 ns)
   * - Four-state check (``tests/xprop_tb.sv``)
     - ``make test-xprop`` (Icarus)
     - not run
     - not run

Sign-off's gatesim runs only in a full sign-off run (``make signoff``), not in CI. It runs every entry of ``design.json`` on the synthesized and on the final netlist, from seed1, seed2, seed3 and all ones. In ``make signoff`` of release 1.3 (layout run 34, a clean clone of 906b6fa, the RTL of 3f2598c) it passed 24 of 24 on the synthesized netlist and on that run's final netlist (runs/34_sram_diodes.rst).

The stop-restart bench makes 24 stops and restarts of the core clock with indirect accesses between them and measures both phases of the root gate's output. It has no reset, no afe_clk stop and no sample traffic. ``make signoff`` runs it and the four-state check among its own checks, which passed 22 of 22 in ``make signoff`` of layout run 30. Its shortest high and low phase was 50.0% on the RTL and on the final netlist in the sign-off of release 1.0 (72055da, runs/22_release_1_0.rst) and of release 1.1 (5b20d18, runs/24_gap_cause_eco.rst). The records of later runs give only the own checks' count.

Both Icarus benches print a line ``NAME: resets released`` once every reset is high, and ``tests/judge_run_log.sh`` judges their logs. Before that line the synthesizer's two assertions and the update engine's unique case see pipeline registers that have no reset and are still unknown in four-state simulation, so Icarus reports them at the first gated edge, 4.167 ns into the run (three reports); the judge counts and prints them but does not judge them. From the release line on, any ERROR or WARNING that Icarus prints fails the run, as does a missing release line, a missing PASS line or any FAIL line. ``make test-stop-restart-fault`` and ``make test-xprop-fault`` also run each bench on ``tests/faults/assertion_after_reset.patch``, an assertion that fails at every gated edge after the core reset, and must see the run fail and name that assertion. The netlist run has no RTL assertions; its log goes through the same judge.

Resets and the sustained workload
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Case
     - Where
     - RTL
     - Final netlist
   * - Each reset alone, in mid-traffic
     - ``test=core_reset``, ``test=afe_reset``, ``test=apb_reset``
     - yes
     - yes (gatesim)
   * - An access in the first cycle after each reset ends
     - ``test=core_reset`` (a tone and a constellation), ``test=afe_reset`` (a sample pair), ``test=apb_reset`` (an ID read)
     - yes
     - yes (gatesim)
   * - Each reset at its minimum length (120 ns), alone
     - ``test=min_resets``
     - yes
     - yes (gatesim)
   * - The resets together at minimum length
     - ``test=min_resets``: all three twice and each pair once, and the power-up of the same run
     - yes
     - yes (gatesim)
   * - From a random start state
     - power-up of every run in gatesim, from three random starts and from all ones
     - no, see below
     - yes (gatesim)
   * - In each cycle of a transfer between clocks
     - ``test=min_resets``: AFE reset in each afe_clk cycle of a sample slot, core reset in each core_clk cycle of a sample crossing, APB reset and core reset in each apb_clk cycle of an indirect access
     - yes
     - yes (gatesim)
   * - Sustained workload, at least 20 stops and restarts of each clock, no mismatch outside flagged gaps
     - ``test=workload``
     - yes
     - yes (gatesim)
   * - Gated-clock phases at least 45% of a period
     - stop-restart bench
     - yes
     - yes

A start from a random state is missing from the RTL runs. Verilator starts every RTL register at zero, and the bench may not reach inside the design, so in sign-off only gatesim's random and all-ones starts give it. No run in ``design.json`` starts the RTL from a random state. ``test=min_resets``, ``test=core_reset``, ``test=afe_reset`` and ``test=apb_reset`` ran once outside the bench's list, on the RTL of ece66bb built at -O0 with ``+verilator+rand+reset+2 +verilator+seed+7`` (``build/tests_dev/dev0``), and all four passed. The resets in ``test=min_resets`` are also placed at random times in running traffic, which gives a random state at each reset.

Within a transfer, the sweeps cover the AFE FIFO crossing and the APB indirect access crossing. No sweep in the bench places a reset in each cycle of the flush handshake or of a STATUS bit's crossing. A probe outside the bench (``runs/probes/flush_sweep.sh`` with ``runs/probes/flush_sweep.patch``) placed resets across the flush handshake on the RTL and bench of 72055da, so that every state of the bridge's core side and the AFE side's WAIT, FLUSH and HUNT met one, and the run passed with the bench's traffic checks after every gap (runs/22_release_1_0.rst). The probe reads the handshake state from inside the design, which the bench may not, so it is not in ``design.json``. The STATUS bits' crossings have no such sweep.

Gap cause register
------------------

The model keeps the value that GAP_CAUSE (0x030) must read. The bench tells it each cause that it makes, together with what decides whether the cause counts (the core clock running, the stream in CORE_RUN, the AFE reset seen by the core), and each accepted write and APB reset. A check reads GAP_CAUSE, compares all 32 bits with the model and then clears the bits that it read, so a cause that arrives after the read stays for the next check. An unexpected bit is therefore seen at the latest by the next check of the same run.

``test=gap_cause`` holds the cases that the traffic runs cannot reach. Its parts run in the order below. The sample stream starts only at the first transmit boundary after the core starts, about 250 µs in, so every part before the APB reset in mid-update runs with the AFE side still hunting for ``afe_tx_first``. The findings E1 to E6 are those of the ECO round of :doc:`design_review`. E4 and E5 concern the physical ECO and have no bench test.

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - Part of ``test=gap_cause``
     - Must read
     - Finding
   * - Power-up with apb_rst_n released first, afe_rst_n 100 ns and core_rst_n 200 ns later
     - CORE_RESET and AFE_RESET
     - E2
   * - Writes of all ones with PSTRB 0111, 1110, 0001 and 0000, then a full write of bit 4 with bits 31:6 set
     - PSLVERR and PRDATA 0 for each partial write, nothing cleared. Then AFE_RESET alone, and the register reset values.
     - none, register rule
   * - afe_clk stopped for 1.5 µs while the core runs, read and cleared during the stop
     - CLOCK_LOST alone, then 0 during the stop and after the clock returns
     - E2
   * - Core reset alone (600 ns), read and cleared during the reset
     - CORE_RESET alone, then 0 during the reset and after the core has started again. CLOCK_LOST was recorded and cleared just before, so a toggle left at 1 would show here.
     - E2, E3
   * - Core reset (300 ns) 60 ns after afe_clk stops, before the loss is declared
     - CORE_RESET alone, and 0 after the clock returns
     - E3
   * - AFE reset alone (400 ns)
     - AFE_RESET alone
     - E6
   * - AFE reset (300 ns) 40 ns after afe_clk stops
     - AFE_RESET alone, which is left set, and AFE_RESET alone again after the clock returns
     - E6
   * - APB reset alone (200 ns) with an idle core, after the acknowledged CLOCK_LOST above. It is asserted 2 ns into the access cycle of a GAP_CAUSE read, whose response register then holds AFE_RESET.
     - PREADY, PRDATA and PSLVERR 0 at the edge that would have ended the read. Then 0 after the release and 0 after the core has stopped.
     - E3, E6, and the register rule
   * - Software stop, GAP_CAUSE read in the setup cycle right after the CONTROL write's access cycle, then read and cleared while stopped
     - STOPPED alone, already in that first read
     - E2
   * - Set meets clear: with the core stopped, an AFE reset falls between two apb_clk edges and a read or a clear of AFE_RESET is taken 1 to 7 edges later, once with a read and once with a clear at each delay
     - At every delay exactly one of the read and the clear sees the bit, and from the fourth edge on the read sees it. Both outcomes must occur. No other bit is set.
     - E2, and the register rule
   * - afe_clk stopped for 2 µs while the core is stopped and back before the restart
     - 0 during the stop and after the restart
     - none, stopped core
   * - afe_clk stopped while the core is stopped and still absent at the restart
     - STOPPED alone after the stop, 0 during it, CLOCK_LOST alone 2 µs after the restart
     - none, stopped core
   * - APB reset (400 ns) 2 µs after the first adapted burst, with afe_clk stopped 20 ns before it, so that the CLOCK_LOST request is raised during the reset and still waits at the release. A read is taken at the sixth apb_clk edge after the release and a clear of CLOCK_LOST is chained behind it, at the eighth, where the request falls. STATUS.RUNNING must still be set after that, which shows that the drain waits for the update.
     - CLOCK_LOST alone in the read at the sixth edge (the specification sets it at the fifth), then 0, and 0 after the core has stopped (no STOPPED)
     - E3, E6
   * - Ordinary stop of 3 µs with the stream running. The AFE must be refused at least once during the stop, which shows that the FIFOs filled.
     - STOPPED alone 5 µs after the restart
     - E1
   * - afe_clk lost twice in one APB reset (about 830 ns). ``dmt_sample_ready`` is held low from 300 ns before the reset, so the drain that the reset starts cannot end and the core clock runs on. afe_clk stops 20 ns before the reset, runs again from 300 ns to 500 ns into it and stops again, so the request of the first loss is still waiting when the second is declared. Read at the sixth edge after the release and clear at the eighth, as above.
     - CLOCK_LOST alone at the sixth edge, then 0 after 500 ns, with STATUS.RUNNING still set
     - none, handshake
   * - afe_clk lost in an APB reset (about 620 ns) and again in the return of its handshake. As above, but the second stop follows the afe_clk rise that comes 12 to 41 ns after an apb_clk fall, and the release is placed 60.5 ns after that fall. The second loss is then declared between 20 and 57 ns after the fifth edge after the release, while the core sees the acknowledge high.
     - CLOCK_LOST alone at the sixth edge, cleared at the eighth, and CLOCK_LOST alone again 500 ns later
     - none, handshake

The other findings are covered in the traffic runs:

- E1: every one of the 24 core stops of ``test=workload`` (22 of 0.5 to 4 µs, one of 3.2 symbols and the last one) must read STOPPED alone, and each stall of ``test=overflow`` OVERFLOW alone. In the clusters the stops come every few microseconds, and after each gap the AFE side hunts for the next ``afe_tx_first`` (up to one symbol), so most of these stops meet an AFE side that is not writing. Only a few of them fill the FIFOs. A copy of ``rtl/gap_cause.sv`` that counts every overflow failed at three of them (runs/24_gap_cause_eco.rst).
- E2: each core reset of ``test=core_reset`` must read CORE_RESET alone, and each afe_clk stop of ``test=workload`` CLOCK_LOST alone.
- E3: in ``test=overflow`` a framing error is read and cleared, and the core reset that follows must read CORE_RESET alone. It is the first of the run's two framing errors, so a toggle would be left at 1 there.
- E6: each AFE reset of ``test=afe_reset`` must read AFE_RESET alone, and the APB resets of ``test=apb_reset`` must leave 0 once the core has stopped.

Six edited copies of ``rtl/gap_cause.sv``, each run through the sign-off bench, were each caught by ``test=gap_cause`` or by the GAP_CAUSE checks of the traffic runs (runs/24_gap_cause_eco.rst).

Some parts of ``gap_cause`` are not reached by the bench.

- A second cause of the same kind that comes while the first one's request is still in its handshake joins it or waits in ``pending``. Only the two APB resets at the end of ``test=gap_cause`` make one, for CLOCK_LOST. Without an APB reset two declared losses are at least 20 core_clk edges apart (four toggles to be present again, then 16 quiet cycles), while the core sees the handshake return at most 18 edges after the edge that raised its request. For FRAMING, runs/24_gap_cause_eco.rst works through why a second request cannot meet the first one's handshake (mutant 22 of release 1.1's draw). OVERFLOW and FRAMING are masked by ``gap_active`` from the drain that an APB reset starts, so no test holds one of their requests with an APB reset.
- A core reset that drops a request before the APB side has taken it is not placed on purpose. The outcome depends on the cycle (the specification allows the cause to be lost), so the bench could only accept both.
- The APB reset with a request pending raises the request during the reset. An APB reset that starts after the APB side has seen a request but before the core has dropped it is not placed on purpose.
- The lags of the core causes are checked only as set by the next read, at least 1 µs after the cause. The lags of STOPPED (one edge) and AFE_RESET (third edge) are checked to the edge, as is the fifth edge at which a pending request is taken after an APB reset. The lag of CORE_RESET is not.
- Whether each core stop of ``test=workload`` filled the AFE FIFOs is not checked, and most did not. Only the ordinary stop of 3 µs in ``test=gap_cause`` shows it, from the AFE's refused transfers.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic, and numbers each draw afresh for its RTL. CI's function run on a clean clone of a19f1ca (the RTL of 3f2598c and main's bench) caught 27 of 30 and 19 of 20 in control logic. Each survivor was read against the specification and found unable to change an output:

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 52

   * - Number
     - Draw
     - Mutation
     - Why it cannot change an output
   * - 22
     - all
     - ``chain_add`` of lane 3 stuck at 0 (``rtl/fir_lane.sv``)
     - Lane 3 is the west end of the sum chain and its sum input is tied to zero. In its chain cycle the product register holds the product of the idle cycle after tap 23, which is zero because the issue pacing keeps tokens at least 25 cycles apart, so the lane adds zero either way.
   * - 28
     - all
     - ``chain_upper`` of lane 3 stuck at 0
     - For the reason given for 22. One cycle later the upper half adds the upper bits of that zero product instead of the zero sum input.
   * - 29
     - all
     - bit 2 of ``AFE_WAIT`` inverted, so ``AFE_WAIT`` becomes ``AFE_HALT`` while the AFE side sees the core in reset (``rtl/afe_bridge.sv``)
     - The two states differ only in ``overflow_flag``, and both are left only through ``AFE_FLUSH``. The flag falls on the same afe_clk edge that raises the flush acknowledge, both cross through two-stage ``bit_sync``, and the core reads the flag only in ``CORE_RELEASE`` and ``CORE_RUN``, which it reaches only after it has seen the acknowledge. By then the flag reads zero.
   * - 94
     - control
     - the enable of the ``acc_select`` copy (``state == IDLE && request_seen``) inverted (``rtl/apb_core_port.sv``)
     - ``hold_select`` changes only on the apb_clk edge that raises the request and then holds until the core has answered and dropped busy. The two-stage request synchronizer lets the mutant register take the new value at least one edge before the capture edge, and it keeps that value through the access, so each access sees the same select.

The same four mutations have survived every draw since 32bb38e, under that draw's numbers: 22, 28, 29 and 93 over 32bb38e (runs/22_release_1_0.rst), 23, 29, 30 and 93 over release 1.1's RTL (runs/24_gap_cause_eco.rst), and 23, 29, 30 and 94 on 277fbce (runs/30_grad_snap_hold.rst). Release 1.1's own draw over the gap cause logic, and the reasons for its seven survivors, are in runs/24_gap_cause_eco.rst.

Coverage
--------

CI's function run on a clean clone of a19f1ca reached 99.68% of lines and 99.26% of branches. The three branches below cannot be reached by any input. In the function run on release 1.1's RTL they were the only points not reached, at 99.67% of lines (1,494 of 1,499) and 99.55% of branches (667 of 670, runs/24_gap_cause_eco.rst). Branch coverage has been lower since the RTL repairs (99.27% on fc37035, runs/29_rtl_repairs.rst), and the further points that main's runs do not reach have not been listed. The line numbers are those of 3f2598c's RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Not reached
     - Reason
   * - ``rtl/afe_bridge.sv:133-134``, overflow in ``AFE_HUNT``
     - Both FIFOs are empty in ``AFE_HUNT``. The flush has just cleared them, the AFE side sees the cleared read pointers no later than the end of the request, and the one pair written in ``AFE_HUNT`` moves the state to ``AFE_RUN`` in the same cycle. A ready is therefore never low in ``AFE_HUNT``, and an overflow needs a low ready.
   * - ``rtl/apb_bank.sv:410``, ``default`` of the register write case
     - A local write reaches the case only for a mapped, writable register without a local error, and the case lists all six such registers. ID, STATUS, UPDATE_CYCLES, COUNTS and MEM_RDATA_HIGH are read-only, MEM_DATA needs the core, and every other index is unmapped.
   * - ``rtl/run_control.sv:187-188``, ``default`` of the state case
     - The state register is only ever given the seven named codes, so code 7 never occurs. The arm returns the sequence to ``STOPPED`` if it did.

Sign-off leaves out the points that it finds in constant functions or in code that constants switch off, 8 of them in the coverage run at ece66bb (runs/14_rtl_register_names.rst). Among the points that showed no count in that run and are not in its list are both saturation arms of ``saturate`` in ``rtl/synthesizer.sv`` and of ``saturate_32`` and ``saturate_16`` in ``rtl/update_engine.sv``. Whether the runs reach them has not been checked by other means.
