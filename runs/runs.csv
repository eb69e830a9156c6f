run,commit_or_date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
01_floorplan_pdn,2026-12-24,2_4_floorplan_pdn (failed),,,,,,,
02_place_scan_enable,2026-12-24,3_place,-51.708,-6686.20,-0.600,,,1423778,84331
03_place_scan_enable_free,2026-12-24,3_place,-8.384,-16143.42,-0.600,,,1432064,86247
04_place_lanes4,2026-12-24,3_place,-8.592,-6142.94,-0.620,,,1161162,71649
04_cts_lanes4,2026-12-24,4_cts,-3.126,-3762.3,0.000,,,1346258,78097
05_place_flat,2026-12-24,3_place,-7.321,-3388.43,-0.600,,,1181940,73833
05_place_hierarchical_arith,2026-12-24,3_place,-6.650,-3656.42,-0.630,,,1228046,70865
06_global_route,2026-12-24,5_1_grt (stopped in repair),-0.817,-466.3,0.000,0,,,
07_place_not_timing_driven,2026-12-24,3_place,-6.329,-2571.14,-0.610,,,1235247,74017
07_place_timing_driven,2026-12-24,3_place,-0.588,-7.19,-0.540,,,1235146,74166
08_place_timing_met,10a14d2 + flow of this commit,3_place,0.104,0.00,-0.540,,,1232440,73887
09_route,2026-12-24,6_final (no GDS),-0.340,-3.38,-0.260,0,0,,
10_route_current_rtl,10a14d2,6_final (stock tree),-0.32,-1.01,-0.12 (fast -0.07),0,0,,
11_clock_tree_O,db84f00,4_cts (placement estimate),,,,,,,
12_release_base,db84f00,6_final base (GDS; sign-off stopped in DRC),-0.247,-1.208,-0.163 (shift slow),0,,1736379,
12_release_eco,4830077,6_final eco (GDS; full sign-off),0.023,0.00,-0.142 (shift fast),0,0,1740610,79579
13_first_try,2827f0c + working tree,5_1_grt (GRT repair),0.05,,0.052 (margin 0.08),0,,,80126
13_second_try,2827f0c + working tree,5_1_grt (GRT repair),0.001,,0.080,0,,,
13_third_try_lane_fences,2827f0c + working tree,3_5_place_dp (failed: DPL-0033),,,,,,,
15_closing_base,1a90636 to 865dbf8,6_final base (GDS; routed trim; sign-off routing and rtl only),,,,0,0,,
15_closing_eco_func,abe2e55,6_0_eco_func (ECO functional round; estimate on sign-off's extraction),0.11,,0.03,,0,,
15_closing_eco_shift,abe2e55,shift round stopped in antenna repair (DRT-0352),,,0.05 (shift margin),,,,
15_closing,abe2e55 + shift round of 4bce856 less antennas,6_final closing (GDS; sign-off all but DRC coverage mutants),-0.528,-13.99,0.069 (func fast),0,0,1438300,82753
16_rtl_merged_registers,32bb38e,1_synth (sign-off rtl on the synthesized netlist: 0 of 10642 unproved),,,,,,,118047
17_closing_run_guard,bb14d36,6_final eco (make signoff; SIGNOFF OPEN; DRC clean),-0.106,-0.106,0.038 (func fast),0,0,1435290,
18_closing_run,b7c697a,6_final eco (make signoff; SIGNOFF FAIL slack electrical; DRC clean),-0.179,-0.276,0.043 (func fast),0,,1434846,82558
19_trim_port_pad,1b0d05c,6_final eco (trim 2.537-3.024 ns mean 2.723; sign-off slack and electrical only),-0.268,-0.577,-0.023 (shift fast),,,,
20_capture_registers,3e63cae,6_final eco (make signoff in a clean clone; SIGNOFF OPEN electrical; 27 passed; DRC clean),0.111,0,0.034 (func fast),0,0,1435000,
20_capture_registers_pad_trim,ead2d0d,5_2_route (trim with pad; router crashed in pin access after the trim),,,,,,,
20_capture_registers_pad_trim,d369d1e,5_2_route (trim with pad; router crashed in pin access after the trim),,,,,,,
20_capture_registers_pad_trim,07d4e52,5_2_route and ECO to its antenna round (trim in its own session; routed core_clk 2.523-3.012 ns mean 2.744; touch-up left 18 slew misses on a port-driven select net; stopped),,,,,,,
21_two_pass_trim,5c4c8b5,5_2_route (trim in two passes; routed core_clk 2.523-2.934 ns mean 2.705),,,,,,,
21_two_pass_trim,4a601af,6_final eco (make signoff in a clean clone; SIGNOFF OPEN electrical: 2 capacitance pins; 28 passed; DRC clean; own checks 22 of 22),0.139,0,0.029 (func fast),0,0,1434537,
21_two_pass_trim_release,4a601af,6_final eco (signoff run --release beside it; SIGNOFF FAIL electrical only; record 21 of 21),0.139,0,0.029 (func fast),0,0,1434537,
21_two_pass_trim_release,0325b3e,6_final eco of b2f1bc5 (signoff run --release in a clean clone; SIGNOFF PASS 30 passed; own checks 22 of 22),0.149,0,0.035 (func fast),0,0,1434711,
21_two_pass_trim_record,0325b3e,6_final eco of b2f1bc5 (make signoff-run --record in the clean clone of the release run; every check but DRC passed; ended by a session stop while the kit's extra DRC decks ran; no verdict),,,,,,,
22_release_1_0,0325b3e,6_final eco of b2f1bc5 (make signoff again in the same clone; stopped after 26 minutes to free the cores for the run of 72055da; no verdict),,,,,,,
22_release_1_0,72055da,6_final eco of b2f1bc5 (make signoff in a clean clone; SIGNOFF PASS 29 passed; DRC 862 rules clean; own checks 22 of 22; runs/signoff.csv from it),0.149,0,0.035 (func fast),0,0,1434711,
22_release_1_0_release,043f6dc,6_final eco of b2f1bc5 (signoff run --release in a clean clone; SIGNOFF PASS 30 passed; record 21 of 21 against the record of 72055da),0.149,0,0.035 (func fast),0,0,1434711,
22_probe_flush_sweep,72055da,RTL bench copy with test flush_sweep (resets across the core-AFE flush handshake; first try hit the 40-symbol watchdog; rerun by runs/probes/flush_sweep.sh: BENCH PASS; every core handshake state met a reset),,,,,,,
23_release_1_0_1,2567c7d,6_final eco (make signoff in a clean clone from an empty build folder; SIGNOFF PASS 29 passed; DRC 862 rules clean in 9832 s; own checks 22 of 22; record unchanged),0.149,0,0.035 (func fast),0,0,1434711,
23_release_1_0_1_release,2567c7d,6_final eco (signoff run --release in a clean clone; SIGNOFF PASS 30 passed; record 21 of 21),0.149,0,0.035 (func fast),0,0,1434711,
24_gap_cause_eco_1,2a6a5f5,gapcause layout ECO (stopped in repair_design: RSZ-3009 on a net with held loads),,,,,,,
24_gap_cause_eco_2,2a6a5f5,gapcause layout ECO (routed 0 violations; a cell and a net of one name broke the netlist; ten core_clk sinks early),,,,,,,
24_gap_cause_eco_3,4f889a2,gapcause layout ECO (routed 0 violations; frozen 7 of 7; electrical: crossing nets 437 fF of 300; shift hold -0.101 ns fast; own checks 22 of 22),,,-0.101 (shift fast),,,,
24_gap_cause_eco_4,working tree,gapcause layout ECO (stopped in the shift round on its own check: a first-round cell moved),,,,,,,
24_gap_cause_eco_5,1f58af8,gapcause layout ECO (sign-off without DRC: equiv and rtl fail on an inverted tap; 1 capacitance miss 347.8 fF; frozen 7 of 7; slack 42 of 42; lvs 13 of 13; own checks 22 of 22),,,,0,,,
24_gap_cause_eco_7,412e15c,gapcause layout ECO (sign-off without DRC: equiv 6 of 6; rtl 6 of 6; electrical 19 of 19; frozen 7 of 7; 174 cells added; 0 moved; lvs 13 of 13; own checks 22 of 22),0.148,0,0.035 (func fast),0,,1438800,
24_gap_cause_eco_signoff,5b20d18,make signoff-eco on layout run 7 (SIGNOFF PASS 30 passed; frozen 7 of 7; equiv 6 of 6; rtl 6 of 6; DRC 862 rules 11068 s; 174 cells added; 0 moved; 0 removed; own checks 22 of 22),0.148,0,0.035 (func fast),,0,1438763,
24_gap_cause_eco_release,3fe6421,release 1.1 release run (SIGNOFF PASS 31 passed; record 21 of 21; DRC 590 rules 1346 s),0.148,0,0.035 (func fast),,0,1438763,
27_reference_1,a24d2d5,reference layout of release 1.2 (stopped in the tree stage: the spare list was written again with a halo clearance),,,,,,,
26_attempt_1_1,4709cef,power attempt 1 (failed in detailed placement: DPL-0033 with spare_core_078_buf off its row; tail_coef 1.44 um west of the reference's place),,,,,,,
27_reference_2,08e64f7,reference layout of release 1.2 (stopped after placement: scan chain 15 ended on the apb_prdata[13] register),,,,,,,
26_attempt_1_2,03225d5,power attempt 1 (stopped with reference run 2),,,,,,,
26_attempt_1_3,16529cb,power attempt 1: tree buf_8 and SRAM enables (sign-off without DRC: 26 passed; electrical fanout 16 at eight tree buffers; hold -0.0216 func slow; 41.464 mW),0.076,,-0.0216 (func slow),,0,1409500,
27_reference_3,2257dcd,reference layout of release 1.2 (sign-off power ir slack clocks electrical: 51.041 mW; slack 42 of 42; fanout 16 at eight tree buffers; shift port skew 1.2232 ns),0.0248,,0.041 (func fast),,,,
26_attempt_1_mend,d83e345,attempt 1 third run with the mend round on a copy (sign-off without DRC: 27 passed; slack -0.0654 setup func slow 6 endpoints; hold -0.0178 func fast; -0.0049 shift fast; electrical 19 of 19; goals 11 of 11; 41.639 mW; own checks 22 of 22),-0.065,,-0.0178 (func fast),,0,1413958,
26_attempt_1_4,6326225,attempt 1 with the fanout split in the tree stage (make eco 17:03 to 19:40 on a copy of run 3's placement; mend round found nothing to do; sign-off slack electrical clocks: func setup +0.0697 met; shift hold -0.0103 fast at scan_in[13] to error_rounded[22] SCD; capacitance 323.6 fF against 300 at u_core_port.answer[62] Q; clocks 16 of 16),0.0697,,-0.0103 (shift fast),,,,
26_attempt_1_5,0cf6312,attempt 1 with the electrical mend in the mend round and the shift mend round (make eco 20:01 to 21:05 UTC on a copy of run 26_attempt_1_4's build folder; its func round's slack and repair lines equalled run 4's; sign-off slack clocks electrical: electrical 19 of 19 (core_answer[62] Q now sdfrbpq_2); clocks 16 of 16; func setup +0.0694 slow; shift hold -0.0103 fast and -0.0099 typ at scan_in[13] to error_rounded[22] SCD; repair_timing had read it as met),0.0694,,-0.0103 (shift fast),,,,
26_attempt_1_6,f2d71c9,release 1.2 layout: attempt 1 with the electrical mend in the mend round and the shift mend round with a delay cell at the input port's hold endpoint (make eco 21:12 to 22:17 UTC on the build folder of run 26_attempt_1_5; its func guard shift and touch-up rounds equalled run 4's logs; sign-off slack clocks electrical: slack 42 of 42 (func setup +0.0694 slow; func hold +0.0485 fast; shift hold +0.0507 fast); electrical 19 of 19; clocks 16 of 16),0.0694,,0.0485 (func fast),,,,
26_attempt_1_7,76f180a,release 1.2 layout: the electrical round takes out the tree builder's delay buffer above each core_clk clock pin later than 2.97 ns (three: echo_tap A_CLK; two lane 3 leaf loads; s5_gap) (make eco 22:41 to 00:01 UTC on a copy of run 26_attempt_1_6's build folder; sign-off slack clocks electrical: slack 42 of 42 (func setup +0.0692 slow; func hold +0.0485 fast; shift hold +0.0507 fast); electrical 19 of 19; clocks 16 of 16; make clock-report: core_clk 2.514 to 2.961 ns; mean 2.742),0.0692,,0.0485 (func fast),,,,
26_attempt_1_6_signoff,f4e172f,make signoff in a clean clone on layout run 26_attempt_1_6 (22:24 UTC; own checks 21 of 22: clock-report missed; echo_tap A_CLK 3.0028 ns against 3.0; mean 2.743; sign-off passed every check it finished; stopped in DRC at 00:21 to free memory for run 26_attempt_1_7; a sign-off run without DRC passed 28 checks: 41.808 mW; IR 0.1003%),0.0694,,0.0485 (func fast),,,,
release_1_2_attempt_1,e04266f,signoff run --release in a clean clone of e04266f on layout run 26_attempt_1_7 (01:06 UTC; 15 checks passed; its sign-off process was ended by the kernel's out-of-memory killer at 01:13 beside make signoff's DRC and CI; started again at 01:38),,,,,,,
release_1_2_attempt_2,e04266f,signoff run --release in a clean clone of e04266f on layout run 26_attempt_1_7 (01:37 to 01:55 UTC): SIGNOFF PASS; 30 passed; record 21 of 21; DRC main rules 3 of 3 in 1011 s,0.0692,,0.0485 (func fast),,,,
release_1_2_signoff,824f6e9,make signoff in a clean clone on layout run 26_attempt_1_7 (00:06 to 03:07 UTC; stages up to date by content stamps): SIGNOFF PASS; 29 passed; DRC 3 of 3 all 862 rules in 10669 s; own checks 22 of 22; current density 0.142 of the limit; runs/signoff.csv equal to e04266f's,0.0692,,0.0485 (func fast),,0,1412990,
29_a,7e07b0d,layout of the first RTL repair (make eco from an empty build folder 17:13 to 21:20 UTC; ended in the ECO func round to free the machine after c93dab8 changed the RTL; routed base layout in the func round's view: setup +0.08 and hold -0.03; 134 hold buffers),0.08,,-0.03 (func round view),,,,
29_b,c93dab8,"layout of main's RTL (make eco from an empty build folder from 19:53 UTC on 28 December; the rounds from the antenna round on run the next session in the same build folder; ECO views: touch-up end setup +0.12 hold 0.00, last timing view setup +0.11 hold +0.05, shift hold +0.05); make signoff of f3b8b55 stopped after 36 min: slack 42 of 42, clocks 14 of 16 (clock pin slew 213.66 ps typ at u_afe_bridge.u_rx_fifo.read_copy[0] CLK, limit 150)",0.11,,0.05 (ECO view),,,,
29_c,898fbaa,"run 29_b plus the ECO clock round (one clock pin buffered) and the last antenna round, on a copy of 29_b's build folder (05:00 to 05:36 UTC on 29 December); make signoff in a clean clone of 898fbaa from 05:36 UTC: every check but DRC passed (slack 42 of 42, clocks 16 of 16, electrical 19 of 19, lvs 13 of 13, power 6 of 6, ir 2 of 2) and the own checks 22 of 22; DRC with the extra decks was running when the session ended, which ended the run; superseded by the RTL of 84c5ac0",0.0845,,0.0503 (func fast),,,,
30,84c5ac0,"layout of main's RTL with the grad_snap hold (make eco FLOW_THREADS=12 from an empty build folder, 17:55 UTC on 29 December to 00:14 UTC on 30 December; global route: no overflow, setup +0.003 and hold +0.080 after its repair, estimate; ECO views func setup +0.16 and hold +0.05, shift hold +0.05; 62 hold buffers, 40 diodes); make signoff in a clean clone of 83823b9 from 01:58 UTC: every check that had ended by 07:20 passed (slack 42 of 42, clocks 16 of 16, electrical 19 of 19, lvs 13 of 13, power 6 of 6, ir 2 of 2 at 0.10%, gatesim 24 of 24, bench 18 of 18), own checks 22 of 22; DRC extra0 running after 5 h 01 min at landing; current density with 7b8f801's check 0.1438 of the limit",0.16 (ECO view),,0.05 (ECO view),0,,,
31,3f2598c,"layout of main's RTL with the credit-based FFT port, from an empty build folder (make final FLOW_THREADS=12 from 18:55 UTC on 30 December, base done 21:00; global route: no overflow, setup -0.031 at one endpoint and hold +0.080 after its repair, estimate; routed core_clk 2.505 to 2.940 ns, mean 2.703); make eco from 21:00 at a19f1ca (same flow inputs): func round setup +0.156 and hold +0.050 in its view; make eco ended with status 0 at 23:31 UTC, last views func setup +0.06 and hold +0.05, shift hold +0.05, antenna 0; not signed off",0.06 (ECO view),,0.05 (ECO view),0,,,
32,f10e841,"layout of 3f2598c's RTL from an empty build folder (make signoff FLOW_THREADS=12 from 06:25 UTC on 31 December; repeats run 31: global route setup -0.031 and hold +0.080 estimate, routed core_clk 2.505 to 2.940 ns; make eco ended 10:44 UTC); make signoff: clocks 15 of 16 (shift port skew 1.4316 ns at four AFE registers behind a tree-builder copy of the AFE mux), every other ended check passed (slack 42 of 42, lvs 13 of 13, gatesim 24 of 24), own checks 21 of 22; mended clock round (f533fba, 7ffec5e) on a copy by hand: 18 layout and timing checks passed, port skew 0.811 ns; not signed off",0.0632,,0.0502 (func fast),0,,,
33,91f2b32,"layout of 3f2598c's RTL with the mended ECO clock round, from an empty build folder (make signoff FLOW_THREADS=12 from 22:32 UTC on 31 December; repeats run 32 to the clock round: 136 hold buffers at global route, routed core_clk 2.505 to 2.940 ns, 190 hold buffers in the ECO's func round; make eco ended 03:40 UTC on 1 January); make signoff stopped after the ECO since its DRC could not end before landing; sign-off --only every check but drc, coverage and mutants: every check ended by landing passed (slack 42 of 42, clocks 16 of 16 with port skew 0.811 ns, electrical 19 of 19, routing 6 of 6, bench 18 of 18); own checks: scan-shift-final failed to build once (Verilator precompiled header) and passed run again; not signed off",0.0632,,0.0502 (func fast),0,,,
34,906b6fa,"layout of 3f2598c's RTL with a diode beside each SRAM input and each gate that an SRAM drives, from an empty build folder (make final FLOW_THREADS=12 of 0101d8e to the tree from 16:09 UTC on 1 January, then make eco of 5890815 from 16:27: 1,456 diodes before global route, no overflow, 132 hold buffers at global route; 0 route violations, routed core_clk 2.512 to 2.910 ns; base done 18:29); sign-off's slack on the clock round's database -0.0012 ns (one gate enable), so 906b6fa adds an ECO setup round (2 cells sized up); make signoff of 906b6fa from 01:32 UTC on 2 January: ECO ended 02:36, every ended check of sign-off passed (27, slack 42 of 42, lvs 13 of 13, gatesim 24 of 24), own checks 24 of 24 with antenna-strict passing on the final GDS (8 items at 200.6 stand), current density 0.1758 of the limit; sign-off's recording run SIGNOFF PASS (29 passed, DRC 862 rules in 15,071 s) at 06:47 UTC; release run of 6ae2fd4 SIGNOFF PASS (30 passed, record 21 of 21) 09:53 to 10:34 UTC: release 1.3",0.1285,,0.0425 (shift fast),0,,,
