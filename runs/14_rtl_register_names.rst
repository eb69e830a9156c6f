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
