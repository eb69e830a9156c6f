# Shiso-EC

Shiso-EC is the echo canceller of a single-line ADSL2+ CPE modem. Our upstream transmit on tones 6 to 63 echoes into the downstream receive, and the block removes that echo twice: a tail FIR subtracts the intersymbol part from every receive sample before the FFT, and a circular synthesizer subtracts H(k)·X(k) from every echo-band tone after it. An update engine adapts both tap sets by LMS once per symbol. It is one flat block, `shiso_ec`, in IHP SG13G2 at a 120 MHz core clock, with seven SRAM macros, laid out as a 5:1 strip between the AFE (north) and the receive DMT datapath (south).

![Routed shiso_ec after the functional ECO round of the closing layout: SRAMs hatched, registers coloured by unit (lanes yellow, lime, cyan and magenta; update engine blue; synthesizer green; APB bank purple, its fence at the west edge; AFE bridge red; run controller black), other cells light grey](doc/layout.png)

The design is **not signed off**. The closing layout (runs/15_closing_layout.rst) passes every check of sign-off's that has run on it except three: setup in func at the slow corner (−0.528 ns on one input port's paths), three slew and three capacitance pins, and the RTL comparison (196 merged registers). DRC has not run on it, and no `make signoff` from a clean checkout has been made of it. The own checks pass but for the core_clk latency and skew.

The RTL is frozen at commit ece66bb (every file in `rtl/` is unchanged since). The change from the first freeze (10a14d2) has sign-off's RTL comparison as its reason (runs/14_rtl_register_names.rst): the lanes' tap arrays are packed vectors, and two registers that synthesis merged with an equal one were taken out.

## Targets and measured results

Function figures come from the function run of the closing clone (commit 9884ba4, RTL and bench as at d9e0bdd). Layout figures come from the closing layout: the flow at 865dbf8 and the ECO's functional round at abe2e55 run by `make eco` in a clean clone, then its shift round run by hand with the script of 4bce856 less its antenna loop, because the round as committed then stopped in that loop (runs/15_closing_layout.rst). Sign-off ran every check but DRC, coverage and mutants on it (`signoff run -D variant=closing`, 21 passed, failed rtl, antenna and slack, electrical open), and the own checks of `make signoff-own` ran beside it (21 of 22 passed). The ECO's antenna round then ran on it by its own script, and sign-off's antenna, routing, slack and electrical checks and the own clock report ran again on the result: antenna and routing passed, and the other figures moved by at most 3 ps (setup −0.525 ns, core_clk mean 2.789 ns, skew 0.669 ns). No `make signoff` from a clean checkout has run on it.

| Target | Required | Measured | Where it comes from |
|---|---|---|---|
| Receive sample rate | 1 per 27 core cycles | 26.996 cycles a sample (line rate, core_clk 8.387 ns) | sign-off's bench and goals, `test=throughput` |
| LMS update | ≤ 29,565 cycles | 18,780 cycles (LANES = 4) | sign-off's bench and goals, `test=workload` |
| Tone latency | ≤ 8 cycles | 8 | sign-off's bench and goals |
| Sample latency | ≤ 400 cycles | 49 | sign-off's bench and goals |
| Core and AFE stops and restarts in the workload | ≥ 20 each | 24 and 22, zero mismatches outside flagged gaps | sign-off's bench and goals, `test=workload` |
| Gated core clock phase | ≥ 45% of a period | 50.0% on the RTL and the final netlist (zero delay); on the layout, worst high 4.133 ns and low 4.050 ns at the slow corner, 4.157 and 4.120 ns at the fast, over 10,613 gated pins (limit 3.75 ns) | `make test-stop-restart`, `make test-stop-restart-netlist`, `make gated-phase` |
| Coverage of the RTL | 90% of lines and branches | 99.66% of lines, 99.54% of branches; the three branches left cannot be reached (doc/testbench.rst) | sign-off's coverage, function run |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 19 of 20 (95%); each survivor's reason is in doc/testbench.rst | sign-off's mutants, function run |
| Setup | WNS ≥ 0 in both modes | **missed** in func at the slow corner: −0.528 ns from `dmt_tone_ready` into the synthesizer's output queue (50 endpoints, −13.99 ns in all), met at typical (+1.226 ns) and fast (+2.210 ns); shift met (+14.9 ns slow) | sign-off's slack |
| Hold | ≥ 0 in both modes | met: func +0.069 ns fast, +0.131 ns typical, +0.224 ns slow; shift met at every corner | sign-off's slack |
| Recovery and removal | ≥ 0 at every reset endpoint | met: least recovery +2.542 ns (func, slow), least removal +0.272 ns (func, fast), 4,415 endpoints | sign-off's slack, and `make reset-timing` |
| core_clk insertion | mean 2.7 ns at the slow corner, every sink within 2.4 to 3.0 ns | **missed**: mean 2.788 ns, 2.361 to 3.030 ns (147 update-engine sinks before 2.4 ns, 36 lane sinks after 3.0 ns) | `make clock-report`, sign-off's extraction |
| core_clk skew | ≤ 0.6 ns | **missed**: 0.669 ns slow; 0.257 ns fast | `make clock-report` |
| afe_clk skew | ≤ 0.8 ns | 0.046 ns slow, 0.042 ns fast | `make clock-report` |
| Shift: every register within 1.2 ns of the scan_clk mean | ≤ 1.2 ns | core, AFE and APB means 4.369, 4.093 and 4.515 ns around 4.364 ns (slow); sign-off's port skew in shift 0.388 ns | `make clock-report`; sign-off's clocks |
| Sign-off's clock and port-skew checks | pass | passed, 16 of 16 | sign-off's clocks |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | **open**: 3 slew pins at tx_const's inputs (worst A_DIN[41] 0.830 ns against 0.595) and 3 capacitance pins at the slow corner (grad_snap A_DOUT[21] 79.2 fF against 64, one gate 311 fF against 300); fanout met; no APB port net misses | sign-off's electrical |
| IR drop, power | ≤ 3% | 0.108% on VDD, 0.086% on VSS (an estimate: fed from every TopMetal1 strap); 47.6 mW on the workload (typical) | sign-off's ir and power |
| Routing, antennas | clean | routing passed, 6 of 6; antenna passed after the ECO's antenna round (21 nets over the ratio before it) | sign-off's routing and antenna, before and after the antenna round |
| DRC, LVS | clean | LVS passed, 13 of 13; DRC not run on this layout (first full pass: 0 errors) | sign-off's lvs; runs/12 |
| Equivalence and structure | pass | final to synthesized netlist 6 of 6, structure 7 of 7, crossings 8 of 8, macros 1,200 of 1,200 inputs; **RTL comparison missed**: 196 of 10,622 registers not proved (see Open items) | sign-off's equiv, structure, crossings and rtl |
| Gate-level simulation | pass | passed, 22 of 22 (synthesized and final netlists, three random starts and all ones) | sign-off's gatesim |
| Scan chains | 16, none over 1,000 flip-flops, shifted through | 16 chains of 247 to 719 flip-flops, 10,642 flip-flops, every chain shifts a pattern through | `make check-floorplan`; `make scan-shift` on the layout |
| Utilization and outline | 52% at the floorplan, about 5:1, die 2.99 to 3.05 mm² | 52.06% at the floorplan, 60.9% final; core 3,814.1 × 763.6 µm (5.00:1), die 3,837.24 × 786.24 µm (3.017 mm²), every pin at its handed-over position | `make check-outline`; sign-off's goals |
| TopMetal2 | none | 0 shapes | `make tm2-spacing` |
| Cells | about 32,000 (estimate); 64,000 planned in the limits | 59,792 logic cells and 10,642 registers after synthesis; 82,753 placed cells in the final layout | sign-off's size and placement |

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

- **Setup in func at the slow corner**, −0.528 ns from `dmt_tone_ready` into `u_synthesizer.out_q` (50 endpoints). The functional round left func setup at +0.11 ns on the flow's estimate. The shift round then repaired shift hold on the same input paths with no view of func setup, since a session reads one mode, and its delay broke them. Next: repair shift hold with these paths' func slack held (or at the registers rather than on the shared enable net), and check func setup after the shift round.
- **Slew and capacitance**: tx_const's A_DIN[41] and two more inputs (0.830 ns against 0.595) and three capacitance pins, among them grad_snap's A_DOUT[21] (79.2 fF against 64). The functional round's repair on sign-off's extraction took the misses from 31 and 18 pins to 3 and 3.
- **core_clk latency and skew.** Mean 2.788 ns against 2.7, 183 of 10,053 sinks outside 2.4 to 3.0 ns (skew 0.669 ns): 147 early registers of the update engine's multiplier and error path, and 36 late lane registers. The routed trim put one `sg13g2_buf_2` after the core_clk pin (2.640 ns before it); it reads the mean in a two-corner session, about 0.05 ns below the one-corner reading of the clock report and sign-off. Next: balance the update engine's early branches above their gates at the tree stage, and trim in a one-corner session.
- **Sign-off's RTL comparison.** 196 of 10,622 registers are not proved, each fed by a register that synthesis merged with an equal register elsewhere, which sign-off leaves without a partner although its help says that merged registers are handled. Listed with a `tool:` reason in `signoff/pending`. No own check stands in; the equivalence of the final to the synthesized netlist and the bench on both netlists pass.
- **The closing run.** The shift round as committed now (4bce856) ends without its antenna loop, and the antenna round runs in a session of its own; that split produced the layout above and its repaired antennas, but `make eco` has not yet run it end to end, and DRC and a full `make signoff` from a clean checkout (about five hours with DRC) are still to run.
- **Lane order.** The lanes are not in the order of the sample shift register (lane 0 at the east, then 3, 2, 1 going west). Fences for the lanes did not legalize (runs/13_fences_and_corners.rst). `make check-floorplan` reports the order and does not hold it.
- The IR drop figure assumes the grid is fed from every TopMetal1 strap. The chip's real supply points are not known to the block, so the 0.108% is an estimate.
- The cell count is about twice the 32,000 estimate at every LANES (runs/lanes.rst). LANES is 4, the nearest.
- The own stop-restart and four-state benches (Icarus) print the synthesizer's assertion errors at 4.167 ns, before reset, and pass, since they look only for their PASS line.
- No release has been made. `signoff run --release` needs nothing open.
