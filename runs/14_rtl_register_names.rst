RTL comparison: register names through synthesis
=================================================

Sign-off's ``rtl`` check on the release layout could not prove 1,714 of 9,521 registers, because 1,357 RTL and 966 netlist registers found no partner by name. The check ran on the synthesized netlist of each RTL change below (``build/rtl_fix``, the synthesized database linked as the layout, ``signoff run --only lock,design,rtl``), so that each try took about ten minutes.

Reading the points that were not proved (``rtl/points.txt``) showed two causes, not the one first assumed.

- Only ``samples`` was a naming problem. ``active`` and ``loading`` have an asynchronous reset, so the front end keeps them as registers and both sides name them ``active[0]`` to ``active[383]``. ``samples`` has no reset and became a memory, which the flow's memory pass turned into one 408-bit word (``samples[0][0]`` to ``samples[0][407]``), while sign-off maps it word by word (``samples[k][b]``).
- The larger part came from registers that synthesis merged. In each lane ``east_start_out`` is loaded exactly as ``coef_pick[0]``, and the netlist keeps only ``coef_pick[0]``, so ``u_tail_fir.east_start[0..3]`` had no partner. They enable the ``active`` and ``samples`` clock gates of lanes 0 to 2, so everything behind them was unproved. tx_ring's ``A_WEN`` and ``A_REN`` failed for the same reason: ``ring_write`` and ``step_capture`` were both loaded from ``step_write`` with the same reset, and the netlist kept one flip-flop.

The RTL was changed accordingly (commit ece66bb). The lane tap registers are declared packed, the two select columns are built by generate loops (Icarus takes both indices of a packed array only as constants), ``east_start_out`` is taken from ``coef_pick[0]``, and tx_ring's write strobe from ``step_capture``. The function is unchanged, and the flip-flop count is the same, since synthesis had already merged both pairs.

=======================================  ====================  ==========================  ===========
RTL                                      Registers not proved  Without partner (RTL/net)   Macros
=======================================  ====================  ==========================  ===========
before (release layout)                  1,714 of 9,521        1,357 / 966                 2 of 1,200
packed arrays                            2,682 of 10,437       77 / 24                     2 fail
plus generate loops                      2,683 of 10,439       99 / 48                     2 fail
plus start token and ring strobe         196 of 10,622         47 / 0                      pass
=======================================  ====================  ==========================  ===========

The count rose after packing because the ``samples`` registers now had partners but were still fed by the unpaired token registers.

What remains are registers that synthesis merges with an equal register elsewhere, which sign-off leaves without a partner although its help states that merged registers are handled:

- lanes 1 to 3: the pipeline first flags (``operand_first``, ``partial_first``, ``product_first``) equal those one lane west, since the token moves one lane a cycle (69 registers unproved, in ``sum_low``, ``carry_low`` and ``upper_first``);
- lane 0: ``sample_pick[0]`` equals ``coef_pick[0]`` (20 unproved);
- the AFE FIFOs: the Gray pointer's top bit equals the binary pointer's (58 unproved);
- the update engine's shared multiplier: two operand registers always hold the same value (48 unproved);
- the synthesizer: ``s3_slot`` equals ``s3_slot_copy[0]`` (1 unproved).

Synthesis grew by 65 cells (+0.05%) and 0.53% of area, nearly all in buffers that the floorplan stage removes. The bench (17 of 17 runs), coverage (98.1% of lines, 97.3% of branches), mutants (26 of 30, 15 of 20 in control, the same survivors) and the own four-state and stop-restart checks gave the same results on the old and the new RTL with the committed testbench, and all eleven bench logs were identical. Gate-level simulation and the comparison on a routed netlist were not run in these tries. They run in the closing run.

Bench of d9e0bdd
----------------

The bench of d9e0bdd adds back-to-back APB transfers, reset sweeps over sample writes and indirect reads, resets in pairs, saturating differences and samples, and late bursts. The coverage run below ran at ece66bb with this bench in the working tree, and the mutant run on ece66bb's RTL before its commit, which differed from it in one comment.

The coverage run (``build/tests_dev/coverage``, Verilator 5.046, four CPUs of a shared machine) reached 99.66% of lines (1,460 of 1,465) and 99.54% of branches (655 of 658), against 98.11% and 97.26% in the release run (runs/12_release.rst). Its eleven runs simulated 29.4 ms together, against 27.8 ms in the release run, and took 24.7 s of CPU, and 28.2 s in the bench stage of the mutant run, against the 40 s that sign-off allows. The committed bench gave the same results in the function run of the closing clone: bench 17 of 17, 99.659% of lines, 99.544% of branches, 26 of 30 mutants and 19 of 20 in control logic. Each run in the coverage run:

==================================  =========  ======
Run                                 Simulated  CPU
==================================  =========  ======
``test=workload``                   5.98 ms    5.39 s
``test=throughput +core_ns=8.387``  0.75 ms    0.63 s
``test=core_reset``                 2.07 ms    1.67 s
``test=afe_reset``                  1.86 ms    1.34 s
``test=apb_reset``                  1.89 ms    1.37 s
``test=min_resets``                 7.21 ms    5.41 s
``test=overflow``                   2.51 ms    2.97 s
``test=apb``                        0.67 ms    0.79 s
``test=limits``                     3.35 ms    2.64 s
``test=collisions``                 3.12 ms    2.51 s
``test=scan_mode``                  2 µs       0.00 s
==================================  =========  ======

The new tests reach these branches, which the release run did not (line numbers of ece66bb's RTL):

- ``rtl/apb_bank.sv:308``, ``:312`` (else) and ``:324``, an RW* transfer ended by a core reset while it waits for a free port, waits a second cycle for it, or waits for the answer. ``test=min_resets`` reaches them with a core reset in each apb_clk cycle of two back-to-back indirect reads, and so do the back-to-back transfers of every run.
- ``rtl/synthesizer.sv:799`` and ``:805``, the second entry of the error write buffer, by the burst that ``test=collisions`` delivers into the gradient window.
- ``rtl/synthesizer.sv:472`` (else), a tone that breaks the index sequence, by the core stop inside a burst in ``test=collisions``. The release run reached it only by the chance timing of a stop.
- ``rtl/tail_fir.sv:226`` and ``:232`` (else), a framing error and the gap that follows it right after the last sample of a receive symbol, by the extra ``afe_tx_first`` on a receive boundary in ``test=overflow``.
- ``rtl/tail_fir.sv:353``, d' saturated, by the transmit difference of 65,535 in ``test=limits``.
- ``rtl/tail_fir.sv:505`` and ``:507``, the corrected sample saturated high and low, by the full-scale receive samples against a tap near 0.25 in ``test=limits``.
- ``rtl/update_engine.sv:646`` and ``:670`` (else), the tail update alone and the circular update alone, by ``test=limits``.
- ``rtl/update_engine.sv:876`` and ``:877``, CIRC_SHIFT above 0 and TAIL_SHIFT of 0, by ``test=limits``.
- ``rtl/update_engine.sv:910``, a circular update result held while an APB read has echo_tap, by the back-to-back echo_tap reads during the circular update in ``test=collisions``.

The three branches left cannot be reached by any input (doc/testbench.rst, Coverage). Sign-off left out 8 points that it found in constant functions or in code that constants switch off.

The mutant run (``build/tests_dev/mutants``, 551 s on four CPUs):

===============  ========================  ==========================
Draw             Release run               This bench, RTL of ece66bb
===============  ========================  ==========================
All modules      26 of 30 caught (86.7%)   26 of 30 caught (86.7%)
Control logic    15 of 20 caught (75%)     19 of 20 caught (95%)
===============  ========================  ==========================

ece66bb removed the register behind release mutant 101 (``east_start_out``, caught in the release run), so the control mutants from 101 on are numbered one lower, and a new one, 110 (``afe_in_reset`` inverted), is drawn, which ``test=afe_reset`` catches. In both runs sign-off proved mutant 5 (``resync_pending`` never reset) equivalent and set 14 (a clock gate's test pin) and 105 (an SRAM pin while idle, 104 in this draw, ``window_write_q`` with no request) aside by its rule. The release run's nine survivors, with this bench:

- 18, ``operand_first`` of lane 3 never reset (``rtl/fir_lane.sv``): survived. It cannot change an output. A core reset closes the root gate, so a stale value passes at the first gated edge after the reset only into ``product_first``, which clears the accumulator of a lane that holds no sample (none arrives before the flush and the resynchronization at the next ``afe_tx_first``), and each sample's own first product clears it again. Since 32bb38e lane 3 has no such register (runs/16_rtl_merged_registers.rst).
- 23 and 29 (``chain_add`` and ``chain_upper`` of lane 3 stuck at 0), 30 (``AFE_WAIT`` becomes ``AFE_HALT`` while the AFE side sees the core in reset) and control 93 (the enable of the ``acc_select`` copy inverted): survived. They cannot change an output, and doc/testbench.rst gives each reason under the numbers of the draw on main.
- Control 94, CIRC_SHIFT written whenever a transfer to STEP is not a local write (``rtl/apb_bank.sv``): caught by ``test=apb``. A STEP write while running, unlike the held value in every field, must end with PSLVERR and change nothing, and every configuration register is read back twice after it. Reads drive a random PWDATA, so a register that takes PWDATA on a read also shows.
- Control 98, TAIL_SHIFT written on every transfer to STEP: caught by ``test=apb``, as 94.
- Control 99, ``WAIT_FREE`` moves to ``WAIT_DONE`` without raising the request: hangs ``test=apb``. Back-to-back RW* transfers kill it. The sine table is loaded as one chain of 256 MEM_DATA writes in every run, and ``test=apb`` reads twelve sine_tab words back to back. A transfer set up in the cycle after the one before completes finds the core port still busy, for one or two cycles. With the mutant the second cycle takes the bank to ``WAIT_DONE`` with no request, and the transfer hangs.
- Control 103, MEM_WDATA_HIGH written by every local register write: caught as 102 by ``test=apb``. MEM_WDATA_HIGH is written before MEM_ADDR, then two echo_tap words are written with it. Both words and the register are read back.

Gatesim ran with this bench on the release flow's synthesized netlist and its ECO database (``build/tests_dev/gatesim``, with ``-D flow=`` set to the release build's flow folder, 1,757 s on four CPUs), and all 88 runs passed. The release run had passed all eleven runs on both netlists from seed1, seed2, seed3 and all ones with the bench before it. Both netlists came from the RTL before ece66bb.
