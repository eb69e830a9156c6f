Power breakdown: release 1.1 layout, preliminary
================================================

Release 1.1 spends 48.76 mW at the typical corner on the locked workload (5.974 ms, 291,296 nJ). We broke this figure down from release 1.1's sign-off run (``shiso_ec_eco``, folder ``buildR11/signoff/shiso_ec_eco``) and its final database (variant ``gapcause``). Release 1.2's reference run will replace these figures. We ran ``make power-breakdown`` with ``POWER_RUN`` and ``POWER_ODB`` set to those two paths, and the tables are in ``25_power_breakdown_table.rst``. The instance table adds up to 48.760 mW, the same as the report's figure.

Sign-off's figure counts no glitches, so the datapath's share is a floor. The resizing and gating savings below are estimates. They come from the typical corner's Liberty and this run's activity, and no layout run has tested them.

Where the power goes
--------------------

==============================  ======  ========  ===========  ======
kind                            cells   area um2  total mW     share
==============================  ======  ========  ===========  ======
clock tree buffers and muxes      2962    125379       26.002   53.3 %
registers                        10683    678520       17.723   36.3 %
datapath (other logic)           59609    538146        2.345    4.8 %
SRAMs                                7    335929        1.522    3.1 %
clock gates                        578     17828        1.137    2.3 %
hold delay cells                  1616     26389        0.031    0.1 %
==============================  ======  ========  ===========  ======

The report's own groups are 27.10 mW clock network, 17.72 mW sequential, 2.42 mW combinational and 1.52 mW macro, with 36.75 mW internal, 11.99 mW switching and 0.02 mW leakage. The ten largest instances are the six largest SRAMs (grad_snap 0.531 mW, sine_tab 0.350, tx_const 0.209, echo_tap 0.208, err_win 0.099, tx_ring 0.074 mW) and four sg13g2_buf_16 in the core register tree (``clkbuf_3_3_0_core_gclock_regs`` 63.9 µW, ``clkbuf_3_6_0`` 60.9, ``clkbuf_3_1_0`` 60.2 and ``clkbuf_6_28__f`` 59.8 µW).

Two causes stand out. Every clock tree buffer is a buf_16, and 14.3 mW of register power sits in core registers that are clocked in every running cycle. Together with the leaf buffers that feed those registers, they make up most of the 48.76 mW.

Clock tree build
----------------

The tree cells were found by tracing each clock port's nets through buffers, inverters, muxes and clock gates in the database, so names were not used. Of the 2,728 tree buffers, every one is a buf_16 (2,630 core, 57 AFE, 41 APB). The CTS setup gives no ``CTS_BUF_LIST``, so the tree builder chose buf_16 itself, and the hooks in ``flow/post_cts.tcl`` and ``flow/clock_trim_body.tcl`` add buf_16 for the root, the free-running delay chain and the trim's branches.

- Core leaves: 1,608 buf_16, 11.88 mW. Under the root gate, 440 leaves sit at depth 15 with a mean fanout of 7.8 and a mean load of 49.8 fF (at most 128 fF), and use 9.82 mW.
- Core trunk: 1,022 buf_16, 13.03 mW. Below the root gate the tree is 16 levels deep. Levels 8 to 14 use 10.45 mW, with a mean fanout of 2.4 to 6.5 and loads of 49 to 173 fF.
- Each of the 578 clock gates drives its own small tree, which is one buf_16 feeding two buf_16 leaves with fanouts of 4.6 to 6.8 and loads of 25 to 46 fF. Most of these trees are idle. The update engine's datapath trees are the exception at 2.53 mW.
- There are 28 buf_16 with no load (tree builder dummies), which use 0.41 mW. Ahead of the root gate, the core_clk port's delay chain and the free-running branch hold 21 buf_16 at about 21 µW each, 0.50 mW in all.

A buf_16 spends about 72 fJ of internal energy per transition at loads of 20 to 100 fF, against 36 fJ for buf_8 and 18 fJ for buf_4. That is nearly independent of the load, so at these loads most of its power is its own internal capacitance. To get the estimate, we took each buffer's transition rate from its own internal power and the buf_16 energy at its load, and then swapped in the energy and input capacitance of the smaller cell.

=====================================================  =======  ==============  ===============
change (estimate, typical Liberty, 0.1 ns input slew)  buffers  saving mW       worst slew, typ
=====================================================  =======  ==============  ===============
leaves to buf_8                                        1691     4.98 (10.2 %)   115 ps
leaves to buf_4                                        1691     7.56 (15.5 %)   220 ps
leaves to buf_4, trunk to buf_8                        2728     11.87 (24.4 %)  220 ps
leaves to buf_4 under 60 fF, else buf_8; trunk buf_8   2728     11.45 (23.5 %)  173 ps
=====================================================  =======  ==============  ===============

Smaller cells are slower. The tree must still meet the 2.7 ns insertion (every sink from 2.4 to 3.0 ns), the 0.6 ns skew and the clock slew, measured at the slow corner. The trim's delay chains and the tree's depth will therefore change, and part of the saving goes back into extra levels. Only a layout run can say how much.

Registers clocked every cycle
-----------------------------

On the root-gated core clock with no gate below it, a register spends a median 4.19 µW of internal power. A register behind one of the existing gates spends 0.1 to 1.7 µW. Core registers with no gate below the root use 14.27 mW. The gated ones use 2.44 mW, and the AFE and APB domains use 1.02 mW.

=============================================  ====  ============  ============
register group (ungated unless noted)          bits  µW per bit    internal mW
=============================================  ====  ============  ============
u_synthesizer.queue                             329          3.56         1.170
lane product                                    132          4.55         0.601
lane partial_low                                100          4.59         0.459
lane partial_high                               100          4.54         0.454
lane coef_pick                                   96          4.63         0.445
lane sample_pick                                 95          4.65         0.442
lane filled                                      96          4.22         0.405
lane sum_low                                     84          4.21         0.354
lane operand_sample                              68          4.52         0.307
lane sum_upper                                   84          3.65         0.307
lane operand_coef                                64          4.63         0.297
u_apb_bank.u_core_port acc_wdata and answer     128          4.45         0.569
u_synthesizer const_rdata, tap_wdata_q, ...     192          3.78         0.724
=============================================  ====  ============  ============

In the Liberty, a sdfrbpq_1 spends 20.6 fJ per cycle on its clock pin and a sg13g2_slgcp_1 with its enable low spends 14.6 fJ. A new gate together with the register that drives its enable therefore pays for itself from 1.7 gated bits (the run's medians, 3.33 µW for a gate on the root clock, give 1.8 bits). Each gated bit also takes its share of the leaf buffers off the running clock, which is about 2.9 µW per sink at depth 15 under the root gate. An idle bit therefore saves about 7 µW (estimate).

- The lanes' multiply-accumulate pipeline (product, partial, pick, sum and operand registers) uses 3.88 mW over 4 lanes. If it is gated on cycles whose product is unused, the saving is its idle fraction times about 3.9 mW plus its leaf share. We did not measure that idle fraction here.
- The synthesizer's queue and its SRAM data registers use 1.9 mW. The synthesizer's pipeline is gated already, but these registers are not.
- The APB core port's access words (0.57 mW) change only on an APB access.

Hold delay cells
----------------

The table has 1,616 delay cells (1,610 hold buffers, all sg13g2_dlygate4sd3_1, plus 6 reset and scan legs), with 26,389 µm² and 0.031 mW. They do not matter for power. Of them, 1,433 sit behind registers, and most of those end at a scan input (SCD). The flow repairs shift paths with scan_en free, while sign-off holds it at 0.

There are 155 cells behind input ports (2,531 µm²), and every one of those ports has a minimum input delay of 0 ns in ``constraints/shiso_ec_func.sdc``. Core and APB inputs count from the mean clock arrival, and AFE inputs count from the clock pin while the AFE tree inserts about 0.36 ns at the fast corner. A port bit can therefore change at the moment its capturing register's clock arrives. The register then needs a path longer than its hold time plus the 50 ps uncertainty and its lateness against the mean, and the delay cells supply that. The largest groups are afe_rx_data (32), apb_pwdata (35), dmt_fft_data (21), scan_in (19) and afe_tx_data (16).

SRAMs
-----

Each SRAM's select is a registered request, so a read is selected only when it is issued. The activity shows the macros selected for a small part of the workload: grad_snap 14.3 %, sine_tab 22.8 %, err_win 4.9 %, tx_ring 1.1 %, tail_coef 0.5 %, tx_const 0.4 % and echo_tap 0.3 %. The grad_snap and sine_tab power matches their selected cycles. For echo_tap and tx_const (0.21 mW each), about 2 pJ per clock edge comes from the deselected state.

The macro Liberty charges A_CLK 2.6 pJ per edge while the macro is deselected with A_WEN high, and 0 pJ when A_MEN, A_WEN and A_REN are all low. ``sram_1p`` drives A_REN from ``~write``, so that zero state is never reached. If A_WEN and A_REN were qualified with the select, the deselected clock energy would go, which is an estimated 0.5 mW across the seven macros. The RTL does not show whether any of the selected cycles read data that is then unused.

Not determined
--------------

- The idle fraction of each ungated register group, which sets what a new gate saves. That needs the enable activity per group.
- The delay, skew and slew of a resized tree at the slow corner. The slews above are typical-corner Liberty figures at a 0.1 ns input slew.
- Glitch power in the multipliers, which sign-off does not count.
- Whether the SRAM model's deselected clock energy holds in silicon.

Supply feed trial
-----------------

Before release 1.2's reference run we fed release 1.1's routed layout (3fe6421) only where the chip's TopMetal2 straps cross its TopMetal1 pins, and ran sign-off's power and ir (``--only power,ir``) at four offsets of the VDD pattern. The specification's IR drop budget rests on this trial.

==========  ========  ========  ==============================
Offset      VDD       VSS       Feed points (VDD, VSS)
==========  ========  ========  ==============================
0 um        0.0919%   0.0847%   351, 410
25 um       0.0847%   0.0862%   401, 410
50 um       0.0873%   0.0882%   402, 358
75 um       0.0897%   0.0830%   402, 409
==========  ========  ========  ==============================

The worst drop was 0.0919% (1.10 mV on VDD, at offset 0), against 0.084% in release 1.1's sign-off run, which fed every TopMetal1 shape. A TopMetal1 strap collected at most 1.24 mA. The current-density check on the same layout at the four offsets read a worst of 0.200 of the DC limit, on VDD Metal1 inside a cell's supply pin, 0.0045 on TopMetal1 and 0.028 on the via stacks.
