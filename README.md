# Shiso-EC

Shiso-EC is the echo canceller of a single-line ADSL2+ CPE modem. Our upstream transmit on tones 6 to 63 echoes into the downstream receive, and the block removes that echo twice: a tail FIR subtracts the intersymbol part from every receive sample before the FFT, and a circular synthesizer subtracts H(k)·X(k) from every echo-band tone after it. An update engine adapts both tap sets by LMS once per symbol. It is one flat block, `shiso_ec`, in IHP SG13G2 at a 120 MHz core clock, with seven SRAM macros, laid out as a 5:1 strip between the AFE (north) and the receive DMT datapath (south).

![Placed shiso_ec: SRAMs hatched, registers coloured by unit (lanes yellow, lime, cyan and magenta; update engine blue; synthesizer green; APB bank purple; AFE bridge red), logic in light grey](doc/placement.png)

The design is **not signed off**. The RTL, reference model and testbench are complete at full size, and the design is placed on its floorplan and routed once on the flow's stock clock tree. The designed clock tree, GDS and the full `signoff run` are the next work (see Open items).

## Targets and measured results

| Target | Required | Measured | Where it comes from |
|---|---|---|---|
| Receive sample rate | 1 per 27 core cycles | 26.996 cycles a sample (line rate, core_clk 8.387 ns) | `make bench`, run `test=throughput`, commit 10a14d2 |
| LMS update | ≤ 29,565 cycles | 18,780 cycles (LANES = 4) | `make bench`, run `test=workload`, commit 10a14d2 |
| Tone latency | ≤ 8 cycles | 8 | `make bench`, all runs, commit 10a14d2 |
| Sample latency | ≤ 400 cycles | 49 | `make bench`, all runs, commit 10a14d2 |
| Core and AFE stops and restarts in the workload | ≥ 20 each | 24 and 22, zero mismatches outside flagged gaps | `make bench`, run `test=workload`, commit 10a14d2 |
| Gated core clock phase | ≥ 45% of a period | 50.0% on the RTL (netlist not yet run) | `make test-stop-restart`, commit 10a14d2 |
| Coverage of the RTL | 90% of lines and branches | 98.1% of lines, 97.3% of branches | `make coverage`, commit 10a14d2 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (87%) over all modules, 15 of 20 (75%) in control | `make mutants`, commit 10a14d2 |
| Setup at the slow corner, core_clk | WNS ≥ 0 at sign-off (≥ −0.42 ns placed) | +0.104 ns placed, TNS 0 (estimate: ideal clocks, placement parasitics) | `make place`, runs/08_place_timing_met.rst, commit b689c62 |
| Utilization at the floorplan | 52% | 52.0% at the floorplan (cells after scan replacement plus SRAMs over the core) | `make check-floorplan`, commit b689c62 |
| Outline | about 5:1 | core 3,814.1 × 763.6 µm, 5.00:1 | floorplan, commit b689c62 |
| Cells | about 32,000 (estimate) | about 59,700 logic cells after synthesis at LANES = 4, the nearest of 4 to 8 | runs/lanes.rst |
| Hold at the fast corner, recovery and removal, skew 0.6 / 0.8 ns, insertion 2.7 ns, IR drop 3%, DRC, LVS | met | not run yet | open |

Every figure above is from the RTL or the placed database. None rests on a routed layout, and the placed slack uses placement parasitics and ideal clocks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the wrappers `sram_1p`, `clock_gate`, `clock_mux`, `bit_sync`, `reset_sync` |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | self-checking top-level testbench, eleven runs |
| `tests/` | own checks: stop-restart bench, four-state reset check, fault patches, floorplan check cases |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | OpenROAD-flow-scripts configuration and our hooks (floorplan, macros, pins, grid, scan, clock tree) |
| `scripts/` | floorplan and scan check, placed timing report, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with its built-in slang front end, OpenROAD, Verilator, Icarus Verilog and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: sign-off's lock, design, bench, coverage and mutants; the stop-restart and four-state checks with their fault cases; the flow through placement; the floorplan and scan check and the north and south pin-order check, each with its fault cases; `signoff run --early` on the placed database. It ends with a line `N passed, N failed` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan and placement; a stage is redone when its inputs' content changes |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, layers and scan chains of the placed database |
| `make scan-shift` | shifts a pattern through all 16 scan chains of a placed or final database (`SCAN_ODB`) in Verilator |
| `make pin-orders`, `make check-pin-order` | write, or hold the layout to, the neighbours' pin orders in `constraints/pins_north.txt` and `constraints/pins_south.txt` |

`make signoff` (the whole flow to GDS and the full sign-off run) is not written yet.

## Open items

- The current RTL reached detailed routing on the flow's stock clock tree with no routing violation. From the flow's own SPEF (an estimate, not sign-off) it reads WNS −0.32 ns and hold −0.12 ns at the slow corner, hold −0.07 ns at the fast corner, and core_clk arrivals of 2.93 to 4.05 ns against the 2.4 to 3.0 ns window (runs/10_route_current_rtl.rst). The tree still has to be designed for the 2.7 ns insertion, the gate upstream of the window and the delayed ungated branch. The designed clock tree, GDS and the full `signoff run` in both modes at both corners have not been run, so sign-off has not measured hold, recovery and removal, skew, insertion delay, IR drop, DRC or LVS. The project's own clock, reset-timing and TopMetal2 scripts are not written yet. The scan-shift simulation passes on the placed design (all 16 chains) but has not run on a final netlist.
- The cell count is about twice the 32,000 estimate at every LANES (runs/lanes.rst). LANES is 4, the nearest.
- RTL freeze and the hand-off views (GDS, LEF, Liberty, netlist, SPEF) come with the first full pass.
- The APB bank's registers are placed near the middle of the strip rather than under their west pins, because nothing fences them (see the picture).
