Synthesis: flat against hierarchical with operator swapping
===========================================================

The worst paths are multipliers behind an operand select, so one run tried OpenROAD's swapping of
arithmetic architectures: hierarchical synthesis (OPENROAD_HIERARCHICAL = 1) with SWAP_ARITH_OPERATORS = 1,
on the same RTL (LANES = 4) and the same floorplan scripts, through placement. The swap found nothing to
work on::

    [INFO RSZ-0153] Identified 4948 violating endpoints
    [INFO RSZ-0154] Identified 0 critical arithmetic instances

==========================  ==========  ==============
Figure (slow, placed)       Flat        Hierarchical
==========================  ==========  ==============
WNS core_clk (ns)           -7.32       -6.65
TNS (ns)                    -3388       -3656
Cells                       73,833      70,865
Cell area (um²)             1,181,940   1,228,046
==========================  ==========  ==============

The hierarchical netlist moved the worst path from the engine's multiplier to dmt_fft_valid, but the total
got worse, the area grew by 4%, and OpenROAD warns that its hierarchical mode is still in development. The
flow stays flat. Both results are far from the -0.42 ns target, and the remaining paths (depth 26 to 61)
went back to the RTL.
