# Shiso-EC

Shiso-EC is the echo canceller of a single-line ADSL2+ CPE modem. The modem's own upstream transmit on tones 6 to 63 echoes into the downstream receive, and the block removes that echo twice: a tail FIR subtracts the intersymbol part from every receive sample before the FFT, and a circular synthesizer subtracts H(k)·X(k) from every echo-band tone after it. An update engine adapts both tap sets by LMS once per symbol. It is one flat block, `shiso_ec`, in IHP SG13G2 at a 120 MHz core clock, with seven SRAM macros, laid out as a 5:1 strip between the AFE (north) and the receive DMT datapath (south).

![Main's layout, run 29_c (898fbaa; drawn by make layout-picture, runs/29_rtl_repairs.rst): SRAMs hatched, registers coloured by unit (lanes yellow, lime, cyan and magenta; the tail FIR's shared logic orange; update engine blue; synthesizer green; APB bank purple, its fence at the west edge; AFE bridge red; run controller dark grey), the 114 groups of spare cells in black, other cells light grey. Release 1.2's picture is doc/layout_1_2.png](doc/layout_1_3.png)

## Releases

| Release | Commit | What it is | Verdict | Record |
|---|---|---|---|---|
| main | 3f2598c and later | release 1.2 with seven RTL faults mended (tone lateness, tx_const slots, renumbered symbols, grad_snap held for the update that reads it, and the update started on TONE_HI's acceptance whatever `dmt_tone_ready` does) and the STATUS reset crossings listed as synchroniser crossings; new layout run 31 of 3f2598c's RTL, in progress | **not signed off**: layout run 31 is built (`make eco` ended with status 0 at 23:31 UTC on 30 December) and has not been through `make signoff`; the sign-off of run 30 (84c5ac0's RTL, before the last mend) is kept in its record | runs/31_band_stall.rst, runs/30_grad_snap_hold.rst, runs/29_rtl_repairs.rst |
| 1.2 | e04266f | release 1.1's function on a new base layout (layout run 26_attempt_1_7): power recovered at its causes (buf_8 at the clock tree builder's root and sink clusters, SRAM enables low when unselected), 1,368 spare cells, the supply fed at the chip's TopMetal2 crossings | `make signoff` in a clean clone of 824f6e9: **SIGNOFF PASS** (29 passed; DRC with all 862 rules in 10,669 s), own checks 22 of 22, current density passed; release run **SIGNOFF PASS** (30 passed, record 21 of 21) on e04266f; power 41.78 mW, 18.1% below the reference's 51.04 mW | runs/28_release_1_2_closing.rst, runs/26_power_attempt_1.rst, runs/27_release_1_2_reference.rst |
| 1.1 | 3fe6421 | release 1.0's layout with the register GAP_CAUSE (0x030) added by a functional ECO (174 cells added, none moved or removed) | `make signoff-eco`: **SIGNOFF PASS** (30 passed, frozen, equiv and rtl among them; DRC with all 862 rules in 11,068 s, longest deck 10,363 s), own checks 22 of 22 on the ECO's layout; release run **SIGNOFF PASS** (31 passed, record 21 of 21) | runs/24_gap_cause_eco.rst |
| 1.0.1 | 2567c7d | release 1.0's design and layout; sign-off's time-outs doubled (`patience = 2`) | `make signoff`: **SIGNOFF PASS** (29 passed, DRC with all 862 rules of the kit's decks in 9,832 s, longest deck 9,321 s), own checks 22 of 22; release run **SIGNOFF PASS** (30 passed, record 21 of 21) | runs/23_release_1_0_1.rst |
| 1.0 | 72055da | the first release | `make signoff` ended SIGNOFF PASS on the build machine (DRC 10,479 s), and the release run SIGNOFF PASS (30 passed, record 21 of 21); **on a slower host of the same kind its `make signoff` timed out in DRC** (the kit's extra decks, 180-minute time-out, 11,632 s) and ended SIGNOFF FAIL, so release 1.0 is replaced by 1.0.1 | runs/22_release_1_0.rst, runs/23_release_1_0_1.rst |

**Release 1.2 (e04266f) is the latest signed-off release; 1.1 (3fe6421) and 1.0.1 (2567c7d) stay signed off.** Main holds release 1.2's flow and floorplan with the RTL repairs of runs/29_rtl_repairs.rst, runs/30_grad_snap_hold.rst and runs/31_band_stall.rst and the ECO's clock round (Main after release 1.2, below). Its layout, run 31, is built and not yet through sign-off, and nothing of main is signed off; the Release 1.2 section's figures are release 1.2's, on e04266f's RTL. Main builds only that design. GAP_CAUSE's RTL, model, bench and constraint changes are merged into the sources, and the ECO machinery of release 1.1 (`eco/`, `signoff/shiso_ec_eco.toml`) is no longer on main. Each earlier release is rebuilt from its own commit in a clean clone: `make signoff` at 2567c7d for release 1.0.1, and `make signoff-eco` at 3fe6421 for release 1.1 (which builds release 1.0's layout first, then the ECO).

Release 1.1 is release 1.0's routed layout with GAP_CAUSE inserted by a functional ECO; `make signoff-eco` signed it off in a clean clone (below and runs/24_gap_cause_eco.rst). Release 1.0.1 is release 1.0's RTL, constraints, flow and layout; only sign-off's configuration changed (`patience = 2` in `signoff/shiso_ec.toml`, which doubles every tool's time-out, so each DRC deck may take 360 minutes, about twice the longest measured), and the run records no longer name the build machine's folders. `make signoff` ran once in a clean clone of 2567c7d whose empty build folder the flow had filled (the clone moved from b364a82 to 2567c7d during the flow, changing no input of it, so `make` found every flow stage and ECO round up to date by its content stamps), from 02:28 to 05:12 UTC on 27 December: **SIGNOFF PASS**, 29 passed, and the own checks beside it 22 of 22. The recording run wrote a `runs/signoff.csv` equal to the committed one. `signoff run signoff/shiso_ec.toml --release` in a second clean clone of 2567c7d (build folder a copy of `build/flow` with its stamps) ended **SIGNOFF PASS**, 30 passed, `record` 21 of 21 (runs/23_release_1_0_1.rst).

The RTL of releases 1.0 and 1.0.1 is that of commit 32bb38e, and release 1.1 changed a copy of it through `eco/`. On main, GAP_CAUSE's changes are merged into `rtl/` (2deae27) and the SRAM wrapper drives its enables low when unselected (80e27a1). The change from ece66bb has sign-off's RTL comparison as its reason (runs/16_rtl_merged_registers.rst): each state that synthesis merged with an equal one now exists once, and unread register bits were dropped. The bench logs are identical to those of ece66bb.

## Main after release 1.2

Main mends seven faults of release 1.2's RTL, each with a bench test that fails on the RTL before its mend (doc/testbench.rst) and with the specification and model: tone lateness is judged for each tone at its acceptance; a constellation completes only in one unbroken run of indices from at or below TONE_LO; a burst takes and frees its symbol's slot whether complete or not, and a taken slot is never written; a receive symbol keeps the number of its boundary; constellations from before a gap or a stop are never used after it; and an update holds the grad_snap half that it reads, so that no later receive symbol or burst writes it, whatever numbers the AFE gives after a gap (runs/30_grad_snap_hold.rst); and every accepted FFT tone enters the tone path's pipeline on the next cycle, since `dmt_fft_ready` is high only while the output queue has room for it, so the update, the grad_snap hold and the swap follow TONE_HI's acceptance whatever `dmt_tone_ready` does (runs/31_band_stall.rst, `test=band_stall`). The APB synchronizers of STATUS.CORE_RESET and AFE_RESET take register outputs and invert behind the second stage, and sign-off's crossing entry for them is a synchroniser entry. Sign-off's bench passes 18 of 18 (the new tests chained behind short runs, since sign-off takes at most twelve runs), and `make bench-lanes8` runs the RTL repairs' tests at LANES = 8 (12 of 12 on e4134a3). `test=held_opening` and `test=repeat_whole` were added for the two mutants of the new slot logic that had survived, and the function run of CI on f3b8b55 caught 27 of 30 mutants and 19 of 20 in control logic, with coverage 3 of 3.

**Layout.** Run 31 is the layout of 3f2598c's RTL, built from an empty build folder on this machine (the build folders of earlier runs were not on it): `make final FLOW_THREADS=12` in a clean clone of 3f2598c from 18:55 UTC on 30 December, then, in the same build folder with the clone moved to a19f1ca (no flow input changed; 8bb3c3e gives each ECO round a stamp of its own), `make eco FLOW_THREADS=12` from 21:00 UTC. Stage times: synthesis 1.7 min, global placement 4.5 min, tree 5.4 min, global route 7.5 min, detailed route with the clock trim 1 h 36 min, report 5 min. Global route read no overflow and, after its repair, setup -0.031 ns at one endpoint (`u_synthesizer.rr_low[23]`, the tone path's multiplier) and hold +0.080 ns in the flow's view (estimate, `5_1_grt.log`). The detailed route ended with 0 violations, and the trim's pass 2 read the routed core_clk at 2.505 to 2.940 ns with a 2.703 ns mean. The ECO's func round read setup -0.42 and hold -0.05 ns at its start on the layout extracted as sign-off extracts it, and setup +0.156 and hold +0.050 ns after its repair (190 hold buffers); the shift round read shift hold -0.60 ns at its start. The later rounds kept func setup at +0.06 ns and hold at +0.05 ns in their own views (estimates), and shift hold at +0.05 ns; the last antenna round found 0 net and 0 pin violations, the clock round ended with setup +0.06 and hold +0.05 ns, and `make eco` ended with status 0 at 23:31 UTC (2 h 31 min for the rounds). `make signoff` (3 to 5.5 hours with DRC's extra decks) did not fit in the session after it, so run 31 has no sign-off figures yet. runs/31_band_stall.rst is the record.

**Run 30 (84c5ac0's RTL, before the last mend).** Run 30 is `make eco FLOW_THREADS=12` of 84c5ac0 (the RTL with the hold) in a worktree whose build folder began empty, started at 17:55 UTC on 29 December. Global route read no overflow and, after its repair, setup +0.003 ns and hold +0.080 ns in the flow's view (estimate, `5_1_grt.log`). The routed base layout read core_clk at 2.485 to 2.936 ns with a 2.714 ns mean, and the ECO's func round read setup +0.15 and hold -0.17 ns at its start. The ECO rounds kept func setup at +0.16 ns and hold at +0.05 ns in their own views, shift hold at +0.05 ns, with 38 + 24 hold buffers and 40 diodes, and the clock round found no clock pin over its limit. `make eco` ended at 00:14 UTC on 30 December. `make signoff` ran in a clean clone of 83823b9 on that build folder from 01:58 UTC, with every flow stage up to date by its content stamps. By 07:20 UTC every check that had ended had passed: lock, design, size, structure, crossings 10 of 10, placement, parasitics, electrical 19 of 19, slack 42 of 42, corners, antenna, equiv 6 of 6, exceptions, constrained, clocks 16 of 16, sdc, grid, bench 18 of 18, coverage, macros, routing, rtl 6 of 6, lvs 13 of 13, power 6 of 6, ir 2 of 2 (1.21 mV, 0.10%), mutants 2 of 2, gatesim 24 of 24. DRC's deck `extra0` had run for 5 h 01 min, so there is no verdict yet. The own checks beside it passed 22 of 22 (core_clk mean 2.688 ns, 2.456 to 2.908 ns, skew 0.452 ns; gated phase 4.071 ns worst; least removal +0.167 ns; views read back within 0.5 ps). The current-density check of 83823b9 could not place two VSS Metal1 rows that cross the edge of its search bins. 7b8f801 mends its search and adds a fault case; with it, the check passes on the same IR run (worst 0.1438 of the DC limit). runs/30_grad_snap_hold.rst is the record. The release run and the table of targets for run 30 follow once sign-off ends.

**Function on main (3f2598c's RTL).** Sign-off's bench (`signoff run ... --only lock,design,bench`, a19f1ca's bench): 18 of 18, with the workload's figures unchanged (18,733 update cycles, latencies 49 and 8, 26.996 cycles a sample). `test=band_stall` (two demapper stalls from the tone before TONE_HI, 880 and 1,700 sample periods) fails on the RTL before the mend at LANES = 4 and 8 and passes on 3f2598c's. The bench's model check of a sample of receive symbol n + 2 now waits while burst n's TONE_HI is accepted and has not left, since the model updates on TONE_HI's output and the block on its acceptance. `make bench-lanes8`: 16 of 17, the miss `test=held_opening` as on run 30's RTL (runs/31_band_stall.rst). CI (`.ci/run`) on a clean clone of a19f1ca with an empty HOME, pinned to five cores beside layout run 31: 9 of 9 in 2,312 s (38.5 minutes); its function run: bench 18 of 18, coverage 3 of 3 (99.68% of lines, 99.26% of branches), mutants 27 of 30 and 19 of 20 in control logic. The survivors are the mutations that survived every draw since 32bb38e, each with its disposition in doc/testbench.rst: 22 and 28 (`chain_add` and `chain_upper` of lane 3 stuck at 0), 29 (bit 2 of `AFE_WAIT` inverted) and, in control logic, 94 (the `acc_select` condition in `rtl/apb_core_port.sv`).

**Function on 277fbce (run 30's RTL).** Sign-off's bench (`make bench`): 18 of 18, with the workload's figures unchanged (18,733 update cycles, latencies 49 and 8, 26.996 cycles a sample). The two new tests alone, by sign-off's bench check: `test=update_reset` fails on the RTL before the hold at LANES = 4 and 8 and passes on 84c5ac0's; `test=update_reset_whole` passes on both (runs/30). `make bench-lanes8`: 15 of 16, the miss `test=held_opening`, whose own check reports that its case was not reached at LANES = 8 when run alone (runs/30). CI (`.ci/run`) on a clean clone of 277fbce with an empty HOME, pinned to five cores beside layout run 30: 9 of 9 in 3,178 s (53 minutes); its function run: bench 18 of 18, coverage 3 of 3 (99.68% of lines, 99.27% of branches), mutants 27 of 30 and 19 of 20 in control logic. The survivors are 23, 29 and 30 and, in control logic, 94, which is the mutation of row 93 of doc/testbench.rst (the draw gained a control mutant in the new logic); the mutants drawn in the new logic, the inverted ``s6_store`` in E's push and the inverted window condition of ``sample_window``, were caught.

**Run 29_c (previous RTL).** Run 29_c was the layout of the first five repairs (898fbaa). `make signoff` on it passed every check but DRC and the own checks 22 of 22; DRC with the kit's extra decks was still running when its session ended, and that ended the run. Its figures, kept for comparison, are not main's:

| Target | Required | Measured, layout run 29_c (898fbaa, RTL before the hold) | Where it comes from |
|---|---|---|---|
| Setup | ≥ 0 in both modes | met: func +0.0845 ns slow, +1.758 typ, +2.552 fast; shift +11.158 slow (release 1.2: +0.0692 func slow) | sign-off's slack (42 of 42) |
| Hold | ≥ 0 in both modes | met: func +0.0878 slow, +0.0692 typ, +0.0503 fast; shift +0.1316 slow, +0.0907 typ, +0.0504 fast | sign-off's slack |
| Recovery and removal | ≥ 0 | met: least recovery +2.452 ns (func slow), least removal +0.175 ns (shift fast), 4,480 endpoints | `make reset-timing` |
| core_clk insertion | mean 2.7 ns slow, every sink 2.4 to 3.0 ns | met: mean 2.688 ns, 2.482 to 2.953 ns over 10,199 sinks (release 1.2: 2.742) | `make clock-report` |
| Skew | core ≤ 0.6 ns, afe ≤ 0.8 ns | core 0.470 slow, 0.255 fast; afe 0.400 and 0.191; apb 0.153 and 0.063 | `make clock-report` |
| Clock pin slew | at most 150 ps typical | met, sign-off's clocks 16 of 16 (run 29_b: 213.66 ps at one pin, before the clock round) | sign-off's clocks |
| Shift arrival | every register within 1.2 ns of the scan_clk mean | met: 3.033 to 4.853 ns around a 4.153 ns mean (slow) | `make clock-report` |
| Gated core clock phase | ≥ 3.75 ns | met: worst high 4.092 and low 4.072 ns slow, 4.145 and 4.130 ns fast, 10,759 pins | `make gated-phase` |
| Fanout, slew, capacitance | within limits | met, electrical 19 of 19 | sign-off's electrical |
| Crossings | every crossing by its scheme | crossings 10 of 10, the STATUS reset levels by the synchroniser entry | sign-off's crossings |
| Function | bench, equivalence, gate-level simulation | bench 18 of 18, equiv 6 of 6, coverage 3 of 3 (99.67% of lines and 99.27% of branches, CI on f3b8b55); gatesim 24 of 24, rtl 7 of 7 | sign-off |
| Mutants | 85% and 70% | 27 of 30 and 19 of 20 in control logic in `make signoff` of 898fbaa and in CI's function run on f3b8b55; survivors as listed in doc/testbench.rst | sign-off's mutants |
| Power and IR drop | at most 45.93 mW and 274,430 nJ; block's share ≤ 0.2% | power 6 of 6 and ir 2 of 2 passed; worst drop 1.27 mV (VSS, 0.11% in the IR log); the power figure is written with the recorded rows | sign-off's power, ir and goals |
| Layout | clean | routing 6 of 6, antenna 1 of 1, grid 7 of 7, macros 19 of 19; lvs 13 of 13; DRC running | sign-off's layout checks |
| CI | near 20 minutes | 9 of 9 in 49.3 minutes on a clean clone of f3b8b55 with an empty HOME, beside the layout runs and a sign-off run; later commits change the ECO rounds and records, which CI does not run | `.ci/run` |

## Release 1.2

Release 1.2 is the block for the chip's next base-layer revision: release 1.1's function exactly, with power recovered at its causes, spare cells in the base layers, and the supply fed where the chip feeds it. The bench, its workload and the model are release 1.1's and are locked, so every power figure is taken on the same activity. `tb/pending` is empty.

- **Reference.** The first layout (2257dcd) has the merged RTL, the spare cells and the feed on release 1.1's floorplan and flow, and no power change. Its sign-off power run gave 51.041 mW (runs/27_release_1_2_reference.rst, with the breakdown by kind of cell, unit, tree level and register group from `make power-breakdown`). The tree buffers take 54.5% of it, every one a `sg13g2_buf_16`.
- **Attempt 1.** The tree builder roots the tree and drives each sink cluster with a `sg13g2_buf_8` (its list keeps `sg13g2_buf_16` for the levels between), and `sram_1p` drives the macro's read and write enables low on unselected cycles. The reasons and the expected savings (8.5 to 9.5 mW and 0.5 mW) were written before the run (runs/26_power_attempt_1.rst). The run gave 41.464 mW, 18.8% below the reference: 8.14 mW from the tree and 1.33 mW from the SRAMs.
- **Spare cells.** 114 groups of twelve cells (nand2, nor2, inv, a21oi, mux2, buf_4, a scan flip-flop and two tie cells), 1,368 cells in all, listed by name, cell, domain, clock and place in `flow/spares.tsv` for a later ECO. The flip-flops hang on their own domain's clock (105 core, 5 AFE, 4 APB), the groups keep 30 um clear of every macro halo, and only APB groups lie in the APB fence. The derivation is in doc/specification.rst (Spare cells).
- **Supply feed.** Sign-off's `power.sources` are the crossings of the chip's TopMetal2 straps (at least 10 um wide, at most 100 um pitch for each net) with the block's TopMetal1 pins, written by `scripts/supply_feed.py` into `signoff/supply_feed.toml`. The block's share of the 3% is 0.2%, held as a goal on `ir_drop_pct`, and the chip's is 2.8% (doc/specification.rst, Power; doc/integration.rst). On release 1.1's layout with the same feed the drop was 0.092% at the worst of four offsets over one pitch.

**Release 1.2 is signed off.** Its layout is run 26_attempt_1_7 (flow inputs of 76f180a; runs/28_release_1_2_closing.rst): attempt 1 with the tree-stage fanout split (6326225) and the ECO rounds as they now stand, which mend the capacitance and shift hold misses of the runs before and take three of the tree builder's delay buffers out above the latest core_clk clock pins. `make eco` built it on a copy of the build folder of the run before, whose stages up to `final` make found up to date by their content stamps; it has not been rebuilt from an empty build folder. `make signoff` ran once in a clean clone of 824f6e9 whose build folder held that run, so `make` found every flow stage and the ECO rounds up to date by their content stamps and ran sign-off's recording run and the own checks beside it (00:06 to 03:07 UTC on 28 December): **SIGNOFF PASS, 29 passed**, DRC 3 of 3 with all 862 rules in 10,669 s (SRAMs black boxes, density not checked), own checks 22 of 22, and the current-density check after it passed (worst 0.142 of the DC limit, VDD Metal1). Its `runs/signoff.csv` equals the one committed in e04266f, which an earlier recording run without DRC on the same layout had written. Release 1.2 is e04266f: the flow inputs of 824f6e9 with those rows. The release run, `signoff run signoff/shiso_ec.toml --release` in a clean clone of e04266f whose build folder was a copy of this run's `build/flow` with its stamps (01:37 to 01:55 UTC; a first start at 01:06 was ended by the kernel's out-of-memory killer beside DRC and CI), ended **SIGNOFF PASS, 30 passed**, `record` 21 of 21; as for any release of over 10,000 cells, its DRC ran the kit's main rules only (1,011 s). Every figure below is from these runs on this layout; the run before it (26_attempt_1_6) missed `make clock-report` by 3 ps at echo_tap's clock pin (runs/28).

| Target | Required | Measured, release 1.2 (e04266f, layout run 26_attempt_1_7) | Where it comes from |
|---|---|---|---|
| Power | at least 10% below the reference (51.041 mW): at most 45.93 mW and 274,430 nJ | **met**: 41.780 mW and 249,597 nJ (-18.1%), goals 11 of 11; attempt 1 41.464 mW; release 1.1 48.760 mW; by group and unit in runs/28 | sign-off's power and goals (recording run without DRC), `make power-breakdown` |
| Setup | ≥ 0 in both modes | met: func +0.0692 ns slow (eight endpoints within 0.1 ns, all in the update engine: five datapath clock gates' enables from `phase[2]` and three tail_coef reads), +1.869 typ, +2.619 fast; shift +11.302 slow (reference +0.0248 func slow) | sign-off's slack, `make near-critical` |
| Hold | ≥ 0 in both modes | met: func +0.1094 slow, +0.0758 typ, +0.0485 fast; shift +0.1196 slow, +0.0757 typ, +0.0507 fast (reference: func +0.124, +0.079, +0.041; shift +0.070, +0.099, +0.051) | sign-off's slack |
| Recovery and removal | ≥ 0 | met: least recovery +2.435 ns (func slow), least removal +0.181 ns (shift fast), 4,458 endpoints (reference +1.847 and +0.251) | sign-off's slack, `make reset-timing` |
| core_clk insertion | mean 2.7 ns slow, every sink 2.4 to 3.0 ns | met: mean 2.742 ns, 2.514 to 2.961 ns over 10,169 sinks (spare flip-flops included); run 26_attempt_1_6 had echo_tap `A_CLK` at 3.003 ns | `make clock-report` |
| Skew | core ≤ 0.6 ns, afe ≤ 0.8 ns | core 0.448 slow, 0.203 fast; afe 0.244 and 0.092; apb 0.162 and 0.067 (release 1.1: 0.185 and 0.078) | `make clock-report` |
| Shift arrival | every register within 1.2 ns of the scan_clk mean | met: 3.985 to 5.063 ns around a 4.721 ns mean (slow); sign-off's clocks 16 of 16 | `make clock-report`, sign-off's clocks |
| core_rst_n pin capacitance | (release 1.1: 0.355 pF slow) | 0.0338 pF in the slow model; afe_rst_n 0.0135, apb_rst_n 0.0240 | `make views` in `make signoff` |
| Gated core clock phase | ≥ 3.75 ns | met: worst high 4.107 and low 4.085 ns slow, 4.152 and 4.133 ns fast, 10,729 pins | `make gated-phase` |
| Fanout, slew, capacitance | within limits | met, electrical 19 of 19 | sign-off's electrical |
| IR drop, current density | block's share ≤ 0.2% at the crossings; within the LEF's DC limits | met: 0.1003% (1.20 mV, VSS) at offset 50 um, the worst of four offsets on this layout (0.0967, 0.0981, 0.1003 and 0.0952% at 0, 25, 50 and 75 um), so the committed feed stays at 50; reference 0.1306% at offset 0; worst current 0.142 of the LEF's DC limit (VDD Metal1) | sign-off's ir and goals; the offsets' runs by the feed's steps by hand (runs/28) |
| Spares | listed, on their own domain's clock, off the chains, outside halos | 1,368 cells at their listed places; 10,683 scan flip-flops on the 16 chains, every chain shifted through on the final layout, and the 114 listed spares off them | `make check-floorplan` (CI), `make scan-shift` |
| Function | the locked bench | bench 18 of 18, gatesim 24 of 24, coverage 3 of 3, mutants 2 of 2, equiv 6 of 6, rtl 6 of 6, crossings 10 of 10; `tb/pending` empty | sign-off's function and logic checks |
| Layout | clean | DRC 3 of 3 with all 862 rules (10,669 s; SRAMs black boxes, density not checked), routing 6 of 6, antenna, lvs 13 of 13, grid 7 of 7, macros 19 of 19 | sign-off's layout checks in `make signoff` |
| Own checks | pass | 22 of 22 in `make signoff` (views built from this layout and read back within 0.5 ps); run 26_attempt_1_6 had 21 of 22 (clock report missed by 3 ps) | `make signoff-own` |
| CI | near 20 minutes | 9 of 9 in 17.5 minutes (1,049 s) on a clean clone of e04266f with an empty HOME, beside `make signoff`'s DRC and the release run | `.ci/run` |

## Release 1.0.1: targets and measured results

These are release 1.0.1's results, which are release 1.0's. Every figure comes from `make signoff` of 72055da (runs/22_release_1_0.rst, RTL of 32bb38e), sign-off's recording run and the own checks beside it. `make signoff` of 2567c7d (release 1.0.1, runs/23_release_1_0_1.rst) rebuilt the same layout from an empty build folder and gave the same figures: sign-off's record equal to the committed one, and the own checks' clock, gated-phase and reset figures unchanged. Release 1.1's figures are under Release 1.1 below.

| Target | Required | Measured | Where it comes from |
|---|---|---|---|
| Receive sample rate | 1 per 27 core cycles | 26.996 cycles a sample (line rate, core_clk 8.387 ns) | sign-off's bench and goals, `test=throughput` |
| LMS update | ≤ 29,565 cycles | 18,780 cycles (LANES = 4) | sign-off's bench and goals, `test=workload` |
| Tone latency | ≤ 8 cycles | 8 | sign-off's bench and goals |
| Sample latency | ≤ 400 cycles | 49 | sign-off's bench and goals |
| Core and AFE stops and restarts in the workload | ≥ 20 each | 24 and 22, zero mismatches outside flagged gaps | sign-off's bench and goals, `test=workload` |
| Gated core clock phase | ≥ 45% of a period | 50.0% on the RTL and the final netlist (zero delay); on the layout, worst high 4.116 ns and low 4.068 ns at the slow corner, 4.153 and 4.130 ns at the fast, over 10,611 gated pins (limit 3.75 ns) | `make test-stop-restart`, `make test-stop-restart-netlist`, `make gated-phase` |
| Coverage of the RTL | 90% of lines and branches | 99.66% of lines (1,466 of 1,471) and 99.55% of branches (657 of 660); the branches left cannot be reached (doc/testbench.rst) | sign-off's coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 19 of 20 (95%); each survivor's reason is in doc/testbench.rst | sign-off's mutants |
| Setup | WNS ≥ 0 in both modes | met: func +0.149 ns slow, +1.684 ns typical, +2.528 ns fast; shift +14.438 ns slow | sign-off's slack |
| Hold | ≥ 0 in both modes | met: func +0.035 ns fast, +0.039 ns typical, +0.046 ns slow; shift +0.055 ns fast, +0.115 ns typical, +0.104 ns slow | sign-off's slack |
| Recovery and removal | ≥ 0 at every reset endpoint | met: least recovery +1.612 ns (func, slow), least removal +0.216 ns (shift, fast), 4,415 endpoints | `make reset-timing`; sign-off's slack |
| core_clk insertion | mean 2.7 ns at the slow corner, every sink within 2.4 to 3.0 ns | met: mean 2.681 ns, 2.497 to 2.907 ns over 10,051 sinks | `make clock-report`, sign-off's extraction |
| core_clk skew | ≤ 0.6 ns | met: 0.411 ns slow, 0.181 ns fast | `make clock-report` |
| afe_clk skew | ≤ 0.8 ns | 0.032 ns slow, 0.034 ns fast | `make clock-report` |
| Shift: every register within 1.2 ns of the scan_clk mean | ≤ 1.2 ns | core, AFE and APB means 4.662, 4.998 and 4.989 ns around 4.681 ns (slow), every register 4.477 to 5.009 ns | `make clock-report`; sign-off's clocks |
| Sign-off's clock and port-skew checks | pass | passed, 16 of 16 | sign-off's clocks |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | met: worst capacitance 57.58 fF against 64 (echo_tap A_DOUT[32], slow), worst slew 0.528 ns against 0.595 (echo_tap A_DIN[5], slow), fanout at most 8 of 8; every input port meets one buffer (port_buffers) | sign-off's electrical |
| IR drop, power | ≤ 3% | 0.084% on VDD (1.01 mV) and 0.083% on VSS (0.99 mV), an estimate: fed from every TopMetal1 pin shape; 48.4 mW on the workload (typical) | sign-off's ir and power |
| Routing, antennas | clean | routing passed, 6 of 6 (0 of 82,503 signal nets open); antenna passed | sign-off's routing and antenna |
| DRC, LVS | clean | DRC passed, 3 of 3 (862 rules, the kit's extra decks included; density not checked; the SRAMs are black boxes); LVS passed, 13 of 13 | sign-off's drc and lvs |
| Equivalence and structure | pass | final to synthesized netlist 6 of 6, structure 7 of 7, crossings 8 of 8, macros 19 of 19, RTL comparison 6 of 6 (every register proved) | sign-off's equiv, structure, crossings, macros and rtl |
| Gate-level simulation | pass | passed, 22 of 22 (synthesized and final netlists, three random starts and all ones) | sign-off's gatesim |
| Scan chains | 16, none over 1,000 flip-flops, shifted through | 16 chains of 247 to 718 flip-flops, 10,640 flip-flops, every chain shifts a pattern through on the final layout | `make scan-shift` on the layout |
| Utilization and outline | 52% at the floorplan, about 5:1, die 2.99 to 3.05 mm² | 51.98% at the floorplan, 60.80% final; core 3,814.1 × 763.6 µm (5.00:1), die 3,837.24 × 786.24 µm (3.017 mm²), every pin at its handed-over position | `make check-outline`, `make check-pin-order`; sign-off's goals |
| TopMetal2 | none | 0 shapes | `make tm2-spacing` |
| Cells | about 32,000 (estimate); 64,000 planned in the limits | 118,040 cells after synthesis, of which 58,329 are ABC's buffers that the floorplan stage removes, leaving 59,711 (about twice the estimate, runs/lanes.rst; the floorplan log of the release's build); 10,640 registers; cell area 1.435 mm² in the final layout | sign-off's size and figures |

## Release 1.1

Release 1.1 adds GAP_CAUSE at 0x030 (doc/interface.rst, doc/specification.rst), which records why a gap happened: a lost afe_clk, an overflow of a running stream, a framing error, a software stop, a core reset and an AFE reset. It was built as a functional ECO on release 1.0's routed layout, which stayed as it was, so at 3fe6421 `make signoff` still rebuilds and signs off release 1.0.1. There, the RTL, model, bench and SDC changes are patches in `eco/`, applied to a copy; the module `gap_cause` (117 cells alone) is inserted into release 1.0's final database by `eco/gap_cause.tcl`, and `signoff/shiso_ec_eco.toml` holds the ECO to release 1.0's layout (`[frozen]`) with the goals of no cell moved or removed and at most 234 added. The runs are in runs/24_gap_cause_eco.rst, failed ones included.

![Release 1.1's routed shiso_ec (the database signed off as 3fe6421, drawn by make layout-picture-eco at f5b55fc, runs/24_gap_cause_eco.rst): release 1.0's instances light grey, SRAMs hatched, the 181 instances that the ECO added in red (174 cells and 7 antenna diodes): the module's APB-domain part at the west edge, in the APB bank's fence, and its core-domain part in a cluster near the north edge](doc/layout_1_1.png)

**Release 1.1 is signed off.** `make signoff-eco` ran once in a clean clone of 5b20d18 (07:34 to 10:39 UTC on 27 December), whose build folder held layout run 7 with its content stamps, so `make` found release 1.0's flow, the ECO's synthesis and `eco-layout` up to date and ran sign-off's recording run and the own checks beside it: **SIGNOFF PASS, 30 passed**, own checks 22 of 22. Release 1.1 is 3fe6421, that tree with the recorded `runs/signoff.csv`. Every figure below comes from that run unless its row names another (runs/24_gap_cause_eco.rst).

| Target | Required | Measured, release 1.1 | Where it comes from |
|---|---|---|---|
| Release 1.0's layout kept | ports, pins, pin order, outline, placement and clock trees unchanged but for the new sinks | frozen 7 of 7: 0 changes each, 43 new clock sinks excepted (the new registers); 0 resized, 580 nets rerouted | sign-off's frozen |
| ECO goals | none moved, none removed, at most 234 added | 0 moved, 0 removed, 174 added | sign-off's goals |
| Equivalence | final netlist against the resynthesized patched RTL, and against the RTL | equiv 6 of 6, rtl 6 of 6 | sign-off's equiv and rtl |
| Gate-level simulation | the bench on both netlists | gatesim 24 of 24 (twelve runs on the reference and on the ECO's final netlist, three random starts and all ones) | sign-off's gatesim |
| Bench, coverage, mutants (whole design) | pass; 90% lines and branches; 85% and 70% | bench 18 of 18; 99.67% of lines (1,494 of 1,499), 99.55% of branches (667 of 670); 27 of 30 and 19 of 20 caught | sign-off's bench, coverage and mutants |
| Release 1.0's targets | as in the table above | 26.996 cycles a sample, 18,780 update cycles, tone latency 8, sample latency 49, 24 core and 22 AFE restarts with zero mismatches, die 3.017 mm² | sign-off's goals |
| Setup and hold | ≥ 0 in both modes, every corner | met, slack 42 of 42. Func setup +0.1483 ns slow (release 1.0.1: +0.1486), +1.6838 typical (+1.6840), +2.5275 fast (+2.5278); func hold +0.0460 slow (+0.0459), +0.0390 typical (+0.0389), +0.0348 fast (+0.0347); shift setup +14.020 slow (+14.363); shift hold +0.1038 slow (+0.1037), +0.1150 typical (+0.1146), +0.0423 fast (+0.0547) | sign-off's slack, against `make signoff` of 2567c7d |
| Margin of the new paths | ≥ 0 | least setup +2.385 ns (func slow, a recovery check at `u_gap_cause.request[2]`), least hold +0.057 ns (shift fast, `apb_pstrb[0]` to `u_gap_cause.cause[1]`); func hold +0.133 ns fast | `make eco-new-paths` at 2378c19 on the same database |
| Release 1.0's worst path | untouched | `dmt_fft_index[6]` to `u_synthesizer.dmt_fft_ready` moved by 0.3 ps, and no endpoint within 0.1 ns of it changed its slack | sign-off's slack; the ECO script's view before and after |
| Recovery and removal | ≥ 0 at every reset endpoint | met at 4,458 endpoints; least recovery +1.560 ns (func slow, 1.0.1: +1.612; the core reset's port net carries the module's tap), least removal +0.198 ns (shift fast, 1.0.1: +0.216) | `make reset-timing` on the ECO layout |
| Clock trees | core_clk 2.4 to 3.0 ns, skew ≤ 0.6 ns; afe_clk skew ≤ 0.8 ns | core_clk 2.497 to 2.909 ns, mean 2.682 ns, skew 0.413 ns slow and 0.191 ns fast; afe_clk skew 0.032 and 0.034 ns; apb_clk skew 0.185 ns slow and 0.078 ns fast (0.023 and 0.017 before: the 30 APB registers hang one level above the full leaves); sign-off's clocks 16 of 16 | `make clock-report` on the ECO layout |
| Gated core clock phase | ≥ 3.75 ns | worst high 4.116 ns and low 4.068 ns slow, 4.153 and 4.130 ns fast, 10,624 pins | `make gated-phase` on the ECO layout |
| Scan | every register on a chain of its own domain, shifted through | 16 chains shift a pattern through; the 30 APB registers on chain 15 (277), the 13 core registers on chain 10 (730) | `make scan-shift` on the ECO layout |
| Power, IR drop | ≤ 3% drop | 48.76 mW on the workload (48.44 before); 0.084% on VDD (1.01 mV), an estimate as for release 1.0 | sign-off's power and ir |
| Slew, capacitance, fanout; crossings | within limits; every new crossing constrained and listed | electrical 19 of 19; crossings 10 of 10 | sign-off's electrical and crossings |
| DRC, LVS, routing, antenna | clean | DRC 3 of 3, all 862 rules with the kit's extra decks, in 11,068 s (longest deck extra0, 10,363 s; density not checked; SRAMs black boxes); lvs 13 of 13; routing 6 of 6; antenna passed | sign-off's drc, lvs, routing, antenna |
| Own checks | pass | 22 of 22 (the ECO's SDC copies against release 1.0's, clock report, gated phase, reset timing, scan shift, outline, TopMetal2, pin orders, broadcast, stop-restart on the RTL and the ECO's final netlist, four-state, and their fault cases) | `make signoff-eco-own`, beside the recording run |
| Hand-off views | built and read back | `make views-eco` in a clean clone of 3fe6421: every file, each SDC copy read back within 0.5 ps of the source SDC's port slacks; manifest names 3fe6421 and the signed-off database | `make views-eco`, `make views-fault` |
| Mutants in the new logic | 26 of 30 | **missed**: 24 of 30 (`make eco-mutants`); each of the seven survivors' reasons in doc/testbench.rst | sign-off's mutants on `signoff/shiso_ec_eco_mutants.toml` |
| CI | near 20 minutes | 10 of 10 in 17.9 minutes on a clean clone of b795e6d with an empty HOME, its steps in two lanes side by side; before the lanes, with the same steps one after another, 20.8 minutes on 2378c19 (beside the DRC run) and 31.3 minutes on 46b0e6d (placement and the floorplan checks took about 1.5 times as long as in the run before, on an otherwise idle machine) | `.ci/run` |

The release run, `signoff run signoff/shiso_ec_eco.toml --release` in a clean clone of 3fe6421 whose build folder was a copy of the sign-off clone's `build/flow` and `build/eco` with their stamps (10:41 to 11:04 UTC), ended **SIGNOFF PASS, 31 passed**, `record` 21 of 21 against the committed `shiso_ec_eco` rows; as for any release of over 10,000 cells, its DRC ran the kit's main rules only (590 rules, 1,346 s), and the recording run above ran all 862.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the wrappers `sram_1p`, `clock_gate`, `clock_mux`, `bit_sync`, `reset_sync` |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | self-checking top-level testbench, eleven runs (plan in doc/testbench.rst) |
| `tests/` | own checks and their make targets: stop-restart bench (RTL and netlist), four-state reset check, scan shift, fault patches and cases |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks (corner parasitics, fixed pins, macros and the APB fence, grid, scan, clock roots, gate splitting and clock tree, the routed latency trim), the spare cells and their list `spares.tsv`, the ECO rounds and their extraction, and the hand-off views target |
| `scripts/` | floorplan and scan check, clock, gated-phase and reset-timing reports, outline, TopMetal2, broadcast and current-density checks, the supply feed points, hand-off views and their checks, pin positions, layout picture |
| `signoff/` | sign-off's configuration `shiso_ec.toml` with the power and IR goals, the generated feed `supply_feed.toml`, and the locked limits (release 1.1's `shiso_ec_eco.toml` is at 3fe6421) |
| `doc/` | specification, interface, testbench plan, design review, integration notes, layout and clock tree pictures |
| `runs/` | run table, records (release 1.2: 25 to 28, with generated breakdown tables; the RTL repairs on main: 29 to 31), and sign-off's recorded figures (`runs/signoff.csv`: release 1.2's `shiso_ec` rows, written by sign-off's recording run without DRC on layout run 26_attempt_1_7 and written equal by `make signoff` of 824f6e9, runs/28; release 1.1's rows, `shiso_ec_eco`, by `make signoff-eco`, runs/24; release 1.0's `shiso_ec` rows are at 72055da) |

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with its built-in slang front end, OpenROAD, Verilator, Icarus Verilog, KLayout and ImageMagick (`convert`, for the clock tree picture only).

| Command | What it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run` in two lanes side by side (the flow lane, and the bench lane of sign-off's function run and the benches; logs in `build/ci/`): sign-off's lock, design, bench, coverage and mutants; the stop-restart and four-state checks with their fault cases; the TopMetal2 check's fault case; the flow through placement; the floorplan and scan check and the north and south pin-order check, each with its fault cases; `signoff run --early` on the placed database. It ends with a line `N passed, N failed` |
| `make signoff` | the whole flow to GDS, the ECO rounds, `signoff run signoff/shiso_ec.toml --record` (every check, both modes, every corner) and, beside it, the own checks below on the same layout, then the current-density check on sign-off's IR run; logs in `build/signoff_run.log`, `build/signoff_own.log` and `build/signoff_current.log` |
| `make place`, `make global-route`, `make final`, `make eco` | the flow to placement, to global route, to the routed GDS (`base`), and the ECO rounds on it (`eco`); a stage is redone when its inputs' content changes |
| `make bench` | `signoff run --only lock,design,bench` |
| `make bench-lanes8` | the bench's tests of tone flags, constellations and numbering at LANES = 8, through sign-off's bench check on a LANES = 8 copy of the design description |
| `make clock-report` | core_clk insertion and skew, afe_clk skew and the per-domain scan_clk arrival in shift, at both corners; fails outside 2.4 to 3.0 ns, over 0.6 / 0.8 ns, or outside 1.2 ns of the scan_clk mean |
| `make reset-timing` | recovery and removal at every reset endpoint, func and shift, slow and fast |
| `make check-outline`, `make tm2-spacing`, `make broadcast-report` | utilization and outline; TopMetal2 shapes and TM2.bR spacing in the GDS; length and slack of the tail coefficient broadcast |
| `make scan-shift` | shifts a pattern through all 16 scan chains of a placed or final database (`SCAN_ODB`) in Verilator |
| `make test-stop-restart`, `make test-stop-restart-netlist` | the stop-restart bench with its gated-clock phase check, on the RTL and on the final netlist (zero delay) |
| `make gated-phase` | high and low phase of the gated core clock at the root gate and every gated clock pin of the final layout, both corners; fails under 3.75 ns (45% of the period) |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, the APB fence, the clock roots beside the core_clk pin, layers and scan chains of the placed database; reports the lanes' order |
| `make pin-orders`, `make check-pin-order` | write, or hold a layout (`PIN_ORDER_ODB`) to, the neighbours' pin orders in `constraints/pins_north.txt` and `constraints/pins_south.txt` |
| `make views`, `make views-fault` | the hand-off views in `build/views/` (doc/integration.rst), with the abstract check and the SDC read-back in plain OpenSTA, and their fault cases |
| `make pin-positions` | writes `flow/pin_positions.tcl`, the handed-over pin positions, from a layout (`PIN_ODB`); run once at the outline freeze |
| `make layout-picture` | `doc/layout_1_3.png` (the spare cells in black) and `doc/clock_tree.png` from the ECO's final database; `doc/layout.png` and `doc/layout_1_2.png` are release 1.0's and release 1.2's pictures |
| `make power-breakdown` | sign-off's power run (`POWER_RUN`) split by kind of cell, clock tree level, unit and register group, as an RST table (`POWER_TABLE`); `power-breakdown-fault` |
| `make supply-feed`, `make current-density` | one power and IR run for each offset of the chip's TopMetal2 straps, and the committed feed written at the worst; the grid's current against the technology LEF's DC limits on sign-off's IR run, with `current-density-fault` |
| `make signoff-eco`, `make views-eco` | release 1.1's sign-off and views; only at 3fe6421 |

Each own check has a `-fault` target that must fail on a planted bad input, and `make signoff` runs them too.

## Hand-off

The block hands integration release 1.2's views from `make views` in the clean clone of 824f6e9 that signed it off (manifest naming 824f6e9 and the signed-off database; doc/integration.rst, Release 1.2). Release 1.1's came from `make views-eco` at 3fe6421 on the GAP_CAUSE ECO's layout (release 1.0.1's from `make views` on its own ECO rounds' layout; doc/integration.rst lists each file with the corner and parasitics that it holds), the north and south pin orders (`constraints/pins_north.txt`, `constraints/pins_south.txt`, held to the final layout by `make check-pin-order`), and the frozen pin positions (`flow/pin_positions.tcl`). The hand-off SDC files are standalone copies of `constraints/shiso_ec_func.sdc` and `constraints/shiso_ec_shift.sdc` with the reference clock arrivals written as numbers for each corner, read back in plain OpenSTA on the hand-off netlist, SPEF and Liberty.

## Open items

Main (after release 1.2): `make signoff` on layout run 31 (built, 3f2598c's RTL) in both modes at both corners with the own checks, the release run, and the README's table of targets for run 31. Run 30's sign-off (84c5ac0's RTL) had no DRC verdict when its session ended, and its layout no longer carries main's RTL. `make bench-lanes8` misses `test=held_opening` at LANES = 8. Its stop is written while burst 3's update runs, and a stop ends only with that update, which at LANES = 8 is after transmit symbol 5 has begun. OFFSET 127 reached the case at both LANES in a trial copy (runs/30), and the test is unchanged. Found by the bench and by reasoning, and left as they are:

- An AFE reset that moves the symbol numbers is driven only inside an update (`test=update_reset`, `test=update_reset_whole`); elsewhere only an afe_clk loss and a stop move them (doc/testbench.rst).
- Between the synthesizer's adaptation decision and the tail FIR's view of `snap_held` there are six cycles, and a sample admitted takes five more to its d' write. Only a receive symbol whose window sample falls in those eleven cycles could write the half that the update will read; the flag rule covers a resynchronization there, and no test reaches that window (runs/30_grad_snap_hold.rst).
- `test=band_stall` drives two demapper stalls, of 880 and 1,700 sample periods, at one TONE_HI and one OFFSET (doc/testbench.rst).
- A constellation that a transmitter offers after a gap began but numbered in the old count is kept at the relock when its number is the lock symbol's or the next; the core cannot tell such a constellation from the current one.
- The bursts whose constellations were sent before a start or a gap, or while the stream was unlocked for a later symbol than m + 1 (m the number of the symbol at which the stream locks), pass flagged, since those constellations are dropped: up to three after each start with a transmitter two symbols ahead.
- After a stop, the burst of the receive symbol that the stop cut can reach the synthesizer after the start. When the first symbol after the start carries the same number, that burst takes the new constellation's slot and frees it unadapted, so one more burst passes flagged (`test=held_opening`, doc/testbench.rst).

Release 1.2: nothing is open in sign-off (`signoff/pending` has no row; `make signoff` and the release run ended SIGNOFF PASS). Its layout was built by `make eco` on copies of earlier runs' build folders and has not been rebuilt from an empty build folder.

- **core_clk mean.** The mean insertion is 2.742 ns against the neighbours' 2.7 ns (release 1.1: 2.682). The trim's second pass read 2.681 ns before routing its own changes and 2.745 after, so the trim's estimate reads early by about 0.06 ns on this tree (runs/28). Every sink is in the 2.4 to 3.0 ns window, and the port budgets count from the register at the mean.
- The reference's shift-mode port skew at the slow corner was 1.2232 ns against 1.2 at four AFE registers (runs/27). The attempt 1 layouts met it (16 of 16).

Release 1.0.1 and release 1.1: nothing is open in sign-off (`signoff/pending` has no row; both ended SIGNOFF PASS). Release 1.1 keeps one own target missed: its mutant draw in the new logic alone (`make eco-mutants`) catches 24 of 30 against the bar of 26, with seven survivors that no test at the ports can reach at the specified clocks (doc/testbench.rst). The ECO lengthened the core reset's port net and the APB clock tree, so the least recovery, the apb_clk skew and the least shift hold moved (runs/24_gap_cause_eco.rst, all still met). The items below are open in both releases.


- **Lane order.** The lanes are not in the order of the sample shift register. Fences for the lanes did not legalize (runs/13_fences_and_corners.rst). `make check-floorplan` reports the order and does not hold it.
- Releases 1.0.1 and 1.1: the IR drop figure assumes the grid is fed from every TopMetal1 pin shape, so it is an estimate. Release 1.2 is fed at the chip's TopMetal2 crossings, a requirement on the chip (doc/integration.rst).
- The cell count is about twice the 32,000 estimate at every LANES (runs/lanes.rst). LANES is 4, the nearest.
- **Reset sweeps.** The bench's sweeps cover the AFE sample crossing and the APB indirect access. Resets in each cycle of the core-AFE flush handshake ran only in a probe outside the bench, on the RTL, and passed (runs/probes/flush_sweep.sh, runs/22_release_1_0.rst); no test places a reset in each cycle of a STATUS bit's crossing (doc/testbench.rst).
- **Random start on the RTL.** The bench's RTL runs start every register at zero (Verilator); a random start is in gatesim's runs on both netlists, and on the RTL only in one run outside the bench's list (doc/testbench.rst).
