Placement: setup met at the slow corner
=======================================

This placement takes the RTL after the timing changes in every unit (registered ports, two-stage multiplies, one-hot lane selects, a split sum chain, a copy of the tone path's slot select per product and the FFT ready counted from the input register), with the timing-driven global placement of run 07. It ran with ``make place FLOW_WORK=build/flow_lead`` and was read with ``scripts/report_placed_timing.tcl`` (slow corner, ideal clocks, placement parasitics)::

    tns max 0.00
    wns max 0.00
    core_clk  worst setup slack 0.104 ns
    afe_clk   worst setup slack 12.232 ns
    apb_clk   worst setup slack 3.772 ns
       0.104  depth  40  u_update_engine.circ_shift_real[0] -> u_update_engine.result_queue[0][67]
       0.157  depth  40  u_synthesizer.s3_slot_copy[7] -> u_synthesizer.ir_low[24]

The two paths left over the target in run 07 (the slot select fanned out to four multipliers, -0.59 ns, and the FFT valid into the ready register, -0.53 ns) are gone. The worst path is now the circular update's shift into the engine's result queue, with 0.10 ns to spare.

======================  ==========  ==========
Figure (slow, placed)   Run 07      Run 08
======================  ==========  ==========
WNS core_clk (ns)       -0.59       +0.10
TNS (ns)                -7.19       0.00
Worst hold, ideal (ns)  -0.54       -0.54
Cells                   74,166      73,887
Cell area (um²)         1,235,146   1,232,440
======================  ==========  ==========

The floorplan and scan check passed (utilization 52.0% at the floorplan, core 3,814.1 x 763.6 um, 16 chains of 247 to 719 flip-flops, every port on its edge, nothing on TopMetal2), and ``signoff run --early`` on this database gave SIGNOFF PARTIAL with constrained, sdc and exceptions passing (52,067 timed endpoints, 18 exceptions).

Not run: the clock tree, hold repair, routing and the fast corner. The hold figure is with ideal clocks before any hold repair. The APB bank's registers sit near the middle of the strip, not under their west pins, since nothing holds them there.
