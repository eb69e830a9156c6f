Power attempt 1: tree buffers and SRAM enables
==============================================

This attempt makes two changes against the release 1.2 reference (the merged RTL with the spare cells, on release 1.1's floorplan and flow). Each names the row of the breakdown that is its reason and the saving we expect, written before the run that tests it. The rows are from release 1.1's layout (``25_power_breakdown.rst``), since the reference run was started at the same time as this one. The run is judged against the reference and not against release 1.1.

Expected savings
----------------

==================================  ===============================  ===================  =================================
Change                              Breakdown row (release 1.1)      Row                  Expected saving (estimate)
==================================  ===============================  ===================  =================================
Every tree buffer a buf_8           clock tree buffers and muxes     26.00 mW, 2,962      8.5 to 9.5 mW
SRAM enables low when unselected    SRAMs                            1.52 mW, 7           about 0.5 mW
==================================  ===============================  ===================  =================================

Tree buffers. The tree builder chose ``sg13g2_buf_16`` for every buffer, with at most eight loads a leaf and loads of 25 to 173 fF. A buf_16 spends about 72 fJ per transition at these loads against 36 fJ for a buf_8, and its input is about twice as large. The internal power of the tree buffers was about 16 mW of the 26.0 mW, and halving it, with the switching power of the nets between buffers, gives the range above. A trial tree on release 1.0's placement (the tree stage alone, four variants, typical activity left at the tool's default) gave these core_clk arrivals at the slow corner with placement parasitics, and the tool's own clock power figure:

========================================  ======  ======  ======  ===========
Tree buffers (trial, release 1.0 place)   min ns  mean    max     clock mW
========================================  ======  ======  ======  ===========
buf_16 throughout (as built)              2.617   2.961   3.211   13.9
buf_16 trunk, buf_4 leaves                2.708   3.299   3.525   10.7
buf_4 throughout                          2.988   3.669   4.217   7.1
buf_8 throughout                          2.652   3.018   3.245   9.5
========================================  ======  ======  ======  ===========

Only buf_8 throughout keeps the mean within 0.06 ns of the tree that met the 2.7 ns insertion after routing and trimming, so it is the change tried. Smaller leaves would need fewer levels above them, which is a change of the tree's structure and not of its cells.

SRAM enables. ``sram_1p`` drove ``A_REN`` from ``~write`` on every cycle. The macros' Liberty charges a clock edge nothing only with ``A_MEN``, ``A_WEN`` and ``A_REN`` all low, and charges about 1% of a read with ``A_REN`` high and the macro deselected. echo_tap and tx_const are selected on about 0.3% of the workload's cycles, so nearly all of their 0.21 mW each is this idle charge. Both enables are now qualified by the select. The function at the ports is unchanged, so the locked bench and the model stand as they are.

Neither change puts a gate in an operand path, and neither touches the constraints.
