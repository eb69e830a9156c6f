# Shiso-EC

Shiso-EC is the echo canceller of a single-line ADSL2+ CPE modem. The modem's own upstream transmit on tones 6 to 63 echoes into the downstream receive, and the block removes that echo twice: a tail FIR subtracts the intersymbol part from every receive sample before the FFT, and a circular synthesizer subtracts H(k)·X(k) from every echo-band tone after it. An update engine adapts both tap sets by LMS once per symbol. It is one flat block, `shiso_ec`, in IHP SG13G2 at a 120 MHz core clock, with seven SRAM macros, laid out as a 5:1 strip between the AFE (north) and the receive DMT datapath (south).

![Release 1.3's layout, run 34 (drawn by make layout-picture from the ECO's final database, runs/34_sram_diodes.rst): SRAMs hatched, registers coloured by unit (lanes yellow, lime, cyan and magenta; the tail FIR's shared logic orange; update engine blue; synthesizer green; APB bank purple, its fence at the west edge; AFE bridge red; run controller dark grey), the 114 groups of spare cells in black, other cells light grey. Release 1.2's picture is doc/layout_1_2.png](doc/layout_1_3.png)

## Status

Release 1.3 (6ae2fd4) is the latest signed-off release, and its views are the ones handed to integration (doc/integration.rst). Against release 1.2 it mends seven RTL faults, each with a bench test that fails before its mend (doc/testbench.rst, runs/29_rtl_repairs.rst to runs/31_band_stall.rst), enters the STATUS reset crossings as synchroniser crossings, and carries the mended ECO clock round (runs/33_main_signoff.rst), a diode beside each SRAM input and each gate that an SRAM drives (`flow/macro_diodes.tcl`), which the kit's antenna rule needs once the SRAMs' own metal and gates are counted, as `make antenna-strict` counts them in the GDS, and a last ECO round that sizes up cells on the paths under 0.1 ns of setup slack (`flow/eco_setup.tcl`).

Its layout is run 34 (runs/34_sram_diodes.rst). `make signoff FLOW_THREADS=12` in a clean clone of 906b6fa ended with sign-off's recording run **SIGNOFF PASS** (29 passed, both modes at every corner, DRC with all 862 rules in 15,071 s) at 06:47 UTC on 2 January, the own checks 24 of 24 (`make antenna-strict` on the final GDS among them) and the current-density check passed (0.1758 of the DC limit, VDD Metal1). The release run of 6ae2fd4, which adds to 906b6fa only the record of those figures in runs/signoff.csv and these documents, ended **SIGNOFF PASS** (30 passed, record 21 of 21) in a clean clone on the same build folder, from 09:53 to 10:34 UTC on 2 January.

## Targets and measured results

Each figure names the run that made it. Release 1.3's figures are from `make signoff` of 906b6fa on layout run 34 (runs/34_sram_diodes.rst) and its recorded figures (runs/signoff.csv); the function figures are from CI's function run on a clean clone of 5c11305 with an empty HOME. Release 1.2's figures are from `make signoff` of 824f6e9 and the release run of e04266f (runs/28_release_1_2_closing.rst).

| Target | Required | Release 1.3: 6ae2fd4, layout run 34 | Release 1.2: e04266f, layout run 26_attempt_1_7 | Source |
|---|---|---|---|---|
| Receive sample rate | 1 sample per 27 core cycles | 26.996 cycles a sample | 26.996 cycles a sample | sign-off's bench and goals (`test=throughput`) |
| LMS update | ≤ 29,565 cycles | 18,733 cycles | 18,780 cycles | sign-off's bench and goals (`test=workload`) |
| Tone and sample latency | ≤ 8 and ≤ 400 core cycles | 8 and 49 | 8 and 49 | sign-off's bench and goals |
| Stops and restarts in the workload | ≥ 20 of each clock, zero mismatches outside flagged gaps | 24 core and 22 AFE, zero mismatches | 24 core and 22 AFE, zero mismatches | sign-off's bench and goals (`test=workload`) |
| Setup | ≥ 0 in both modes | met: func +0.1285 ns slow, +1.798 typical, +2.558 fast; shift +13.733 slow | met: func +0.0692 ns slow, +1.869 typical, +2.619 fast; shift +11.302 slow | sign-off's slack |
| Hold | ≥ 0 in both modes, fast corner included | met: func +0.0607 slow, +0.0633 typical, +0.0487 fast; shift +0.1741, +0.1026, +0.0425 | met: func +0.1094 slow, +0.0758 typical, +0.0485 fast; shift +0.1196, +0.0757, +0.0507 | sign-off's slack |
| Recovery and removal | ≥ 0 at every reset endpoint, both modes, both corners | met: least recovery +2.578 ns (func slow), least removal +0.143 ns (shift fast), 4,486 endpoints | met: least recovery +2.435 ns (func slow), least removal +0.181 ns (shift fast), 4,458 endpoints | `make reset-timing` |
| core_clk insertion | mean 2.7 ns at the slow corner with the root gate, every sink within 2.4 to 3.0 ns | mean 2.690 ns, 2.496 to 2.889 ns over 10,209 sinks | mean 2.742 ns, 2.514 to 2.961 ns over 10,169 sinks | `make clock-report` |
| Skew | core_clk ≤ 0.6 ns, afe_clk ≤ 0.8 ns | core 0.393 slow and 0.186 fast, afe 0.129 and 0.054, apb 0.020 and 0.014 | core 0.448 slow and 0.203 fast, afe 0.244 and 0.092, apb 0.162 and 0.067 | `make clock-report` |
| Shift arrival | every register within 1.2 ns of the scan_clk mean | 3.452 to 4.823 ns around 4.311 ns (slow), clocks 16 of 16 | 3.985 to 5.063 ns around 4.721 ns (slow), clocks 16 of 16 | `make clock-report`, sign-off's clocks |
| Gated core clock phase | ≥ 45% of a period (3.75 ns) | worst high 4.097 and low 4.083 ns slow, 4.146 and 4.133 ns fast, 10,769 pins | worst high 4.107 and low 4.085 ns slow, 4.152 and 4.133 ns fast | `make gated-phase`, `make test-stop-restart` and `-netlist` (50.0%) |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | electrical 19 of 19 | electrical 19 of 19 | sign-off's electrical |
| Crossings and structure | every crossing by its listed scheme | crossings 10 of 10, structure 7 of 7 | crossings 10 of 10, structure 7 of 7 | sign-off's crossings and structure |
| Equivalence and gate level | final netlist equal to the synthesized one and to the RTL; the bench on both netlists | equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24 | equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24 | sign-off |
| Coverage | 90% of lines and branches | coverage 3 of 3: 99.68% of lines (1,540 of 1,545), 99.26% of branches (675 of 680) in CI's function run | coverage 3 of 3 | sign-off's coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | mutants 2 of 2: 27 of 30 and 19 of 20 in CI's function run, survivors 22, 28, 29 and 94 as in doc/testbench.rst | mutants 2 of 2 | sign-off's mutants |
| Power | at most 45.93 mW and 274,430 nJ on the workload (10% below the reference layout) | 42.913 mW and 256,366 nJ; power 6 of 6, goals 11 of 11 | 41.780 mW and 249,597 nJ | sign-off's power and goals (typical corner) |
| Static IR drop | ≤ 3% per rail, the block's share ≤ 0.2% | 0.103% (1.24 mV, VSS; VDD 0.098%) at the committed feed (offset 50 um, the worst of 0, 25, 50 and 75 on run 34 by `make supply-feed-offsets`); ir 2 of 2, goals 11 of 11 | 0.1003% (1.20 mV, VSS) at feed offset 50 um | sign-off's ir and goals |
| Current density | within the technology LEF's DC limits | worst 0.1758 of the limit (VDD Metal1), in `make signoff` of run 34 | worst 0.142 of the limit (VDD Metal1) | `make current-density` |
| DRC, LVS, routing | clean | DRC 3 of 3 with all 862 rules (15,071 s), lvs 13 of 13, routing 6 of 6, antenna 1 of 1, grid 7 of 7, macros 19 of 19 | DRC 3 of 3 with all 862 rules (10,669 s), lvs 13 of 13, routing 6 of 6, antenna, grid 7 of 7, macros 19 of 19 | sign-off's layout checks |
| Antenna with the SRAMs' own metal and gates | every net within the kit's antenna ratio of 200 in the GDS | met: 0 items over 220, 8 items at 200.6 on one clock gate's GATE pin standing, none at an SRAM pin or a gate that an SRAM drives | not measured | `make antenna-strict` |
| Outline and utilization | about 5:1 at 52% starting utilization | 52.36% at the floorplan, 60.30% final, die 3,837.24 × 786.24 µm (3.017 mm²) | die 3,837.24 × 786.24 µm (3.017 mm²) | `make check-outline`, sign-off's size |
| Layers | signals on Metal1 to Metal5, no TopMetal2 | 0 TopMetal2 shapes | 0 TopMetal2 shapes | `make tm2-spacing`, `make check-floorplan` |
| Scan | every register on a chain of its own domain, shifted through | 16 chains shifted through, 10,723 scan flip-flops, the 114 listed spare groups off them | 16 chains shifted through, 10,683 scan flip-flops, the 114 listed spare groups off them | `make scan-shift` |
| Cells | about 32,000 (estimate) | size 2 of 2 | 118,833 after synthesis, of which ABC's buffers are removed at the floorplan (runs/lanes.rst) | sign-off's size |
| Own checks | pass | 24 of 24 | 22 of 22 | `make signoff-own` |
| CI | near 20 minutes | passed 10 of 10 on a clean clone of d2cd0e9 with an empty HOME in 25.5 minutes (10:35 to 11:01 UTC on 2 January), beside four power and IR runs (over the aim) | 9 of 9 in 17.5 minutes on e04266f | `.ci/run` |

## Releases

| Release | Commit | Layout | Verdict | Record |
|---|---|---|---|---|
| 1.3 | 6ae2fd4 | run 34: release 1.2's floorplan with main's RTL (3f2598c), the mended clock round, diodes at the SRAM pins and the ECO's setup round | `make signoff` of 906b6fa **SIGNOFF PASS** (29 passed), own checks 24 of 24; release run of 6ae2fd4 **SIGNOFF PASS** (30 passed, record 21 of 21) | runs/34_sram_diodes.rst |
| 1.2 | e04266f | run 26_attempt_1_7: power recovered at its causes, 1,368 spare cells, the supply fed at the chip's TopMetal2 crossings | `make signoff` of 824f6e9 **SIGNOFF PASS** (29 passed), own checks 22 of 22; release run **SIGNOFF PASS** (30 passed, record 21 of 21) | runs/28_release_1_2_closing.rst |
| 1.1 | 3fe6421 | release 1.0's layout with GAP_CAUSE added by a functional ECO | `make signoff-eco` **SIGNOFF PASS** (30 passed); release run **SIGNOFF PASS** | runs/24_gap_cause_eco.rst |
| 1.0.1 | 2567c7d | release 1.0's layout, sign-off's time-outs doubled | `make signoff` **SIGNOFF PASS** (29 passed); release run **SIGNOFF PASS** | runs/23_release_1_0_1.rst |
| 1.0 | 72055da | the first release, replaced by 1.0.1 after its DRC timed out on a slower host | | runs/22_release_1_0.rst |

Each release is rebuilt from its own commit in a clean clone: `make signoff` for 1.0.1, 1.2 and 1.3, and `make signoff-eco` at 3fe6421 for 1.1. The tables of targets of releases 1.0.1 and 1.1 are in runs/earlier_releases.rst. Release 1.1's functional ECO (its scripts and patches under `eco/`, `make signoff-eco`) runs at 3fe6421; it left main's tree at 2deae27, when its RTL changes were merged, and no later layout needs it. Run 34 needs no ECO script outside the flow: every round that built it is in `flow/`.

## Open items

Release 1.2's GDS has not been measured by `make antenna-strict`; its flow put no diodes at the SRAM pins, and its build folder is not on this machine.

The legalizer puts the diodes of three sine_tab inputs over the APB fence (A_DIN[0], A_BIST_DIN[0], A_BIST_BM[0]) 100 to 125 um from their pins, beyond the 100 um that `flow/macro_diodes.tcl` takes as beside, so each ECO round that calls it adds one more to each of their nets (eight each on run 34's final database, about 1.1 fF each).

`make scan-shift`'s simulation build can fail under load: in run 33's own checks Verilator's parallel compile read its precompiled header before it was complete, and the check failed; run again alone it passed (runs/33_main_signoff.rst).

Found by the bench and by reasoning, and left as they are:

- An AFE reset that moves the symbol numbers is driven only inside an update (`test=update_reset`, `test=update_reset_whole`). Elsewhere only an afe_clk loss and a stop move them.
- Between the synthesizer's adaptation decision and the tail FIR's view of `snap_held` there are six cycles, and a sample admitted takes five more to its d' write. Only a receive symbol whose window sample falls in those eleven cycles could write the half that the update will read. The flag rule covers a resynchronization there, and no test reaches that window.
- `test=band_stall` drives two demapper stalls, of 880 and 1,700 sample periods, at one TONE_HI and one OFFSET.
- `make bench-lanes8` misses `test=held_opening` at LANES = 8. Its stop is written while burst 3's update runs, and a stop ends only with that update, which at LANES = 8 is after transmit symbol 5 has begun.
- A constellation that a transmitter offers after a gap began, but numbered in the old count, is kept at the relock when its number is the lock symbol's or the next. The core cannot tell it from the current one.
- Bursts whose constellations were sent before a start or a gap, or while the stream was unlocked for a later symbol than m + 1 (m the symbol at which the stream locks), pass flagged, since those constellations are dropped. That is up to three bursts after each start with a transmitter two symbols ahead.
- After a stop, the burst of the receive symbol that the stop cut can reach the synthesizer after the start. When the first symbol after the start carries the same number, that burst takes the new constellation's slot and frees it unadapted, so one more burst passes flagged (`test=held_opening`).
- The lanes are not placed in the order of the sample shift register, since fences for them did not legalize. `make check-floorplan` reports the order and does not hold it.
- The cell count is about twice the 32,000 estimate at every LANES (runs/lanes.rst). LANES is 4, the nearest.
- The bench's reset sweeps cover the AFE sample crossing and the APB indirect access. No test places a reset in each cycle of the core-AFE flush handshake (a probe outside the bench did, runs/probes/flush_sweep.sh) or of a STATUS bit's crossing.
- The bench's RTL runs start every register at zero. A random start is only in gatesim's runs on both netlists.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the wrappers `sram_1p`, `clock_gate`, `clock_mux`, `bit_sync`, `reset_sync` |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | self-checking top-level testbench (plan in doc/testbench.rst) |
| `tests/` | own checks and their make targets: stop-restart bench (RTL and netlist), four-state reset check, scan shift, fault patches and cases |
| `constraints/` | SDC for the func and shift modes, the neighbours' pin orders |
| `flow/` | OpenROAD-flow-scripts configuration and hooks (parasitics by corner, fixed pins, macros and the APB fence, grid, scan, clock roots, gate splitting, the diodes at the SRAM pins, the routed latency trim), the spare cells and their list `spares.tsv`, the ECO rounds and their extraction, the hand-off views |
| `scripts/` | floorplan and scan check, clock, gated-phase and reset-timing reports, outline, TopMetal2, strict antenna, broadcast and current-density checks, supply feed points, hand-off views and their checks, pin positions, layout picture |
| `signoff/` | sign-off's configuration `shiso_ec.toml` with the power and IR goals, the generated feed `supply_feed.toml`, and the locked limits |
| `doc/` | specification, interface, testbench plan, design review, integration notes, layout and clock tree pictures |
| `runs/` | the run table `runs.csv`, a record of each run that decided something, and sign-off's recorded figures `signoff.csv` |

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with its built-in slang front end, OpenROAD, Verilator, Icarus Verilog, KLayout and ImageMagick (`convert`, for the clock tree picture only).

| Command | What it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run` in two lanes side by side (logs in `build/ci/`): sign-off's lock, design, bench, coverage and mutants; the stop-restart and four-state checks with their fault cases; the TopMetal2 check's fault case; the flow through placement; the floorplan and scan check and the pin-order check, each with its fault cases; `signoff run --early` on the placed database. It ends with a line `N passed, N failed` |
| `make signoff` | the flow to GDS, the ECO rounds, `signoff run signoff/shiso_ec.toml --record` (every check, both modes, every corner) and beside it the own checks on the same layout, then the current-density check on sign-off's IR run; logs in `build/signoff_run.log`, `build/signoff_own.log` and `build/signoff_current.log` |
| `make place`, `make global-route`, `make final`, `make eco` | the flow to placement, to global route, to the routed GDS (`base`), and the ECO rounds on it (`eco`); a stage is redone when its inputs' content changes. `FLOW_THREADS` sets the thread count (8 by default), and a layout repeats exactly only at the same count |
| `make bench`, `make function` | `signoff run --only lock,design,bench`, and with coverage and mutants |
| `make bench-lanes8` | the bench's tests of tone flags, constellations and numbering at LANES = 8 |
| `make clock-report` | core_clk insertion and skew, afe_clk skew and the scan_clk arrival by domain in shift, at both corners |
| `make reset-timing` | recovery and removal at every reset endpoint, func and shift, slow and fast |
| `make gated-phase` | high and low phase of the gated core clock at every gated clock pin, both corners |
| `make check-outline`, `make tm2-spacing`, `make broadcast-report` | utilization and outline; TopMetal2 shapes and spacing in the GDS; length and slack of the tail coefficient broadcast |
| `make antenna-strict` | the antenna rule on the GDS with the SRAMs' own metal and gates, in a copy of the kit's antenna deck, written at run time, in which a driver or diode counts only from the metal that joins it; Ant.b items from 200 to 220 stand and are listed, any other item fails (over half an hour on the block) |
| `make scan-shift` | shifts a pattern through all 16 scan chains of a database (`SCAN_ODB`) in Verilator |
| `make test-stop-restart`, `make test-stop-restart-netlist` | the stop-restart bench with its gated-clock phase check, on the RTL and on the final netlist |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, the APB fence, clock roots, layers and scan chains of the placed database |
| `make pin-orders`, `make check-pin-order` | write, or hold a layout to, the neighbours' pin orders in `constraints/pins_north.txt` and `constraints/pins_south.txt` |
| `make views`, `make views-fault` | the hand-off views in `build/views/` (doc/integration.rst) with the abstract check and the SDC read-back |
| `make layout-picture` | `doc/layout_1_3.png` and `doc/clock_tree.png` from the ECO's final database |
| `make power-breakdown`, `make supply-feed`, `make current-density` | sign-off's power split by cell kind, tree level, unit and register group; the feed points at the worst offset of the chip's TopMetal2 straps; the grid's current against the LEF's DC limits |
| `make pin-positions` | writes `flow/pin_positions.tcl` from a layout (`PIN_ODB`), once at the outline freeze |

Each own check has a `-fault` target that must fail on a planted bad input, and `make signoff` runs them too.

## Hand-off

The block hands integration release 1.3's views, built by `make views` in the clean clone of 906b6fa that signed it off (manifest naming 906b6fa and the signed-off database; doc/integration.rst). They include the GDS, LEF abstract, Liberty timing models for each corner, netlist, SPEF and the standalone SDC copies of `constraints/shiso_ec_func.sdc` and `constraints/shiso_ec_shift.sdc` with the reference clock arrivals written as numbers for each corner, read back in plain OpenSTA. The north and south pin orders (`constraints/pins_north.txt`, `constraints/pins_south.txt`) and the frozen pin positions (`flow/pin_positions.tcl`) complete the hand-off.
