Release 1.1: gap cause register by functional ECO
=================================================

Release 1.1 adds GAP_CAUSE (0x030) to release 1.0's routed layout. The RTL, model, bench and SDC changes are patches in ``eco/`` that ``make eco-source`` applies to a copy in ``build/eco/src``. The module ``gap_cause`` is synthesized alone by the flow's synthesis (``make gap-cause-module``: 117 cells, 43 of them registers), and ``eco/gap_cause.tcl`` inserts it into release 1.0's final database as ``make eco`` builds it (``build/flow/results/ihp-sg13g2/shiso_ec/eco/6_final.odb``, with its extraction). The whole patched RTL is synthesized only as the reference for equivalence (``make eco-reference``). The ECO's sign-off configuration is ``signoff/shiso_ec_eco.toml``, whose goals are no cell moved, none removed, and at most 234 added (twice the module's count, fixed before the first run).

How the script works
--------------------

- Fill cells are taken out, and every other cell is locked and held before anything is added.
- Every input of the module is tapped at a net found from a port or from a register by its name, through a buffer of its own that starts beside the net's driver, so that the existing net gains one short branch. A net that would exceed the fanout limit of 8 gives the signal from another net of its buffer tree.
- The bank's registered PRDATA bits 5:0 and PSLVERR reach the port buffers through the module, by moving the buffers' inputs.
- Each new register hangs on the nearest leaf net of its own clock tree that has room under the fanout limit (core registers on the gated core_clk tree), or, where no leaf has room, on the deepest net that has. The APB tree's 32 leaves each drive 8 registers, so the APB registers hang one level up.
- APB-domain cells join the APB bank's fence. Cells are placed at the mean of their neighbours and legalized into free sites.
- The 30 APB registers join chain 15 and the 13 core registers a core chain, each as one stretch between two buffers beside the insertion point, with every synchronizer's first stage straight before its second stage.
- All existing nets are held before repair, so repair buffers only new nets. Then incremental global and detailed routing, fill, a separate antenna round with every placed cell locked, the flow's report and GDS (variant ``gapcause``) and the extraction as sign-off makes it.

Runs
----

A trial of the script's first half on the tree stage's database of the same build (not a flow run, no parasitics or routing) found three faults before any layout run: a held cell's pin cannot be moved (ODB-0370), so those pins are moved with the hold lifted for the edit alone; the clock trees' nets were taken deepest first, which put core registers on the trim's delay chains 800 µm away; and the core stretch went to a register near the first new one, so the last wire ran 1.4 mm to an existing, held pin.

Layout run 1 (2a6a5f5 with the script as then written) stopped in ``repair_design``::

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_gap_cause.g_crossing\[0\].u_ack_sync.synced$_DFF_PN0_/Q'.

Repair may not buffer a net whose loads are held, and the scan stretch ended on an existing register's scan input with a long wire. Every tap and both ends of each scan stretch now pass through buffers of their own.

Layout run 2 routed with no violation and no moved cell, but sign-off and the own checks could not read its netlist::

   ERROR: Cannot add cell `\u_gap_cause.scan_entry_apb' because a signal with the same name was already created

Each buffer and the net that it drives had one name. Its clock report also found ten core_clk sinks at 2.119 ns (limit 2.4 ns) and a skew of 0.790 ns (limit 0.6 ns): the script counted a clock gate's input as a register's, and so hung core registers on the nets ahead of the gates. New nets are now named ``..._net``, and only nets that already clock registers count as leaves.

Layout run 3 (4f889a2, ``make eco-layout``, eight threads, 03:25 to 04:07 UTC, 42 minutes):

- 150 cells inserted (117 of the module and 33 tap buffers) and 4 scan buffers, 43 registers hung on the trees, 114 cells in the APB domain and 36 in the core domain.
- Repair: 8 buffers on three new nets for fanout, no setup miss, no new hold miss. The three endpoints under the hold margin are release 1.0's (least 0.035 ns at an SRAM input) and are held.
- ``every cell of release 1.0 in its place (82581 cells)``. The edits took the wires off 82 nets, and the detailed route ended with 0 violations. The antenna round found 6 nets, inserted 13 diodes and left 0.
- The ECO's own timing view (both corners, the release's extraction on the old nets) read the same worst slacks before and after: setup +0.145 ns slow and +2.525 ns fast, hold +0.046 ns slow and +0.035 ns fast. The six setup endpoints within 0.1 ns of the worst (``u_synthesizer.dmt_fft_ready`` at +0.14 ns, three swap gates of lane 0 and two multiplier registers) are the same before and after, with the same slacks. The module's least slack in that view was +3.03 ns (recovery at ``request[2]``), setup +6.65 ns in core_clk and +8.07 ns in apb_clk, and +7.53 ns on the reset port's bound.

Sign-off and own checks on layout run 3
---------------------------------------

``make signoff-eco`` started on layout run 3 at 04:10 UTC and was stopped by hand after 10 minutes, once its electrical and slack checks had failed, to leave the cores to release 1.0.1's DRC. Before it was stopped it had passed lock, design, size, structure (7 of 7), placement, parasitics, antenna, crossings (10 of 10), bench (18 of 18), corners, grid, coverage, and **frozen, 7 of 7** (ports, pins, pin order, outline, placement and clock tree kept). It failed::

   FAIL  electrical   11 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_gap_cause.ack[1]$_DFF_PN0_/Q 436.8 fF (at most 300)
         fail slew/func/slow_1p08V_125C: 20 pins over; worst u_gap_cause.g_crossing[1].u_ack_sync.first_stage$_DFF_PN0_/D 2.843 ns (at most 2.507)
   FAIL  slack        39 of 42 items passed
         fail hold/shift/fast_1p32V_m40C: -0.10058 ns (at least 0), apb_paddr[11] to u_gap_cause.own_response$_DFF_PN0_/D

The crossing nets (request and acknowledge levels between the two domains) had no estimated wire when ``repair_design`` ran, since only release 1.0's nets had parasitics, so the resizer saw no miss on them. The hold miss is in shift mode, where the APB inputs count from the scan_clk mean that the APB registers trail; the script repaired func only. The own checks beside it, on the same layout and the patched RTL, passed 22 of 22 (scan shift through all 16 chains, chain 15 with 277 flip-flops and chain 10 with 730; core_clk 2.682 ns mean with no sink outside 2.4 to 3.0 ns; gated phase worst 4.068 ns; recovery and removal met in both modes at both corners).

Two fixes followed: every net is estimated from placement before ``repair_design`` (the extracted parasitics are read again before timing repair), and a second session (``eco/gap_cause_shift.tcl``) repairs hold in shift mode on the first round's extraction, with release 1.0's cells locked and held and its nets held.

Layout run 4 stopped in that shift round, on its own check: a cell of the first round had been moved by the legalizer to make room for a hold buffer, and the check counted every cell. The shift round now locks the first round's cells too, so that only its hold buffers are legalized.

Layout run 5 (1f58af8, ``make eco-layout``, eight threads, 04:41 to 05:27 UTC, 46 minutes):

- The same 150 cells and 4 scan buffers as run 3, the same 43 registers on the trees and the same insertion points (chain 15 before ``u_apb_bank.hold_write``, chain 10 before ``u_update_engine.error_round_q[13]``).
- First round: on the placement estimate the resizer found 6 slew, 3 fanout and 1 capacitance misses on new nets, resized 5 new cells and inserted 14 buffers in 9 nets. No setup miss and no new hold miss. ``every cell of release 1.0 in its place (82581 cells)``; 82 nets lost their wires, and the detailed route ended with 0 violations. The six setup endpoints within 0.1 ns of the worst and their slacks were the same before and after, led by ``u_synthesizer.dmt_fft_ready`` at +0.14 ns.
- Shift round, on the first round's extraction: hold read -0.023 ns slow and -0.100 ns fast before, 7 hold buffers went in, and +0.104 ns slow and +0.044 ns fast after (the round's own view). Its detailed route ended with 0 violations.
- Antenna round: 6 nets, 9 diodes, 0 left.

Sign-off without DRC on layout run 5 (``signoff run signoff/shiso_ec_eco.toml -j 10 --only`` every check but drc and record, from 05:29 UTC) passed lock, design, size, structure, antenna, crossings (10 of 10), placement, parasitics, slack (42 of 42), corners, grid, frozen (7 of 7; ``frozen.except allows 43 changes``, the new registers on the clock trees), bench (18 of 18), constrained, clocks (16 of 16), exceptions, sdc, coverage and routing (6 of 6). The own checks beside it passed 22 of 22. It failed::

   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_gap_cause.request[2]$_DFF_PN0_/Q 347.8 fF (at most 300)
   FAIL  equiv        5 of 6 items passed
         fail registers: 4 of 10684 registers' next states differ from the synthesised netlist: u_gap_cause.pending[1], u_gap_cause.pending[2], u_gap_cause.request[1], u_gap_cause.request[2]
   ERROR power        the workload test=workload fails on the final netlist: ... GAP_CAUSE after a core stop: read 0x0000000a (OVERFLOW STOPPED), expected STOPPED

The run went on to pass lvs (13 of 13) and macros (19 of 19), and failed rtl (the same cone: 4 of 10,681 registers differ from the RTL) and gatesim (20 of 24: every run on the resynthesized reference passed, and ``test=workload``, ``test=apb_reset`` and ``test=overflow`` failed on the final netlist from every start, for example ``GAP_CAUSE after a missing afe_tx_first: read 0x00000000 (none), expected FRAMING``).

``gap_active`` resets to 1, so synthesis built its register as one that resets to 0 and holds the inverted value, with an inverter behind it (``u_afe_bridge.gap_active$_DFF_PN1_``). The script tapped the register's Q, so OVERFLOW and FRAMING were recorded when the stream was not running instead of when it was. The tap of a register that resets to 1 is now the output of the inverter behind it (412e15c). The capacitance miss came after the placement estimate, through routing and the antenna round's diodes, and the new nets are now repaired with margins of 30% (f887ed5). Layout run 7 with both fixes was started at 05:45 UTC.

Layout run 7 (412e15c, ``make eco-layout`` in a clean clone whose build folder held a copy of release 1.0's ``build/flow`` with its stamps, 05:45 to 06:39 UTC): ``u_afe_bridge.gap_active$_DFF_PN1_ holds its value inverted, tapped after _165728_``. The resizer inserted 13 buffers in 8 nets at the 30% margins, the shift round 7 hold buffers (hold after it +0.104 ns slow and +0.043 ns fast in its own view), and the antenna round 7 diodes on 4 nets. Every cell of release 1.0 stayed in its place and both detailed routes ended with 0 violations.

Sign-off without DRC on layout run 7 (``--only`` every check but bench, coverage, mutants, drc and record, which do not read the layout or were run on run 5, from 06:41 UTC; size, equiv and gatesim ran again from 06:49 after ``make eco-reference``, which the clone had not built) passed so far: **equiv 6 of 6, rtl 6 of 6, electrical 19 of 19, slack 42 of 42, frozen 7 of 7**, size, structure, crossings (10 of 10), placement, antenna, grid, parasitics, corners, macros, constrained, clocks (16 of 16), exceptions, sdc and routing (6 of 6). The own checks beside it (``make signoff-eco-own``) passed 22 of 22: scan shift through all 16 chains (chain 15 with 277 flip-flops, chain 10 with 730), core_clk 2.497 to 2.909 ns with mean 2.682 ns and skew 0.413 ns slow, 0.191 ns fast, gated phase worst 4.068 ns, recovery and removal met in both modes at both corners.

The rest of that run: lvs 13 of 13, power 6 of 6 (48.76 mW on the workload, against 48.44 mW), ir 2 of 2, and the goals of the ECO met (``cells_moved 0 (at most 0)``, ``cells_removed 0``, ``cells_added 174 (at most 234)``; 0 cells resized, 580 nets rerouted). The other goals had no bench figure in this partial run. Its slack figures against release 1.0.1's ``make signoff``:

================  =============  ==========
Item              Release 1.0.1  ECO, run 7
================  =============  ==========
func setup slow   +0.1486 ns     +0.1483 ns
func setup typ    +1.6840 ns     +1.6838 ns
func setup fast   +2.5278 ns     +2.5275 ns
func hold slow    +0.0459 ns     +0.0460 ns
func hold typ     +0.0389 ns     +0.0390 ns
func hold fast    +0.0347 ns     +0.0348 ns
shift setup slow  +14.363 ns     +14.020 ns
shift hold slow   +0.1037 ns     +0.1038 ns
shift hold typ    +0.1146 ns     +0.1150 ns
shift hold fast   +0.0547 ns     +0.0424 ns
================  =============  ==========

The worst func setup path of release 1.0 (``dmt_fft_index[6]`` to ``u_synthesizer.dmt_fft_ready``) moved by 0.3 ps, and the other endpoints within 0.1 ns of it kept their slacks in the ECO's own view. The shift hold at the fast corner fell by 12 ps to +0.0424 ns. A second partial run after ``make eco-reference`` passed size, equiv (6 of 6) and gatesim (24 of 24: every run on the reference and on the ECO's final netlist, from random starts and all ones). Not run on layout run 7: DRC, bench, coverage and mutants (the RTL and bench are those of run 5), and a recording run.

Sign-off of release 1.1: ``make signoff-eco``
---------------------------------------------

``make signoff-eco`` ran once in a clean clone of 5b20d18, from 07:34 to 10:39 UTC on 27 December. Its build folder was a copy of the folder that held layout run 7, with the content stamps: ``make`` found release 1.0's flow and ECO rounds, the module's synthesis, ``eco-layout`` (412e15c's scripts, which 5b20d18 keeps unchanged) and the reference up to date, and went straight to sign-off's recording run and the own checks beside it. The recording run (``build/signoff_eco_run.log``)::

   PASS  frozen       7 of 7 items passed, 340 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  rtl          6 of 6 items passed, 1085 s
   PASS  gatesim      24 of 24 items passed, 1176 s
   PASS  slack        42 of 42 items passed, 173 s
   PASS  drc          3 of 3 items passed, 11068 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, ... (the kit's)
         note: density was not checked
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shiso_ec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check passed too: lock, design (14 of 14), size, structure (7 of 7), antenna, placement, parasitics, electrical (19 of 19), corners (12 of 12), crossings (10 of 10), grid (7 of 7), bench (18 of 18), coverage (99.67% of lines, 1,494 of 1,499; 99.55% of branches, 667 of 670), exceptions, constrained (19 of 19), clocks (16 of 16), sdc (23 of 23), macros (19 of 19), routing (6 of 6), power (48.76 mW on the workload, typical), lvs (13 of 13), mutants (27 of 30, 90%; 19 of 20 in control logic, 95%; survivors 23, 29, 30 and control 93 of doc/testbench.rst) and ir (0.084% on VDD, 1.01 mV; an estimate, fed from every TopMetal1 pin shape). The goals: ``cells_moved 0 (at most 0)``, ``cells_removed 0 (at most 0)``, ``cells_added 174 (at most 234)``, and the bench and die figures of release 1.0 (26.996 cycles a sample, 18,780 update cycles, 24 core and 22 AFE restarts, tone latency 8, sample latency 49, die 3.017 mm²). Frozen: ports, pins, pin order, outline, placement and clock tree 0 changes each, ``frozen.except allows 43 changes`` (the new registers on the trees), 0 cells resized, 580 nets rerouted.

DRC ran all 862 rules of the kit's decks, the extra decks included, with ``patience = 2``. The decks ran side by side:

==============  ==============  ==========
Deck            Ended (UTC)     Time
==============  ==============  ==========
extra0          10:38:25        10,363 s
extra4          10:19:54        9,252 s
extra2          08:05:49        1,207 s
extra3          08:18:46        1,064 s
extra1          08:01:01        919 s
extra5          08:15:02        552 s
front           08:27:23        516 s
back            08:29:24        469 s
wells           08:21:32        389 s
==============  ==============  ==========

The longest deck took 173 minutes (1.0.1: 155 minutes), under the 360 that ``patience = 2`` allows; the machine also ran a CI run, the hand-off views and the new-path report beside it. The recording run wrote the 19 figures of ``shiso_ec_eco`` into ``runs/signoff.csv`` beside release 1.0's, which it left as they were; among them setup slack +0.148306 ns, hold slack +0.034757 ns, 48.7602 mW, 118,091 synthesized cells of the reference and 53,444 timed endpoints.

The own checks beside it (``build/signoff_eco_own.log``) passed 22 of 22 on the ECO's layout and the patched RTL: the ECO's SDC copies differ from release 1.0's in comments alone; scan shift through all 16 chains of the final layout (chain 10 with 730 flip-flops, chain 15 with 277); the four-state check and the stop-restart bench on the RTL (24 restarts, shortest phases 50.0%) and on the ECO's final netlist (24 restarts, 50.0%); core_clk 2.497 to 2.909 ns, mean 2.682 ns, over 10,064 sinks, skew 0.413 ns slow and 0.191 ns fast; afe_clk skew 0.032 and 0.034 ns; gated phase worst high 4.116 ns and low 4.068 ns slow, 4.153 and 4.130 ns fast, over 10,624 pins; recovery and removal met at all 4,458 reset endpoints in both modes at both corners; utilization 51.98% at the floorplan and 60.94% final; no TopMetal2; both pin orders held; the broadcast's worst setup slack +0.499 ns. Each fault case failed, as it must.

Release 1.1 is 3fe6421: 5b20d18 with the recorded ``runs/signoff.csv`` and nothing else, so its tree is the one that ``make signoff-eco`` signed off, with that run's record.

Margins before and after the ECO
--------------------------------

Worst slack of all paths from sign-off's slack, release 1.0.1's ``make signoff`` (runs/23_release_1_0_1.rst) against ``make signoff-eco``, and the worst slack of the new paths from ``make eco-new-paths`` (``eco/new_paths.tcl``: paths that start at an added register, end at one, or end at PRDATA[5:0] or PSLVERR, each mode and corner in an OpenROAD session of its own with that corner's libraries and sign-off's extraction of the ECO's layout; run at 2378c19 on a copy of layout run 7's database, the database that sign-off read, SHA-256 684eb457…). The report's all-path figures equal sign-off's in every row.

=================  =============  ==============  ===================================================================
Item               Release 1.0.1  Release 1.1     New paths, 1.1 (worst, with its path)
=================  =============  ==============  ===================================================================
func setup slow    +0.1486 ns     +0.1483 ns      +2.385 ns, recovery, u_core_reset_sync to u_gap_cause.request[2]
func setup typ     +1.6840 ns     +1.6838 ns      +4.639 ns, the same path
func setup fast    +2.5278 ns     +2.5275 ns      +5.890 ns, the same path
func hold slow     +0.0459 ns     +0.0460 ns      +0.484 ns, u_gap_cause's ack synchronizer, first to second stage (scan input)
func hold typ      +0.0389 ns     +0.0390 ns      +0.277 ns, u_update_engine.accumulator[2][12] to u_gap_cause.request[1] (scan input)
func hold fast     +0.0347 ns     +0.0348 ns      +0.133 ns, the same path
shift setup slow   +14.363 ns     +14.020 ns      +14.845 ns, core_rst_n to u_gap_cause.request[2] (recovery)
shift setup typ    (not listed)   +17.407 ns      +17.942 ns, the same path
shift setup fast   (not listed)   +19.302 ns      +19.679 ns, the same path
shift hold slow    +0.1037 ns     +0.1038 ns      +0.438 ns, apb_pstrb[0] to u_gap_cause.cause[1]
shift hold typ     +0.1146 ns     +0.1150 ns      +0.215 ns, the same path
shift hold fast    +0.0547 ns     +0.0423 ns      +0.057 ns, the same path
=================  =============  ==============  ===================================================================

The worst functional setup path of release 1.0, from ``dmt_fft_index[6]`` through the 0.72 ns hold delay cell and eight logic levels into ``u_synthesizer.dmt_fft_ready``, is the worst path after the ECO too, and moved by 0.3 ps (+0.1486 to +0.1483 ns). No path within 0.1 ns of it moved by more: the ECO script's own view, before and after, lists the same six setup endpoints within 0.1 ns of the worst with the same slacks (above, layout run 7).

Existing figures outside that window did move, in the reset tree, the APB clock tree and shift mode:

- ``core_rst_n``'s port net carries 354.6 fF after the ECO, against 197.5 fF before, since the module's tap of the core reset joins it there. The reset arrives 0.36 ns later in shift mode, where the port is timed from scan_clk, and the least shift recovery fell from +14.363 to +14.020 ns (slow). In func the least recovery (``u_core_reset_sync`` to ``u_tail_fir.g_lane[2].u_lane.active[207]``) fell from +1.612 to +1.560 ns, and the least removal rose from +0.970 to +1.002 ns (``make reset-timing``).
- The APB tree's leaves each drove 8 registers, so the 30 new APB registers hang one level up. They are clocked early (0.669 ns at the slow corner in func), and the tree's added load makes the existing APB registers later, by up to 57 ps (latest 0.797 ns before, 0.854 ns after). apb_clk skew rose from 0.023 to 0.185 ns slow and from 0.017 to 0.078 ns fast (``make clock-report``, which sets no skew limit on apb_clk; the shift rule, every register within 1.2 ns of the scan_clk mean, holds).
- The shift SDC times every input from the register at the mean scan_clk arrival (``at_mean_arrival``). The 43 new registers move that mean by 21 ps (4.681 to 4.702 ns, slow), so the reference register changed. The least shift hold at the fast corner, ``apb_pwdata[14]`` to ``u_apb_bank.hold_wdata[14]`` in both releases, fell by 12.4 ps to +0.0423 ns (the register's clock 19.5 ps later, the reference 6.4 ps later), and the least shift removal at the fast corner from +0.216 to +0.198 ns.

Every one of them still meets with the margins above, and sign-off's slack passed 42 of 42.

Release run and views
---------------------

``signoff run signoff/shiso_ec_eco.toml --release`` ran in a clean clone of 3fe6421 whose build folder was a copy of the sign-off clone's ``build/flow`` and ``build/eco`` with their stamps (``make eco-source eco-layout eco-reference`` found every stage up to date), from 10:41 to 11:04 UTC::

   PASS  drc          3 of 3 items passed, 1346 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS shiso_ec_eco: 31 passed; not applicable: rebuilt, levels, faults

Every other check passed with the recording run's figures (frozen 7 of 7, equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24, slack 42 of 42, electrical 19 of 19, crossings 10 of 10, lvs 13 of 13, mutants 2 of 2). Its DRC ran the kit's main decks (590 rules); the recording run ran all 862, the extra decks included.

``make views-eco`` in that clone (10:43 to 10:48 UTC) built release 1.1's hand-off views into ``build/views_eco/`` and read each SDC copy back in plain OpenSTA: 330 or 332 ports in each mode and corner, none more than 0.5 ps from the source SDC's slack. Its manifest names commit 3fe6421 and the database SHA-256 684eb457…, the one that sign-off read. Each corner's timing model is written in a session of its own with only that corner's libraries (``flow/views.mk``), and the models carry their own corner's delays: the rise delay of ``apb_prdata[5]`` at the smallest load is 1.436 ns slow, 0.900 ns typical and 0.596 ns fast. ``make views-fault VIEW_DIR=build/views_eco`` then failed each check on its bad input, as it must.

``make layout-picture-eco`` wrote ``doc/layout_1_1.png`` from the same database: 181 instances added (174 cells and 7 antenna diodes; sign-off's goals count the 174 cells), 82,574 of release 1.0's instances kept, none removed.

Hand-off
--------

Release 1.1 changes nothing that integration sees but the register. In release 1.0 there is no register at 0x030, so an access there is unmapped and ends with PSLVERR. ``core_rst_n`` and ``afe_rst_n`` each drive one more synchronizer, in the APB domain, and the port budgets are unchanged.

Two figures of the views differ from release 1.0's. In the slow timing model ``core_rst_n``'s pin capacitance is 0.355 pF against 0.198 pF, since the module's tap of the core reset joins the port's net, and the parent's driver must allow for it. The shift SDC copies carry the new scan_clk reference arrival (4.702 ns against 4.681 ns, slow), so SDC copies of release 1.0 are not to be mixed with release 1.1's views.

Bench of release 1.1
--------------------

Release 1.1's bench adds ``test=gap_cause`` and GAP_CAUSE checks in ``test=workload``, ``test=core_reset``, ``test=afe_reset``, ``test=apb_reset`` and ``test=overflow``, and ``test=apb`` lists 0x03C among the unmapped addresses in place of 0x030. The reads in the new checks draw a random PWDATA, so ``test=workload`` takes other random stop lengths and phases than release 1.0's bench. Its figures stayed the same (``update_cycles`` 18780, 24 and 22 restarts).

The bench stage of a function run on the release 1.1 RTL took 30.2 ms and 27.1 s of CPU for all twelve runs. The seven runs that changed:

===================  =========  ======
Run                  Simulated  CPU
===================  =========  ======
``test=workload``    5.97 ms    5.20 s
``test=core_reset``  2.07 ms    2.11 s
``test=afe_reset``   1.86 ms    1.87 s
``test=apb_reset``   1.89 ms    1.71 s
``test=overflow``    2.59 ms    2.24 s
``test=apb``         0.67 ms    0.59 s
``test=gap_cause``   0.76 ms    0.73 s
===================  =========  ======

The function run on the release 1.1 RTL caught 27 of 30 mutants and 19 of 20 in control logic. Its survivors were 23, 29, 30 and control 93, and it set 15 (all) and 105 (control) aside by sign-off's rule. One mutant of the draw lay in ``gap_cause`` (7, bit 1 of ``request`` stuck at 0 in its hold term), and ``test=overflow`` caught it.

The APB reset inside a GAP_CAUSE read, the two afe_clk losses against one CLOCK_LOST handshake and the monitor of PRDATA and PSLVERR while PREADY is low came later, for the mutants of the new logic (4791be9, below). With them, ``make eco-bench`` at 3fe6421 took 26.3 s of CPU for the twelve runs, and ``test=gap_cause`` simulated 1.49 ms in 1.20 s of CPU, its binary run alone.

The tests were checked against a wrong register by editing one or two lines of a copy of ``rtl/gap_cause.sv`` at a time and running the sign-off bench (all twelve runs) on that copy. None of these edits is in the repository.

- STOPPED set when RUN rises (``~run_last & run``), a polarity error. ``test=workload``, ``test=core_reset``, ``test=afe_reset``, ``test=overflow`` and ``test=gap_cause`` failed, with STOPPED after the first start.
- OVERFLOW and FRAMING events swapped (bits 1 and 2). ``test=overflow`` alone failed, each stall reading FRAMING. ``test=gap_cause`` makes neither cause.
- A clear wins over a set at the same edge (``(cause | set) & ~clear``). ``test=gap_cause`` alone failed, at the access taken at the third edge after the AFE reset falls, where neither the read nor the clear sees the bit.
- CLOCK_LOST without the mask of the AFE reset. ``test=afe_reset`` and ``test=gap_cause`` failed, an AFE reset alone reading CLOCK_LOST and AFE_RESET.
- OVERFLOW without ``gap_active`` (the failing case of E1). ``test=workload`` failed at three of its stops, ``test=apb_reset`` failed, and ``test=gap_cause`` failed both after the drain of an APB reset and after the ordinary stop of 3 µs.
- A bit set on both edges of the synchronized request (``request_seen ^ ack``). ``test=gap_cause`` alone failed, at the clear chained behind the read at the sixth edge after the APB reset. Every run passed before that part was added, because the second set comes 60 to 80 ns after the first and no other check clears so soon.

Mutants of the new logic
------------------------

``signoff/shiso_ec_eco_mutants.toml`` (``make eco-mutants`` at 3fe6421) keeps every module of release 1.0 as written, so its draw falls in ``gap_cause``, its synchronizers and the top's new wiring. The first run of that draw left nine survivors. The tests of 4791be9 (above) were added for them, and the draw ran again on a scratch checkout with the patches made from that bench (``signoff run signoff/shiso_ec_eco_mutants.toml --only lock,design,bench,mutants -j 4``, 626 s on four CPUs).

=============  ===============  =================
Draw           First run        With 4791be9
=============  ===============  =================
All modules    21 of 30 (70%)   24 of 30 (80%)
Control logic  19 of 20 (95%)   19 of 20 (95%)
=============  ===============  =================

The draw still misses the bar of 26 of 30. Mutants 27 and 103 were proved equivalent by sign-off in both runs. Mutant 3 (``own_rdata`` never reset) is caught by the monitor at the edge after the reset inside the read (PRDATA 0x20 with PREADY low), 9 by the check after two afe_clk losses in one APB reset (CLOCK_LOST set a second time) and 19 by the check after the loss in the handshake's return (CLOCK_LOST missing). The seven survivors cannot change an output at the specified clocks, for these reasons:

- 10, ``run_last`` is never reset. Its D input is ``run``, which apb_rst_n clears at once. In function mode ``apb_reset_n`` comes from ``reset_sync``, whose second stage stays low until the second apb_clk edge after the port is released, and apb_clk never stops, so every APB reset spans at least two edges. ``run_last`` is therefore 0 after the first of them. Before that edge ``run_last & ~run`` can be 1, but ``cause`` is held at 0 by the same reset. In shift mode the reset comes straight from its port, but the specification gives no function in that mode.
- 26, 29, ``request_seen`` of FRAMING and of CLOCK_LOST is never reset (second stage of the APB-side ``bit_sync``). The same two edges load it from the first stage, which is reset, so it is 0 before the release. Until then ``cause`` and ``ack`` are held at 0 by the reset, so the stale value sets nothing.
- 100 (control), ``own_response`` is never reset. It can stay 1 from the reset's assertion to the first edge after the release, and can load 1 in the reset when PSEL is high at 0x030. It only chooses which of ``own_error`` and the bank's PSLVERR drives PSLVERR. Both are reset registers, so both are 0 from the assertion to that first edge, and PRDATA does not use it.
- 15, 18, ``ack_seen`` of OVERFLOW and of FRAMING is never reset (second stage of the core-side ``bit_sync``). A core reset clears ``gate_enable`` at once, so ``core_gclock`` has no edge until the gate opens after the reset. At that first edge the stale value is replaced by the reset first stage. At that same edge ``request`` and ``pending`` are 0, and so is every event, because ``overflow_seen``, ``framing_error`` and ``present_last`` are cleared by the same reset and have not yet been clocked. With nothing to send, the next values of ``request`` and ``pending`` do not depend on ``ack_seen``.
- 22, ``ack_seen`` of FRAMING stuck at 0 in ``raise``. It changes ``raise`` only while FRAMING's request is low and ``ack_seen`` is still high, the return of a handshake. Worked through over every phase of apb_clk against core_clk (8.334 and 20 ns), the core sees the acknowledge at most 9 core_clk edges after the edge that raised the request, and sees it fall at most 18 edges after that edge. A framing error starts a gap, and the next one needs ``gap_active`` low again and a second pair written after the flush. The AFE side acknowledges the flush request no earlier than three afe_clk edges after it rises, and it writes the first pair no earlier than four edges after the request falls, so the second pair comes at least 25 core_clk edges after the first error. An APB reset can hold the first request until its release, but it also clears RUN, and the core leaves the gap only after software has started it again and a full flush has run. That is at least 240 ns after the earliest RUN write, while the return ends no later than 137 ns after it. A core stop only removes core_clk edges from both counts.
