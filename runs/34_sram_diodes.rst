Diodes at the SRAM pins: layout run 34
======================================

Run 34 is the layout of main's RTL (3f2598c) with a diode beside each SRAM input and each gate that an SRAM drives (``flow/macro_diodes.tcl``, 5890815), built from an empty build folder, since this machine had none of the earlier runs' build folders.

Cause
-----

The GDS of run 33 (0101d8e) broke the kit's antenna rule on one net when the SRAMs' own metal and gates are counted: u_update_engine.u_sine_tab.g_256x16.u_macro/A_ADDR[7] (net29104), ratio 250 on Metal2 against 200. The flow's check_antennas, its repair and sign-off's antenna check passed it. The SRAMs' LEFs give each input pin's gate area (0.20 um2 for A_ADDR[7]) and the ratio of the SRAM's own wire to it (ANTENNAMAXAREACAR, up to 70.2 in the four SRAMs' LEFs), and the kit's deck counts a net as protected once any diffusion joins it, whatever metal joins it, so neither sees a long Metal2 run to an SRAM pin whose driver joins only on a higher metal.

Change
------

- ``flow/macro_diodes.tcl`` adds an sg13g2_antennanp in the row outside the SRAM's edge in front of each SRAM input, and on the spot of each gate that an SRAM output drives, where the pin's net has no diode of its own within 100 um of the pin (40 um of a gate). A diode whose spot lies in the APB fence joins the fence's group.
- The route stage calls it before global routing (``PRE_GLOBAL_ROUTE_TCL = flow/route_diodes.tcl``), then legalizes; each ECO round calls it again after its repair, before its legalization, so that a buffer that splits an SRAM net leaves no pin without a diode.
- ``make antenna-strict`` runs a copy of the kit's antenna deck, written at run time in the output folder, in which a driver or diode protects a net only from the metal level that joins it (``scripts/antenna_strict.py``). Ant.b items from 200 to 220 stand and are listed; every other item fails. ``make antenna-strict-fault`` plants a bare 0.26 x 250 um Metal2 wire on an SRAM's A_ADDR[7] pin (``tests/cases/antenna_long_sram_wire.py``): the check fails on it, ratio 386.7 at Metal2 and above (12 items), in 10 s. Both are own checks of ``make signoff``; the fault case is a CI step.

A trial on run 34's placed database, outside the flow: 1,456 diodes (1,200 SRAM inputs, 256 gates), all legal after detailed_placement; 80 were legalized more than 30 um from their pin (at most 94 um) in crowded rows, and 9 beyond the reach, to which the next call adds another diode each.

Run
---

In a clean clone of 0101d8e, ``make final FLOW_THREADS=12`` from 16:09 UTC on 1 January, stopped once the tree stage's stamp was written (16:26). Synthesis, floorplan, placement and the tree are the same inputs in 0101d8e and 5890815. Then in the same clone, pulled to 5890815, ``make eco FLOW_THREADS=12`` from 16:27: synth to cts up to date, the route stage with the new hook.

- Global route: 1,456 diodes added by the hook (``5_1_grt.log``), no overflow (Metal2 56.83%, Metal3 61.25%), 132 hold buffers after its repair (run 33: 136), 185 diodes from its own antenna repair.
- Detailed route: 0 violations after 1,912 s. The flow's antenna repair after it added 36 diodes. The clock trim read the routed core_clk at 2.515 to 2.948 ns (mean 2.729) in its first pass and 2.512 to 2.910 ns (mean 2.710 ns) after pass 2, with 0 route violations. check_antennas reported 2 nets after the trim's routing, which the ECO's antenna rounds repair. The base layout was done at 18:29 UTC (2 h 20 min).

Strict antenna check of the base layout
---------------------------------------

``scripts/antenna_strict.py`` on the base layout's GDS (``base/6_final.gds``, 2 threads at low priority beside the ECO, 18:34 to 19:09 UTC) reported 26 items on three gates, none at an SRAM pin or at a gate that an SRAM drives:

- the D pins of u_tail_fir.g_lane[3].u_lane.operand_coef[7] (net25440, 251.4 from Metal3) and u_tail_fir.g_lane[2].u_lane.operand_coef[14] (_093117_, 311.0 from Metal4), the two nets that check_antennas reported after the clock trim's routing (``drt_antennas.log``), which the ECO's antenna rounds repair;
- the GATE pin of u_tail_fir.g_lane[0].u_lane.u_swap_gate_28.u_cell (net32857), 200.6 from Metal4, which stands.

The check fails on the base layout, as it must with the two nets over; the base layout is not the one that sign-off reads.

ECO rounds
----------

``make eco`` went on from the base layout at 18:29 UTC. Each round added diodes where its buffers had left an SRAM pin or a gate that an SRAM drives without one. The rounds' own views (estimates, both corners loaded, the round's extraction) and routing:

============  =========================  ===========================  =========================  =============================
Round         Start                      End of round                 Diodes at the SRAM pins    Router and antenna
============  =========================  ===========================  =========================  =============================
func          18:30, setup -0.44, hold   setup +0.19, hold +0.04;     21 added                   0 violations
              -0.09                      98 hold buffers
shift         18:52                      shift hold +0.04             6 added                    0 violations
touch-up      19:13                      setup +0.07, hold -0.07      16 added                   0 violations
antenna       19:30                                                                              23 nets over at its start,
                                                                                                 29 diodes, then 0
electrical    20:06, setup -0.00, hold   (no timing repair)           4 added                    0 violations
              -0.06
mend          20:24                      setup -0.00, hold +0.04      3 added                    0 violations
shift mend    20:43                      shift hold +0.05; 3 hold     3 added                    0 violations
                                         buffers
clock         21:01                      setup -0.00, hold +0.05; a   3 added                    0 violations
                                         delay cell on the AFE mux
                                         clone's scan leg
============  =========================  ===========================  =========================  =============================

Between the touch-up round's end (+0.07 ns in its view, whose rerouted nets keep the parasitics read at its start) and the electrical round's start (-0.00 ns, rounded to two places, on the antenna round's layout extracted again), func setup fell by about 0.07 ns, and no later round repairs setup. Sign-off's slack on this layout is not known; a setup miss of a few picoseconds at the slow corner is possible.

When this record was written (21:35 UTC), ``make eco`` was in its last antenna round (from 21:18 UTC), after the clock round. The rounds after it, the flow's report and GDS of the variant eco and the final extraction had not run, so the final GDS, ``make antenna-strict`` on it, ``make signoff`` and the own checks have not run on run 34. Each ended round has its stamp in the build folder.

Three inputs of sine_tab at the west end, over the APB fence, A_DIN[0], A_BIST_DIN[0] and A_BIST_BM[0] (pins at x = 15 to 21 um), get their diodes legalized 100 to 125 um away, beyond the reach, so each ECO round adds one more diode to each of their nets: on the shift mend round's database each of the three nets has seven, the mend and shift mend rounds' among them (the names of the others were not read). The diodes stay on their nets, where each adds about 1.1 fF; the strict check of the antenna round's layout found none of these pins over.

Strict antenna check of the antenna round's layout
--------------------------------------------------

The antenna round's database (``eco/6_0_eco_antenna.odb``) was written as DEF and streamed by the flow's own GDS merge in a variant of its own (``FLOW_VARIANT=probe do-gds``; the merge wrote ``probe/6_1_merged.gds``, and make then stopped on copying its log into a folder that the variant lacked). ``scripts/antenna_strict.py`` on that GDS (2 threads at low priority, 20:20 to 20:51 UTC) passed: 8 items, all on the GATE pin of u_tail_fir.g_lane[0].u_lane.u_swap_gate_28.u_cell at 200.6 from Metal4, which stand; no SRAM pin and no gate that an SRAM drives is over. This is the layout after the first antenna round, not the final one, which the later rounds route again in part.
