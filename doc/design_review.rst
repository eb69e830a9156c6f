Design review
=============

The plan's review findings are listed below (rows R1 to R12, then S1 to S4), each with its fix and the test or run that covers it. Later changes of the architecture were reviewed in the same way, with their findings in the sections after the table.

The results of rows R1 to S4 are those of ``make signoff`` of release 1.2 (824f6e9 on layout run 26_attempt_1_7, runs/28_release_1_2_closing.rst), except R9, which rests on runs/lanes.rst. The bench rows passed in sign-off's bench (18 of 18) and, on the synthesized and final netlists, in its gatesim (24 of 24). The layout rows passed in the own checks (22 of 22) and in sign-off's clocks (16 of 16). Main's RTL (3f2598c) passes sign-off's bench 18 of 18 (runs/31_band_stall.rst) and is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With OFFSET at 200 the tail FIR needs d(s) = x(s) − x(s − 1024) after the transmit boundary, but a 512-sample ring used as a delay line has overwritten x(T + 64) 512 samples before it is read. This happens at every offset.
     - high
     - tx_ring captures the first OFFSET body samples of each transmit symbol and returns them 1024 samples later. d is zero outside transmit positions below OFFSET, the lane shift register is cleared at each receive boundary, and the gradient window in grad_snap is taken from d. OFFSET is bounded to LANES × 24 − 65 through 512.
     - ``test=workload`` and ``test=limits`` at the lowest, a middle and the highest OFFSET, with an echo path longer than the cyclic prefix. Every corrected sample is compared bit-exactly with the model, which forms d from x(s − 1024), so a ring read that does not return the sample written 1024 samples earlier shows as a mismatch. ``test=workload`` also checks that the residual echo on the echo band falls by at least 6 dB.
   * - R2
     - The gated-clock pulse goal (45% of a period) had no figure, because neither the sign-off testbench nor any port sees the root gate's output, so the goal check would fail on every run.
     - high
     - The goal is not held in the limits. The stop-restart bench probes the root gate's output on the RTL and on the final netlist, and ``make signoff`` fails on a phase under 45% of the period.
     - ``tests/stop_restart_tb.sv``, which must be seen to fail once with the root gate's latch replaced by a plain AND and the enable changing mid-phase.
   * - R3
     - An AFE reset alone moves the write pointer from Gray 1011 to 0000 under a live synchronizer. The core samples 1001, reads a consumed slot again and then two stale ones, and no gap is flagged. A core reset alone makes the core see 13 words in an 8-word FIFO.
     - high
     - A core or AFE reset alone is a gap cause. Each side's reset state reaches the other through ``bit_sync``, the running side stops at once, and the pointers are cleared only by the flush handshake after both resets have ended.
     - ``test=core_reset``, ``test=afe_reset`` and ``test=min_resets``, each reset at its minimum length. ``test=min_resets`` starts a core reset in each of the 10 core_clk cycles after the AFE writes a receive sample into the FIFO. The read side is not swept cycle by cycle. No sample may be delivered twice or lost unflagged, and the transmit and receive pairing must hold.
   * - R4
     - In shift mode every register ends a path from a reset port and must arrive within 1.2 ns of the scan_clk mean, but the core registers arrive at about 3.3 ns and the APB bank at about 0.8 ns.
     - high
     - The scan_clk legs of the AFE and APB clock muxes carry a delay ahead of the mux, matched to the core branch. The functional trees are not changed.
     - ``make clock-report`` (``scripts/clock_report.tcl``), whose shift rows give scan_clk arrival per domain (minimum, mean, maximum) on the final layout at both corners and fail outside 1.2 ns of the mean, and sign-off's ``port_skew`` items in shift. Both run in ``make signoff``.
   * - R5
     - At OFFSET 400, running the circular update after the tail update kept X(k) of symbol i in use until 877 to 1,677 cycles after symbol i + 2 had started. ``tx_tone_ready`` then stayed low across the transmitter's own boundary and the two tx_const slots overflowed.
     - medium
     - The update engine runs the circular update first, as soon as the last echo-band tone of the burst has been accepted, which frees X(k) about 120 cycles after the burst.
     - ``test=collisions`` at the highest OFFSET (512) with the transmitter 24 samples ahead of ``afe_tx_first``, asserting that ``tx_tone_ready`` is never low across the transmitter's own boundary, and ``test=workload`` reading H(k) back over APB and comparing it with the model.
   * - R6
     - The FIFO depth was not given. With the AFE offering a sample in every afe_clk cycle, a 16-word FIFO stays full and each sample waits 15 × 27 cycles, for a latency of about 475 cycles against the limit of 400.
     - medium
     - Both AFE FIFOs have 8 words, for a worst case of 259 cycles. The throughput figure comes from a line-rate run with core_clk at 8.387 ns, where the AFE delivers exactly one sample per 27 core cycles.
     - ``test=throughput``, which prints ``sample_cycles`` and ``sample_latency`` and fails on any overflow, gap or mismatch. A build with 16-word FIFOs must fail the latency goal.
   * - R7
     - The area estimate used a flip-flop without scan. At 63.5 µm² (the smallest scan flip-flop) the 8,800 flip-flops give 0.79 mm² of cells, which with the SRAMs fills a 3,160 × 630 µm core to about 57%.
     - medium
     - Utilization is counted after scan replacement. The outline is derived again from the first synthesis, in place of the plan's 3,290 × 660 µm.
     - ``make check-floorplan`` in CI, reading utilization from the placed, scan-replaced database, and ``make check-outline`` on the final database in ``make signoff``.
   * - R8
     - At least 9,000 core flip-flops over 8 chains give 1,125 a chain, over the planned 1,100, and at LANES = 8 the lanes alone hold 9,216.
     - medium
     - Sixteen chains (14 core, one AFE, one APB), none longer than 1,000 flip-flops at any LANES.
     - ``make check-floorplan`` in CI (chain lengths and domains), and ``make scan-shift`` through every chain on the final database in ``make signoff``.
   * - R9
     - The kit has no full-adder cell, so a 16x16 multiplier costs about 930 cells. The four gradient multipliers alone exceed the update engine's 3,500-cell estimate, and the design comes to about 34,300 cells at six lanes.
     - medium
     - The unit estimates are raised (update engine 5,600, synthesizer 3,100, lane 3,700). LANES is set to the value whose measured count is nearest 32,000, and runs/lanes.rst gives the count for each value tried.
     - Cell count per unit and per LANES from the first synthesis (runs/lanes.rst).
   * - R10
     - With registers on both sides of each SRAM a read takes two edges, so the tone path has 7 stages. An arbitration register ahead of echo_tap or tx_const makes it 8, and a lost arbitration 9.
     - medium
     - The arbitration mux sits ahead of the input register, which is also the SRAM address register. The synthesizer has priority on echo_tap and tx_const, and no product is wider than 18x16.
     - ``tone_latency`` from ``test=collisions``, in which engine read-modify-writes and tx_tone writes meet an echo-band burst.
   * - R11
     - A clock gate's own delay and the buffers below it put its registers about 0.85 ns after an ungated register at 2.4 ns, so the 2.4 to 3.0 ns window cannot hold both. The run controller ahead of the root gate arrives 1.2 to 2 ns early, and its reset release then fails removal at the fast corner.
     - medium
     - The window applies to register and SRAM clock pins, and the gates sit upstream of it. The run controller's branch has its own delay after the split.
     - ``make clock-report``, whose func rows give the arrival at every register and SRAM clock pin at both corners and fail outside 2.4 to 3.0 ns at the slow corner, and ``make reset-timing`` (``scripts/reset_timing.tcl``), recovery and removal at every reset endpoint in both modes at both corners. Both run in ``make signoff``.
   * - R12
     - With the real macro widths tail_coef lay near x = 1,240 µm while the lanes span about 1,010 to 3,140 µm, so one leg of the coefficient broadcast was 1,900 µm long.
     - low
     - tail_coef is placed over the middle of the lane row, and tx_ring beside the AFE bridge.
     - ``make broadcast-report`` (``scripts/broadcast_report.tcl``), the length, span and worst setup slack of the broadcast nets, run in ``make signoff``.
   * - S1
     - Transmit samples are 16 bits, but d(s) needs 17 (20,000 − (−20,000) = 40,000). A 16-bit lane and a half-word in grad_snap wrap or saturate it, giving a wrong correction and gradient, and a model of the same width agrees with the error.
     - high
     - d is 17 bits through the lane shift register, and the lanes use 17x16 multipliers. grad_snap stores d' = sat16((d + 1) >>> 1), so the effective tail step is 2^(1 − TAIL_SHIFT).
     - ``test=limits`` with x(s) = 20,000 and x(s − 1024) = −20,000, checked bit-exactly against the model.
   * - S2
     - After a core stop of several symbols, tone bursts could not be matched to their transmit constellations, because no port carried a symbol number.
     - high
     - A 4-bit symbol number is carried on ``afe_tx_symbol``, ``tx_tone_symbol``, ``dmt_sample_symbol``, ``dmt_fft_symbol`` and ``dmt_tone_symbol``. X(n) is selected by it, stale constellations are discarded, and a burst whose X(n) is missing is flagged on ``dmt_tone_gap``.
     - ``test=workload`` and ``test=apb``, with bursts after stops of several symbols.
   * - S3
     - The two AFE streams have separate handshakes, so a flush could leave the receive stream one sample off the transmit stream.
     - high
     - After a flush both streams restart at an accepted ``afe_tx_first`` sample, paired with the first receive sample accepted in the same cycle or later. The receive sample may trail its transmit sample by 0 to 7 afe_clk cycles.
     - ``test=workload``, ``test=overflow`` and ``test=afe_reset``, which present the two streams at different phases across flushes.
   * - S4
     - An APB reset alone during an indirect sine_tab write could clear the crossing's address bits at different times around the core's capture edge and write a wrong entry.
     - medium
     - The crossing's address and data holding registers have no reset and are held until the core has finished. Only the request is reset, so an interrupted access is made completely or not at all.
     - ``test=apb_reset``, which reads the sine table back.

ECO round: gap cause register
-----------------------------

GAP_CAUSE was added in release 1.1 by a functional ECO on release 1.0's routed layout, and release 1.2 merged it into the sources. The plan's section for it has findings E1 to E6. Every row's test or run passed in ``make signoff-eco`` of release 1.1 (3fe6421, runs/24_gap_cause_eco.rst). The ECO's targets and scripts named in E4 and E5 exist only at 3fe6421. The bench tests of E1, E2, E3 and E6 are part of the bench and passed again in release 1.2's ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Software clears CONTROL.RUN with afe_clk running. The core side waits in CORE_WAIT, the AFE side stays in AFE_RUN and the 8-word FIFO fills in about 1.8 µs, so nearly every stop would also read OVERFLOW.
     - serious
     - OVERFLOW counts only an overflow seen while the bridge's core side runs (``gap_active`` low), sent as a core-side request.
     - ``test=gap_cause`` makes an ordinary stop of 3 µs with the stream running and the AFE refused at least once, which must read STOPPED alone. ``test=overflow`` has two FFT stalls that overflow a running stream, each reading OVERFLOW alone. ``test=workload`` reads STOPPED alone after each of 24 core stops.
   * - E2
     - A core reset alone forces STATUS to CORE_RESET, AFE_RESET, AFE_CLOCK 0 and RUNNING 0, so edge detectors on STATUS would also set AFE_RESET, CLOCK_LOST and STOPPED. With the core stopped, an AFE reset would never be seen.
     - serious
     - CORE_RESET and AFE_RESET come from the reset ports' levels through synchronizers of their own on apb_clk, STOPPED from CONTROL.RUN falling, CLOCK_LOST from the core's loss declaration.
     - ``test=gap_cause`` covers each cause alone, a read and a clear during a core reset and without afe_clk, an AFE reset while the core is stopped, and a set meeting a clear at 1 to 7 apb_clk edges. ``test=core_reset`` reads CORE_RESET alone.
   * - E3
     - A framing toggle at 1 cleared by a later core reset sets FRAMING again, and an APB reset alone clears the edge detector's previous value, so a toggle left at 1 sets its bit after the release.
     - serious
     - Each core cause crosses as a four-phase request level held until the APB side acknowledges it. A bit is set on the synchronized request's rising edge.
     - ``test=overflow`` makes a framing error, a clear and then a core reset alone, which must read CORE_RESET alone. ``test=gap_cause`` makes a core reset after an acknowledged CLOCK_LOST, an APB reset with a request pending (read at the exact edge) and one with none.
   * - E4
     - The flow's synthesis renames every cell, so a netlist difference against release 1.0 marks nearly all cells as new and the changed decode cannot be found.
     - serious
     - The new logic is the module ``gap_cause``, synthesized alone (``make gap-cause-module``) and inserted under ``u_gap_cause`` by ``eco/gap_cause.tcl``, with its reconnections at pins found by query. The whole patched RTL is synthesized only as the reference (``make eco-reference``).
     - Sign-off's equiv and rtl checks on the ECO's layout, and the frozen check's cells_added.
   * - E5
     - New loads on ``apb_pwdata``, ``apb_paddr``, ``apb_psel`` and ``apb_pwrite`` make repair upsize drivers, remove buffers and legalize the whole block, which moves neighbours.
     - serious
     - Every existing cell is locked and held before the module goes in, and every existing net before repair. A tap that would overfill a net gets a buffer of its own, and only new cells are legalized.
     - Sign-off's frozen check (placement kept) with the goals cells_moved 0 and cells_removed 0. The ECO script stops on any moved or removed cell.
   * - E6
     - An AFE reset alone also stops the toggle, so CLOCK_LOST would follow. An APB reset alone clears RUN, and a recorded stop would depend on the drain. New registers all on the APB chain would mix domains in one chain.
     - minor
     - The loss declaration is masked while the AFE reset is seen. An APB reset alone records no STOPPED. Each new register joins a chain of its own domain (APB chain 15, a core chain).
     - ``test=afe_reset`` and ``test=gap_cause`` read AFE_RESET alone. ``test=gap_cause`` and ``test=apb_reset`` make APB resets with an idle core and in mid-update. The chains are checked by ``make scan-shift`` on the ECO's layout, and the crossings by sign-off's crossings check.

Power round: release 1.2
------------------------

Release 1.2 recovers power at its causes on a new base layout, with spare cells and the chip's supply feed. The plan's section for it has findings P1 to P5. The runs that answer them are the reference (runs/27_release_1_2_reference.rst), attempt 1 (runs/26_power_attempt_1.rst) and release 1.2's closing runs (runs/28_release_1_2_closing.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The first places named for power were the lanes' sample shift register, the idle update engine and the synthesizer outside the echo band, which ``u_shift_gate``, ``u_datapath_gate`` and ``u_pipe_gate`` already gate. The first attempts would repeat that gating.
     - serious
     - No change before a breakdown. The plan lists the existing gates and looks first where nothing is gated (the multiply-accumulate pipeline and broadcast, SRAM selects, the tree's build, hold cells).
     - ``make power-breakdown`` on release 1.1's sign-off run (runs/25_power_breakdown.rst) and on the reference. runs/26 gives each change's reason and expected saving, written before its run.
   * - P2
     - A dont_touch spare flip-flop stops the tree builder (ODB-0370), a spare scan flip-flop off every chain fails the floorplan check, and spares spread evenly land in macro halos and the APB fence.
     - serious
     - Spares are created FIRM after global placement and become dont_touch only on the routed layout. Each flip-flop hangs on its own domain's clock near that domain's logic, no group lies within 30 um of a halo, and only APB groups lie in the fence. The floorplan check exempts the listed spares by name.
     - ``make check-floorplan`` with the spare list, and its fault case with one spare flip-flop missing from the list. The tree stage with 114 spare flip-flops, and ``make clock-report`` on the final layout.
   * - P3
     - Fed only at the chip's TopMetal2 crossings, the block's own drop rises, and a block that takes the whole 3% leaves the chip's grid nothing. Where the crossings fall depends on where the chip places the block.
     - serious
     - The block's share is 0.2% and the chip's 2.8% (:doc:`specification`, Power), held as a goal on ``ir_drop_pct``. The integration notes give the chip's TopMetal2 pitch and width as a requirement. The committed feed is the worst of four offsets over one pitch.
     - Sign-off's ir at each offset (``make supply-feed``), and ``make current-density`` with its fault case (runs/28).
   * - P4
     - Release 1.0's closing runs gave 46.7 to 48.4 mW with no logic change, so a comparison against release 1.1's ECO layout cannot show what one change saved.
     - minor
     - A reference run of release 1.2 with no power change (the merged RTL, spares and feed) is the baseline.
     - runs/27 gives the reference, and runs/26 each change's run against it.
   * - P5
     - Two multiplier registers and three of lane 0's swap gates lie within 0.1 ns of the worst setup slack, so an isolating gate in an operand path would cost 0.1 to 0.2 ns at the slow corner.
     - minor
     - Operands are isolated only by holding or clearing their registers. Attempt 1 changes no operand path.
     - Sign-off's slack at every corner, and the endpoints within 0.1 ns of the worst, before and after (runs/26, runs/28).
