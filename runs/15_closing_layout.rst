Closing layout: flow, latency trim and ECO
==========================================

The closing layout was built by ``make eco`` in a clean clone (``/var/cache/shiso_ec/release``) on eight threads for the flow and fourteen for the ECO rounds. A second copy of the working tree (the rehearsal) ran the same flow about 40 minutes ahead, so that each stage's failures showed there first. This record lists what failed on the way and the fixes, in the order they were found.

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
