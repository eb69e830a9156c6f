Lane count from the first synthesis
===================================

The specification sets LANES once, at the first synthesis, to the value in 4 to 8 whose cell count comes nearest 32,000. The full RTL was synthesized with the flow's own synthesis (slang front end, ABC_AREA = 1) and counted the cells of ``1_2_yosys.v`` without the buffers that ABC inserts, since the flow removes those at the floorplan (REMOVE_ABC_BUFFERS = 1).

=====  ============  =============  ==========  =========================
LANES  All cells     ABC buffers    Logic       Flip-flops
=====  ============  =============  ==========  =========================
4      117,951       58,235         59,716      10,619
5      128,869       64,974         63,895      10,567
6      140,868       71,048         69,820      11,874
7      151,665       76,441         75,224      13,181
=====  ============  =============  ==========  =========================

The rows for 5 to 7 come from the RTL as first written. The row for 4 comes from the RTL after the lane timing changes (one-hot operand selects and a two-stage multiply), which add about 200 cells a lane, so the rows are not exactly comparable. One lane costs about 5,700 logic cells and 1,300 flip-flops, so LANES = 8 would give about 81,000.

No lane count comes near 32,000. The plan's unit estimates were low by a factor of about two: a lane is about 4,200 cells (estimate 3,700), the synthesizer about 9,000 (3,100) and the update engine about 11,900 (5,600). IHP has no full-adder cell, so each 17x16 or 18x16 product costs 1,100 to 1,200 cells, and the tone path's four products a cycle, the engine's four shared multipliers and the registered-ready output queues cannot be shared or cut without losing function. LANES is therefore 4 (96 taps), the nearest count, and this record notes that the design is about 60,000 cells. The locked limits plan 64,000 cells, which this count meets.
