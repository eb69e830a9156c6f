Placement: timing-driven global placement
=========================================

Two placements of one copy of the RTL (LANES = 4, taken at 22:16) differed only in GPL_TIMING_DRIVEN.
With it, the global placer sizes and buffers the critical nets as it goes and keeps those changes, which
the placement without it never gets before the clock tree. The scan chains are stitched after the first
global placement, which runs without timing in both cases, and came out the same.

======================  ==========  ==========
Figure (slow, placed)   Off         On
======================  ==========  ==========
WNS core_clk (ns)       -6.33       -0.59
TNS (ns)                -2571       -7.19
Worst hold, ideal (ns)  -0.61       -0.54
Cells                   74,017      74,166
Cell area (um²)         1,235,247   1,235,146
======================  ==========  ==========

The flow now places timing-driven. What is left over the -0.42 ns target at placement::

    -0.588  depth  35  u_synthesizer.s3_slot$_DFF_P_/Q -> u_synthesizer.ri_low[23]$_DFF_P_/D
    -0.534  depth  12  dmt_fft_valid -> u_synthesizer.dmt_fft_ready$_DFF_PN0_/D

The first is the slot select of the tone path fanned out to all four multipliers (1.4 ns of buffering)
ahead of a partial-product chain. The second runs from a port with a 4.2 ns budget through 12 levels to
the ready register. Both go back to the RTL. The floorplan and scan check passed on the timing-driven
placement (52.0%, 16 chains of 247 to 718 flip-flops).
