Placement: timing rests on the RTL
==================================

With scan_en free in the flow's reading of the SDC, repair_design buffered the enable tree and the SRAM
enables met. The placed design (86,247 cells, 1.432 mm² of cells, core 3,982 x 798 um) then read, at the
slow corner with ideal clocks and placement parasitics::

    tns max -16143.42
    wns max -8.38
    core_clk  worst setup slack -8.384 ns
    afe_clk   worst setup slack 12.616 ns
    apb_clk   worst setup slack 1.459 ns
    -8.384  depth  53  u_update_engine.phase[1]$_DFFE_PN0P_/Q -> u_update_engine.u_multiplier.product[0][30]$_DFF_P_/D

About 9,600 core_clk endpoints were below the -0.42 ns target. The worst families were a multiplier
with its operand select in one stage (u_update_engine.u_multiplier, depth 53, and the synthesizer's
products from s3_slot, depth 45 to 51), the dmt_fft_valid port feeding 15 to 22 levels of logic, the
lanes' 24-way operand select (depth 16) and the tail update's accumulator (depth 55). No setting of the
flow closes 8 ns at 120 MHz, so the paths went back to the RTL.

The scan enable also showed up with a 3.3 ns budget on core_clk (3,500 endpoints at -3.0 ns, a tree
of 12 levels across the strip). scan_en only changes between shift and capture, so the flow's reading
now gives it four core periods. Sign-off holds it constant in both modes and does not time it.

The floorplan check passed (utilization 53.6% at the floorplan, 16 chains, every port on its edge).

=====================  ===========  ==========
Figure                 Run 02       Run 03
=====================  ===========  ==========
WNS core_clk (ns)      -51.71       -8.38
TNS (ns)               -6686        -16143
Cells after placement  84,331       86,247
=====================  ===========  ==========

The TNS rose because the RTL changed between the two runs and the SRAM enable no longer masked the
other endpoints. Not run: clock tree, routing, the fast corner.
