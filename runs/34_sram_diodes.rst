Diodes at the SRAM pins: layout run 34
======================================

Run 34 is the layout of main's RTL (3f2598c) with a diode beside each SRAM input and each gate that an SRAM drives (``flow/macro_diodes.tcl``, 5890815), built from an empty build folder, since this machine had none of the earlier runs' build folders, and finished with the ECO setup round of 906b6fa (Setup round, below).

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
setup         01:33, setup -0.00, hold   setup +0.13, hold +0.05; 2   none                       0 violations
              +0.05                      cells sized up
antenna last  01:51                                                                              1 net over at its start,
                                                                                                 then 0
============  =========================  ===========================  =========================  =============================

Between the touch-up round's end (+0.07 ns in its view, whose rerouted nets keep the parasitics read at its start) and the electrical round's start (-0.00 ns, rounded to two places, on the antenna round's layout extracted again), func setup fell by about 0.07 ns, and no round after the touch-up repaired setup.

``make eco`` of 5890815 was still in the last antenna round when the session that ran it ended, after 21:35 UTC. ``make signoff FLOW_THREADS=12`` in a clean clone of 3a40dde, whose build folder was run 34's, found every round up to the clock round up to date by its stamp and started the last antenna round again at 01:04 UTC on 2 January; it was stopped at 01:31, when the setup round below went in ahead of that round.

Three inputs of sine_tab at the west end, over the APB fence, A_DIN[0], A_BIST_DIN[0] and A_BIST_BM[0] (pins at x = 15 to 21 um), get their diodes legalized 100 to 125 um away, beyond the reach, so each ECO round adds one more diode to each of their nets. The final database has eight on each of the three nets, and 1,512 diodes from ``flow/macro_diodes.tcl`` in all (1,456 from the route stage, 56 from the ECO rounds), among 1,763 diodes. Each adds about 1.1 fF; the strict check of the final GDS found none of these pins over.

Setup round
-----------

Sign-off's slack check on the clock round's database (``signoff run ... --only slack`` with a folder that named ``6_0_eco_clock.odb`` as the layout, 01:07 to 01:11 UTC) failed on one endpoint, with the next one 25 ps above it::

    fail setup/func/slow_1p08V_125C: -0.001176 ns (at least 0), u_tail_fir.g_lane[3].u_lane.coef_pick[0]$_DFF_PN0_/Q to u_tail_fir.g_lane[2].u_lane.u_swap_gate_18.u_cell/GATE; 1 of 22430 endpoints miss, by 0.001176 ns in all

The path runs from the coefficient pick register through six buffers of the flow's repair; one of them, load_slew34614, a ``sg13g2_buf_1``, drives 184 fF at a 1.16 ns slew. 906b6fa adds a setup round after the clock round (``flow/eco_setup.tcl``): the clock round's layout, extracted as sign-off extracts it, gets ``repair_timing -setup`` with sizing up only, at a margin of 0.1 ns since the antenna round after it routes again the nets that it repairs, with every clock driver held; the nets of each resized or moved cell lose their wires and are routed again. Sizing changes no connection, so the round adds no diode. The earlier rounds kept their stamps, and ``make signoff`` went on from the new round (``6_0_eco_setup.log``)::

    eco_setup: 3395 clock drivers held
    eco_setup: place28911 sg13g2_buf_2 to sg13g2_buf_4
    eco_setup: load_slew34614 sg13g2_buf_1 to sg13g2_buf_2
    eco_setup: 2 cells resized, 2 moved by legalization, 6 nets unwired

It ran from 01:33 to 01:51 UTC, and its detailed route ended with 0 violations; its own view read setup +0.13 and hold +0.05 ns. Sign-off's slack check on the round's database passed 42 of 42 (setup +0.12823 ns, hold +0.04255 ns), and its electrical and clocks checks passed 19 of 19 and 16 of 16. The last antenna round then found one net over (``6_0_eco_antenna_last.log``), repaired it with 0 route violations, and ended with 0 net and 0 pin violations at 02:29 UTC; the flow's report, GDS and the final extraction followed by 02:36 UTC.

Strict antenna check of the antenna round's layout
--------------------------------------------------

The antenna round's database (``eco/6_0_eco_antenna.odb``) was written as DEF and streamed by the flow's own GDS merge in a variant of its own (``FLOW_VARIANT=probe do-gds``; the merge wrote ``probe/6_1_merged.gds``, and make then stopped on copying its log into a folder that the variant lacked). ``scripts/antenna_strict.py`` on that GDS (2 threads at low priority, 20:20 to 20:51 UTC) passed: 8 items, all on the GATE pin of u_tail_fir.g_lane[0].u_lane.u_swap_gate_28.u_cell at 200.6 from Metal4, which stand; no SRAM pin and no gate that an SRAM drives is over. This is the layout after the first antenna round, not the final one, which the later rounds route again in part.

Sign-off
--------

``make signoff FLOW_THREADS=12`` ran in a clean clone of 906b6fa whose build folder was run 34's, from 01:32 UTC on 2 January. Every flow stage and every ECO round up to the clock round was up to date by its stamp; the clock round's extraction, the setup round, the last antenna round, the flow's report and GDS and the final extraction ran, and the ECO ended at 02:36. Sign-off's recording run and the own checks then ran side by side, and the current-density check after them.

- Sign-off's recording run (``build/signoff_run.log``) ended at 06:47 UTC with **SIGNOFF PASS shiso_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record**: lock, design, size, structure, placement, antenna, grid, crossings, equiv, parasitics, electrical (19 of 19), slack (42 of 42), corners, exceptions, constrained, clocks (16 of 16), sdc, routing, rtl, coverage, bench (18 of 18), lvs (13 of 13), power (6 of 6, 42.913 mW), macros (19 of 19), ir (2 of 2, 0.103% on VSS), gatesim (24 of 24), mutants (2 of 2), drc (3 of 3: 862 KLayout rules with the kit's extra decks, 15,071 s; the SRAMs black boxes, density not checked) and goals (11 of 11). It wrote its 19 figures to ``runs/signoff.csv`` (record: written, not compared). The worst slack of each mode and corner, from the run's timing facts (``timing/MODE/CORNER/sta.tsv``):

  ======  =======  ==============================================  ==========
  Mode    Corner   Worst setup                                     Worst hold
  ======  =======  ==============================================  ==========
  func    slow     +0.1285 ns at u_update_engine.tail_rdata_q[9]   +0.0607 ns
  func    typical  +1.7984 ns                                      +0.0633 ns
  func    fast     +2.5580 ns                                      +0.0487 ns
  shift   slow     +13.7326 ns                                     +0.1741 ns
  shift   typical  +17.2103 ns                                     +0.1026 ns
  shift   fast     +19.1259 ns                                     +0.0425 ns
  ======  =======  ==============================================  ==========

- The own checks passed 24 of 24 (``build/signoff_own.log``), each fault case failing on its bad input. ``make antenna-strict`` on the final GDS (4 threads, 03:00 to 03:31 UTC)::

    8 items: 0 failing, 8 Ant.b items from 200 to 220 standing
    stands Ant.b_Metal4       ratio    200.6 at 2853.76 524.37
    ...
    worst Ant.b ratio: 200.6
    antenna-strict: PASS

  The eight items are the GATE pin of u_tail_fir.g_lane[0].u_lane.u_swap_gate_28.u_cell on Metal4 and above, as on the antenna round's layout. No SRAM pin and no gate that an SRAM drives is over 200.
- ``make views`` among them built the hand-off views from the final database and read every SDC copy back within 0.5 ps of the source SDC's port slacks; the manifest names 906b6fa and the database's SHA-256 (ef0d6214).
- ``make signoff`` ran the current-density check after sign-off's run (``build/signoff_current.log``, 06:53 UTC): worst 0.1758 of the DC limit, VDD Metal1 (VSS 0.1480, Metal1); its fault cases failed on all four bad inputs.

CI passed 10 of 10 on a clean clone of 906b6fa with an empty HOME, on three cores beside sign-off, from 02:42 to 03:46 UTC.

Release run
-----------

Commit 6ae2fd4 adds to 906b6fa the figures of that recording run in ``runs/signoff.csv`` and documents only. ``make eco`` in a clean clone of 6ae2fd4 whose build folder was run 34's said every stage and round up to date, and ``signoff run signoff/shiso_ec.toml --release --out build/signoff/release`` in that clone ran from 09:53 to 10:34 UTC on 2 January and ended **SIGNOFF PASS shiso_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults**, with record 21 of 21 (every figure within its tolerance of ``runs/signoff.csv``), goals 11 of 11, slack 42 of 42 and gatesim 24 of 24. Its DRC ran the kit's main rules only (590 KLayout rules, 3 of 3), as for any release of over 10,000 cells; ``make signoff``'s DRC above ran all 862.

Release 1.3 is 6ae2fd4 on this layout; its hand-off views are those that ``make views`` built in the clone of 906b6fa (manifest naming 906b6fa and the database's SHA-256, ef0d6214).

Supply feed offsets
-------------------

``make -j4 supply-feed-offsets`` in the clone of 6ae2fd4, from 10:35 to 11:01 UTC on 2 January, ran sign-off's power and IR on run 34 with the feed of each offset of the chip's TopMetal2 pattern (``build/signoff/feed_OFFSET``). ``scripts/supply_feed.py worst`` on their reports::

    offset_um   VDD_pct   VSS_pct
            0    0.1028    0.0993
           25    0.0953    0.1009
           50    0.0981    0.1030
           75    0.1006    0.0976
    worst offset 50 um: 0.1030 %

Offset 50 is the worst on run 34 as on release 1.2's layout, and the feed that ``scripts/supply_feed.py feed`` wrote for it equals the committed ``signoff/supply_feed.toml`` but for its header's output path, so the committed feed stands. CI passed 10 of 10 beside these runs on a clean clone of d2cd0e9 with an empty HOME, from 10:35 to 11:01 UTC.
