Closing layout: flow, latency trim and ECO
==========================================

The closing layout was built by ``make eco`` in a clean clone on eight threads for the flow and fourteen for the ECO rounds. A second copy of the working tree (the rehearsal) ran the same flow about 40 minutes ahead, so that each stage's failures showed there first. This record lists what failed on the way and the fixes, in the order they were found.

ECO repair stopped on a held clock gate
---------------------------------------

The first functional round held every cell of the clock networks, the clock gates among them, and repair could not buffer a gate's enable::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_tail_fir.g_lane\[1\].u_lane.u_swap_gate_4.u_cell/GATE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net32804

The rounds now hold the clock nets and only the buffers whose every input is a clock net. Gates and muxes stay free, since their enables and selects are data.

The ECO's router refused the wires at the pins
----------------------------------------------

The routed database then stopped the round's detailed route as it was read::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 223.02) end=(0.96, 222.6), layer Metal3 on net scan_out[2]
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(134.4, 654.78) end=(134.88, 656.25), layer Metal2 on net net514

Every such net ended at a port or an SRAM pin on an extended point after a short jog, 1,693 nets in all. Running the detailed route in a session of its own from the saved guides did not help: that router routed every net again (669,634 violations after its first pass, against 17,958 in the flow's own route), and it was stopped. The rounds now take the wires off each net that ends on an extended point at a port or an SRAM pin before the incremental global route (1,665 in the first round), and route in the same session as before.

Sign-off's routing check on the rehearsal's flow layout (``signoff run -D variant=base``, all checks but the function group, gatesim, rtl, LVS and DRC) then showed what had happened to the routed wires::

    FAIL  routing      5 of 9 items passed, 586 s
            fail rules/Min_Area/Metal2: 16291 in .../routing/violations.txt
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The latency trim had run ``extract_parasitics`` inside the route stage, which dropped the router's minimum-area patches from every wire before the database was written. The trim now writes a copy of the database and extracts it in a session of its own (``flow/extract.sh``), and the route stage was run again. The refused wires at the pins were written by the same route stage and are probably another mark of that extraction. This was not confirmed, so the rounds still take those wires off.

Other findings from the rehearsal's flow layout
-----------------------------------------------

Before its ECO, the rehearsal's flow layout passed sign-off's clocks (16 of 16), sdc, constrained, exceptions, crossings, structure, placement, macros, grid, antenna and corners. Setup was met in both modes at every corner. The misses were those that the ECO repairs:

- slew at tx_const's data inputs up to 1.089 ns at the slow corner (limit 0.595), and capacitance on ``u_apb_bank.u_core_port.answer`` up to 384 fF (limit 300), whose registers sit beside the update engine and reach the APB fence at the west end;
- hold in func at tx_ring's A_WEN (-0.008 ns, fast) and hold in shift from ``apb_psel`` into the APB bank (-0.44 ns slow, -0.21 ns fast, 59 to 99 endpoints).

With the APB bank beside its pins, the port nets no longer miss capacitance. In shift the APB registers arrive 0.24 ns before the core's, so the input ports' hold misses come from the short paths in from the pins, and the shift round buffers them.

Latency trim
------------

On the rehearsal the routed core_clk mean was 2.554 ns before the trim and 2.669 ns after one ``sg13g2_buf_2``. On the closing layout's first route it was 2.640 ns, and the trim's best cell, a ``sg13g2_buf_2``, read 2.738 ns before and 2.753 ns after its nets were routed, since the new nets have no parasitics while the cells are chosen.

The shift round
---------------

The functional round then ran clean: repair on sign-off's extraction (951 nets rewired, 1,665 pin ends routed again), detailed route to 0 violations, setup +0.11 ns and hold +0.03 ns on the flow's reading. The shift round repaired hold at 138 endpoints to its 0.05 ns margin, and its incremental global route ended with congestion::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

It did so with the pin ends routed again and without them, so the hold buffers caused it. Allowed to end with congestion, the detailed route cleared it to 0 violations, but the antenna repair that followed in the same session stopped, with its diodes put in after the route or before it::

    [ERROR DRT-0352] Input route guides are congested.

The shift round was therefore run to its detailed route and fill (21 nets over the antenna ratio), and the antenna round by the first full pass's script in a session of its own, which repaired them in three passes to 0 with 0 routing violations. A router started afresh on this database worked as it should (868 violations after its first pass), which points again at the trim's extraction as the cause of the earlier refusals. The committed ECO (4bce856) now runs exactly these three steps. The closing layout below is the shift round's output before the antenna round, finished by the flow's report and GDS steps by hand (variant ``closing``), because that is the one that sign-off and the own checks read in this session.

Sign-off and own checks on the closing layout
----------------------------------------------

``signoff run -D variant=closing`` with every check but DRC, coverage and mutants: 21 passed; failed rtl, antenna and slack; electrical open.

======================  =====================================================================================
Check                   Result
======================  =====================================================================================
slack                   func setup −0.528 ns slow (dmt_tone_ready to u_synthesizer.out_q, 50 endpoints); hold
                        met in both modes (func +0.069 ns fast); recovery +2.542 ns, removal +0.272 ns
electrical              3 slew pins (tx_const A_DIN[41] 0.830 ns), 3 capacitance pins (grad_snap A_DOUT[21]
                        79.2 fF); 31 and 18 pins on the rehearsal's flow layout before its ECO
antenna                 21 nets (repaired to 0 by the antenna round afterwards)
rtl                     196 of 10,622 registers not proved; macros 1,200 of 1,200
clocks, sdc, and more   clocks 16 of 16, routing 6 of 6, LVS 13 of 13, gatesim 22 of 22, equiv 6 of 6,
                        crossings 8 of 8, IR 0.108%, power 47.6 mW, goals 8 of 8 (die 3.017 mm²)
======================  =====================================================================================

``make signoff-own`` on the same layout: 21 of 22 passed. The clock report missed: core_clk mean 2.788 ns, 2.361 to 3.030 ns, skew 0.669 ns at the slow corner (0.257 ns fast), afe_clk skew 0.046 ns. The gated phase was at least 4.050 ns (slow) over 10,613 pins, every scan chain shifted, recovery and removal were met, the outline, TopMetal2, pin orders, broadcast (+1.515 ns) and the hand-off views with their read-back passed.

The func setup miss came from the shift round. Sign-off's setup on the functional round's layout was not measured, but the round's own reading on sign-off's extraction was +0.11 ns, and the failing paths run from an input port whose shift-mode hold the shift round repaired. A session reads one mode, so the shift round could not see func setup.

After the antenna round
-----------------------

The antenna round's result was finished the same way and read again by sign-off (antenna, routing, slack, electrical, parasitics, corners) and the own clock report. Antenna passed (1 of 1) and routing 6 of 6. Func setup read −0.525 ns on the same paths (−0.528 before), the electrical misses were the same six pins, and the core_clk mean 2.789 ns with a skew of 0.669 ns at the slow corner.
