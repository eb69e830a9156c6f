# Shiso-EC

Shiso-EC is the echo canceller of a single-line ADSL2+ CPE modem. Our upstream transmit on tones 6 to 63 echoes into the downstream receive, and the block removes that echo twice: a tail FIR subtracts the intersymbol part from every receive sample before the FFT, and a circular synthesizer subtracts H(k)·X(k) from every echo-band tone after it. An update engine adapts both tap sets by LMS once per symbol. It is one flat block, `shiso_ec`, in IHP SG13G2 at a 120 MHz core clock, with seven SRAM macros, laid out as a 5:1 strip between the AFE (north) and the receive DMT datapath (south).

![Routed shiso_ec of the first full pass: SRAMs hatched, registers coloured by unit (lanes yellow, lime, cyan and magenta; update engine blue; synthesizer green; APB bank purple; AFE bridge red; run controller black), other cells light grey](doc/layout.png)

The design is **not signed off**. The first full pass (runs/12_release.rst, the picture above) reached GDS and a full `signoff run`: SIGNOFF FAIL on rtl, slack and electrical. The closure work since then changed the RTL, the floorplan, the parasitics that every repair step sees, the clock roots and the ECO, and built a new routed layout from a clean clone (runs/13 to runs/15). That layout's functional ECO round routed clean, but the shift round stopped in its antenna repair (DRT-0352, congested guides), so no complete ECO layout and no full sign-off run exist for it yet. The figures below say which layout and run each comes from.

The RTL is frozen at commit ece66bb (every file in `rtl/` is unchanged since). The change from the first freeze (10a14d2) has sign-off's RTL comparison as its reason (runs/14_rtl_register_names.rst): the lanes' tap arrays are packed vectors, and two registers that synthesis merged with an equal one were taken out.

## Targets and measured results

Function figures come from the function run of the closing clone (commit 9884ba4, with the RTL and bench as at d9e0bdd). Layout figures come from the closing layout where it got that far: its flow layout (variant `base`, built by `make eco` in a clean clone at 1a90636 to 865dbf8, runs/15_closing_layout.rst), and otherwise from the first full pass (runs/12_release.rst), as each row says. Figures that rest on a single run of the flow's own estimate are marked as such.

| Target | Required | Measured | Where it comes from |
|---|---|---|---|
| Receive sample rate | 1 per 27 core cycles | 26.996 cycles a sample (line rate, core_clk 8.387 ns) | sign-off's bench, run `test=throughput`, function run |
| LMS update | ≤ 29,565 cycles | 18,780 cycles (LANES = 4) | sign-off's bench, run `test=workload`, function run |
| Tone latency | ≤ 8 cycles | 8 | sign-off's bench, all runs, function run |
| Sample latency | ≤ 400 cycles | 49 | sign-off's bench, all runs, function run |
| Core and AFE stops and restarts in the workload | ≥ 20 each | 24 and 22, zero mismatches outside flagged gaps | sign-off's bench, run `test=workload`, function run |
| Gated core clock phase | ≥ 45% of a period | 50.0% on the RTL (zero delay); on the layout of the first full pass 4.073 ns high and 4.037 ns low at the slow corner, 4.137 and 4.113 ns at the fast (limit 3.75 ns); not yet measured on the closing layout | `make test-stop-restart`; `make gated-phase` on the first full pass's ECO layout with sign-off's parasitics |
| Coverage of the RTL | 90% of lines and branches | 99.66% of lines, 99.54% of branches; the three branches left are unreachable (doc/testbench.rst) | sign-off's coverage, function run |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 19 of 20 (95%); each survivor's reason is in doc/testbench.rst | sign-off's mutants, function run |
| Setup | WNS ≥ 0 in both modes | closing layout: met in both modes at every corner on the rehearsal's flow layout before its ECO; the functional ECO round read +0.11 ns after repair (flow's estimate on sign-off's extraction). First full pass: func +0.023 ns slow | sign-off's slack on the rehearsal flow layout (runs/15); ECO log |
| Hold | ≥ 0 in both modes | **open**: the closing layout's functional ECO round repaired func hold to +0.03 ns (estimate) and its shift round to the 0.05 ns margin at 138 endpoints, but that round did not finish. First full pass: shift −0.142 ns fast | ECO logs (runs/15); sign-off's slack, runs/12 |
| Recovery and removal | ≥ 0 at every reset endpoint | first full pass: least recovery +2.50 ns, least removal +0.24 ns; not yet run on the closing layout | `make reset-timing`, runs/12 |
| core_clk insertion | mean 2.7 ns at the slow corner, every sink within 2.4 to 3.0 ns | **missed** on the closing flow layout: mean 2.789 ns, 2.357 to 3.033 ns (147 update-engine sinks before 2.4 ns, 36 lane sinks after 3.0 ns) | `make clock-report` at the slow corner on the base layout, sign-off's extraction |
| core_clk skew | ≤ 0.6 ns | **missed**: 0.676 ns at the slow corner on the closing flow layout | as above |
| afe_clk skew | ≤ 0.8 ns | 0.046 ns at the slow corner on the closing flow layout | as above |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | **open**: on the rehearsal's flow layout before its ECO, 31 slew pins at tx_const's inputs (1.089 ns against 0.595) and 18 capacitance pins (`u_core_port.answer` up to 384 fF against 300, SRAM data outputs, four logic cells), which the functional ECO round repairs; no APB port net misses | sign-off's electrical on the rehearsal's flow layout (runs/15) |
| Routing | clean | closing flow layout: passed, 6 of 6 items | sign-off's routing, `-D variant=base` |
| Equivalence and structure | pass | closing flow layout: final to synthesized netlist 6 of 6, structure 7 of 7, size passed; **RTL comparison missed**: 196 of 10,622 registers not proved (merged registers, see Open items), macros passed | sign-off's equiv, structure, size and rtl, `-D variant=base` |
| Gate-level simulation | pass | first full pass's netlists with the current bench: 88 of 88 runs; not yet run on the closing layout | gatesim by hand (doc/testbench.rst) |
| IR drop, power | ≤ 3% | first full pass: 0.09% on VDD, 0.08% on VSS (an estimate: fed from every TopMetal1 strap); power 46.7 mW on the workload | sign-off's ir and power, runs/12 |
| DRC, LVS, antennas | clean | first full pass: DRC 3 of 3 (0 errors, density not checked), LVS 13 of 13, antenna clean; not yet run on the closing layout | sign-off's drc, lvs and antenna, runs/12 |
| Scan chains | 16, none over 1,000 flip-flops | 16 chains of 247 to 719 flip-flops, 10,643 flip-flops, all on a chain (closing placement); shifted through on the first full pass's layout | `make check-floorplan` in CI; `make scan-shift`, runs/12 |
| Utilization and outline | 52% at the floorplan, about 5:1, die 2.99 to 3.05 mm² | 52.1% at the floorplan; core 3,814.1 × 763.6 µm (5.00:1), die 3,837.24 × 786.24 µm (3.017 mm²), every pin at its handed-over position | the floorplan log and `make check-floorplan`, closing flow |
| TopMetal2 | none | first full pass: 0 shapes | `make tm2-spacing`, runs/12 |
| Cells | about 32,000 (estimate); 64,000 planned in the limits | about 60,000 logic cells and 10,642 flip-flops after synthesis (118,268 cells with ABC's buffers) | the synthesis log; runs/lanes.rst, runs/14 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the wrappers `sram_1p`, `clock_gate`, `clock_mux`, `bit_sync`, `reset_sync` |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | self-checking top-level testbench, eleven runs (plan in doc/testbench.rst) |
| `tests/` | own checks and their make targets: stop-restart bench (RTL and netlist), four-state reset check, scan shift, fault patches and cases |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | OpenROAD-flow-scripts configuration and our hooks (corner parasitics, fixed pins, macros and the APB fence, grid, scan, clock roots, gate splitting and clock tree, the routed latency trim), the ECO rounds and their extraction, and the hand-off views target |
| `scripts/` | floorplan and scan check, clock, gated-phase and reset-timing reports, outline, TopMetal2 and broadcast checks, hand-off views and their checks, pin positions, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, testbench plan, design review, integration notes, layout and clock tree pictures |
| `runs/` | run table, records, and sign-off's recorded figures (`runs/signoff.csv`, written by the release run) |

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with its built-in slang front end, OpenROAD, Verilator, Icarus Verilog, KLayout and ImageMagick (`convert`, for the clock tree picture only).

| Command | What it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: sign-off's lock, design, bench, coverage and mutants; the stop-restart and four-state checks with their fault cases; the TopMetal2 check's fault case; the flow through placement; the floorplan and scan check and the north and south pin-order check, each with its fault cases; `signoff run --early` on the placed database. It ends with a line `N passed, N failed` |
| `make signoff` | the whole flow to GDS, the ECO rounds, `signoff run signoff/shiso_ec.toml --record` (every check, both modes, every corner) and, beside it, the own checks below on the same layout; logs in `build/signoff_run.log` and `build/signoff_own.log` |
| `make place`, `make global-route`, `make final`, `make eco` | the flow to placement, to global route, to the routed GDS (`base`), and the ECO rounds on it (`eco`); a stage is redone when its inputs' content changes |
| `make bench` | `signoff run --only lock,design,bench` |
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
| `make layout-picture` | `doc/layout.png` and `doc/clock_tree.png` from the signed-off database |

Each own check has a `-fault` target that must fail on a planted bad input, and `make signoff` runs them too.

## Hand-off

The block hands integration the views from `make views` on the ECO's layout (doc/integration.rst lists each file with the corner and parasitics that it holds), the north and south pin orders (`constraints/pins_north.txt`, `constraints/pins_south.txt`, held to the final layout by `make check-pin-order`), and the frozen pin positions (`flow/pin_positions.tcl`). The hand-off SDC files are standalone copies of `constraints/shiso_ec_func.sdc` and `constraints/shiso_ec_shift.sdc` with the reference clock arrivals written as numbers for each corner, read back in plain OpenSTA on the hand-off netlist, SPEF and Liberty.

## Open items

- **The closing run.** The closing layout's shift ECO round stopped in its antenna repair: after its hold buffers at the APB inputs, the incremental global route ended with congestion (GRT-0116), the detailed route cleared it to 0 violations, and the antenna repair's detailed route then refused the congested guides (DRT-0352). So there is no complete ECO layout, no `make signoff` on it, and no `runs/signoff.csv` from it. The next step is the antenna repair of that round, then one `make signoff` from a clean checkout (about five hours with DRC).
- **core_clk latency and skew.** On the closing flow layout the core_clk mean is 2.789 ns against 2.7 (the routed trim aimed at 2.7 with one `sg13g2_buf_2`, from 2.640 ns), and 183 sinks lie outside 2.4 to 3.0 ns (skew 0.676 ns): 147 early registers of the update engine's multiplier and error path, and 36 late lane registers. The trim measures in a two-corner session and the clock report in a one-corner session, as sign-off does, and they differ by about 0.05 ns. In `signoff/pending` as `clock-report`.
- **Sign-off's RTL comparison.** 196 of 10,622 registers are not proved, each fed by a register that synthesis merged with an equal register elsewhere, which sign-off leaves without a partner although its help says that merged registers are handled. Listed with a `tool:` reason in `signoff/pending`. No own check stands in; the equivalence of the final to the synthesized netlist and the bench on both netlists pass.
- **Hold in shift and slew and capacitance** stay in `signoff/pending` with the first full pass's figures until a sign-off run on a complete closing layout reads them.
- **Lane order.** The lanes are not in the order of the sample shift register (lane 0 at the east, then 3, 2, 1 going west). Fences for the lanes did not legalize (runs/13_fences_and_corners.rst). `make check-floorplan` reports the order and does not hold it.
- The gated-clock phase, recovery and removal, scan shift, IR drop, DRC, LVS and gate-level simulation have not run on the closing layout. Their figures above are from the first full pass.
- The IR drop figure assumes the grid is fed from every TopMetal1 strap. The chip's real supply points are not known to the block, so the 0.09% is an estimate.
- The cell count is about twice the 32,000 estimate at every LANES (runs/lanes.rst). LANES is 4, the nearest.
- The own stop-restart and four-state benches (Icarus) print the synthesizer's assertion errors at 4.167 ns, before reset, and pass, since they look only for their PASS line.
- No release has been made. `signoff run --release` needs nothing open.
