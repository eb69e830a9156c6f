RTL comparison: registers that synthesis merges
===============================================

After the naming fixes of run 14, sign-off's ``rtl`` check on the synthesized netlist still left 196 of 10,622 registers unproved, and 47 registers of the RTL had no partner. Each unproved register is fed by a register that holds the same value as another one, which synthesis keeps only once. The RTL was changed so that each of these states exists once, and the check ran on the synthesized netlist of each step (``make synth FLOW_WORK=...`` under ``build/rtl_merge``, ``1_synth.odb`` linked as the layout of variant ``synth``, ``signoff run --only design,rtl``). The steps were cumulative.

The points that were not proved (``rtl/points.txt``) fell into these groups:

- Lanes 1 to 3 (69 points, in ``sum_low``, ``carry_low`` and ``upper_first``). The east lane takes the token one cycle later, so its ``coef_pick[0]``, ``operand_first`` and ``partial_first`` equal this lane's ``operand_first``, ``partial_first`` and ``product_first``. Lanes 1 and up now take these flags from the east lane (``first_tap_in``), one hop between neighbours like the d shift register, and only lane 0 keeps registers of its own.
- Lane 0 (20 points). Lane 0 takes a sample with every token, so ``sample_pick[0]`` equals ``coef_pick[0]``. Lane 0 now uses ``coef_pick[0]`` as its first sample select.
- The AFE FIFOs (58 points). The top bit of a Gray pointer equals the top bit of the binary pointer. ``write_gray`` and ``read_gray`` now hold three bits, and the synchronizer of the top bit reads ``write_binary[3]`` and ``read_binary[3]``, so every synchronized bit still comes straight from a register.
- The update engine (48 points). Multipliers 1 and 2 always take the same multiplicand. ``multiplicand_q`` now holds three operands, and multipliers 1 and 2 share the middle one.
- The synthesizer (1 point). ``s3_slot`` equals ``s3_slot_copy[0]``, which now feeds ``s4_slot``.

Seventeen registers of the RTL had no partner because nothing reads them, so synthesis drops them: bits 12 to 0 of ``error_rounded``, since the error shift is at least 15, and bits 5 to 2 of ``rx_position``, since the synthesizer only compares the position with 192 (bits 1 and 0 are not read either, but were not listed). ``error_rounded`` now keeps bits 38 to 15, and ``rx_position`` carries bits 10 to 6.

Before the changes::

    OPEN  rtl          5 of 6 items passed, 474 s
            fail registers: 196 of 10622 registers' next states differ from the RTL: u_tail_fir.g_lane[0].u_lane.operand_coef[0], ...
            note: 47 registers of the RTL have no partner: u_update_engine.u_multiplier.multiplicand_q[31], ...

After them, with the registers item from ``report.json``::

    PASS  rtl          6 of 6 items passed, 50 s
    registers: 10642 of 10642 registers' next states proved equal to the RTL

==========================================  ====================  ================  ===============  ==========  =======
RTL                                         Registers not proved  On random runs    Without partner  Flip-flops  Cells
==========================================  ====================  ================  ===============  ==========  =======
ece66bb                                     196 of 10,622         not reached       47               10,642      118,268
first-tap flags from the east lane          150 of 10,621         not reached       39               10,641      118,137
plus lane 0 sample select                   18 of 10,691          18                18               10,641      118,298
plus FIFO Gray top bit                      18 of 10,689          18                16               10,643      118,445
plus multiplier operand                     18 of 10,672          18                17               10,642      117,877
plus ``s3_slot``                            0 of 10,644           0                 17               10,642      118,344
plus unread bits                            0 of 10,642           0                 0                10,640      118,047
==========================================  ====================  ================  ===============  ==========  =======

From the lane 0 step on, the check passed. Until the ``s3_slot`` step, 18 registers (``error_round_q``, ``circ_round_q[31]`` and ``tail_round_q[31]``) were not proved and rested on sign-off's 64 random runs of 20,000 cycles, which found no difference. Flip-flops and cells are from the flow's ``synth_stat.txt``. The flip-flop counts vary only in which unread bits of ``error_rounded`` synthesis keeps. The other registers differ in name only, because synthesis had already merged each pair. The cells changed by up to 0.5% either way from step to step, nearly all in ABC buffers, which the floorplan stage removes. At the last step there were 114 fewer buffers and 107 fewer other cells than at ece66bb, and the area was 0.48% smaller.

The two lane changes were enough for the check to pass. The multiplier operand, the Gray top bits and ``s3_slot`` were still merged in that netlist, and sign-off paired them itself. Which of the lane merges had kept it from doing so was not isolated. The other changes stay, so that each state exists once in the RTL as in the netlist, the proof needs no random runs, and every register of the RTL has a partner.

The check also ran with the new RTL against the synthesized netlist of ece66bb. Every register of the lanes, the FIFOs and the synthesizer was proved, so those changes keep the function of the old netlist. The 91 registers that were not proved are the bits of ``multiplicand_q`` and ``error_rounded`` whose positions changed and the registers that they feed (``high_product``, ``low_product`` and ``error_sample``).

The bench (17 of 17 runs) passed, and its eleven run logs were identical to those of ece66bb, apart from paths and wall times. Coverage reached 99.66% of lines (1,466 of 1,471) and 99.55% of branches (657 of 660), with the same three unreachable branches as before. Mutants (``build/rtl_merge/mutants_2``): 27 of 30 and 19 of 20 in control were caught. The survivor ``operand_first of lane 3 is never reset`` is gone with that register, and the other survivors are the same as before. The stop-restart and four-state checks passed, and both failed on their fault patches, as they must. Sign-off's crossings check passed on the new synthesized netlist (10 of 10).

The changes were not run through placement or routing, gate-level simulation, ``equiv`` or the ``rtl`` check on a layout. The closing layout was built from ece66bb, so for the reason above its ``rtl`` check will fail until the flow runs again from synthesis.
