Targets and measured results of releases 1.0.1 and 1.1
======================================================

The tables below are those of releases 1.0.1 (2567c7d) and 1.1 (3fe6421), as their sign-off runs gave them. Releases 1.0.1 and 1.1 are rebuilt from their own commits, and their records are runs/22_release_1_0.rst, runs/23_release_1_0_1.rst and runs/24_gap_cause_eco.rst.

Release 1.0.1: targets and measured results
-------------------------------------------


These are release 1.0.1's results, which are release 1.0's. Every figure comes from ``make signoff`` of 72055da (runs/22_release_1_0.rst, RTL of 32bb38e), sign-off's recording run and the own checks beside it. ``make signoff`` of 2567c7d (release 1.0.1, runs/23_release_1_0_1.rst) rebuilt the same layout from an empty build folder and gave the same figures: sign-off's record equal to the committed one, and the own checks' clock, gated-phase and reset figures unchanged. Release 1.1's figures are under Release 1.1 below.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Where it comes from
   * - Receive sample rate
     - 1 per 27 core cycles
     - 26.996 cycles a sample (line rate, core_clk 8.387 ns)
     - sign-off's bench and goals, ``test=throughput``
   * - LMS update
     - ≤ 29,565 cycles
     - 18,780 cycles (LANES = 4)
     - sign-off's bench and goals, ``test=workload``
   * - Tone latency
     - ≤ 8 cycles
     - 8
     - sign-off's bench and goals
   * - Sample latency
     - ≤ 400 cycles
     - 49
     - sign-off's bench and goals
   * - Core and AFE stops and restarts in the workload
     - ≥ 20 each
     - 24 and 22, zero mismatches outside flagged gaps
     - sign-off's bench and goals, ``test=workload``
   * - Gated core clock phase
     - ≥ 45% of a period
     - 50.0% on the RTL and the final netlist (zero delay); on the layout, worst high 4.116 ns and low 4.068 ns at the slow corner, 4.153 and 4.130 ns at the fast, over 10,611 gated pins (limit 3.75 ns)
     - ``make test-stop-restart``, ``make test-stop-restart-netlist``, ``make gated-phase``
   * - Coverage of the RTL
     - 90% of lines and branches
     - 99.66% of lines (1,466 of 1,471) and 99.55% of branches (657 of 660); the branches left cannot be reached (doc/testbench.rst)
     - sign-off's coverage
   * - Mutants caught
     - 85% of 30, 70% of 20 in control
     - 27 of 30 (90%), 19 of 20 (95%); each survivor's reason is in doc/testbench.rst
     - sign-off's mutants
   * - Setup
     - WNS ≥ 0 in both modes
     - met: func +0.149 ns slow, +1.684 ns typical, +2.528 ns fast; shift +14.438 ns slow
     - sign-off's slack
   * - Hold
     - ≥ 0 in both modes
     - met: func +0.035 ns fast, +0.039 ns typical, +0.046 ns slow; shift +0.055 ns fast, +0.115 ns typical, +0.104 ns slow
     - sign-off's slack
   * - Recovery and removal
     - ≥ 0 at every reset endpoint
     - met: least recovery +1.612 ns (func, slow), least removal +0.216 ns (shift, fast), 4,415 endpoints
     - ``make reset-timing``; sign-off's slack
   * - core_clk insertion
     - mean 2.7 ns at the slow corner, every sink within 2.4 to 3.0 ns
     - met: mean 2.681 ns, 2.497 to 2.907 ns over 10,051 sinks
     - ``make clock-report``, sign-off's extraction
   * - core_clk skew
     - ≤ 0.6 ns
     - met: 0.411 ns slow, 0.181 ns fast
     - ``make clock-report``
   * - afe_clk skew
     - ≤ 0.8 ns
     - 0.032 ns slow, 0.034 ns fast
     - ``make clock-report``
   * - Shift: every register within 1.2 ns of the scan_clk mean
     - ≤ 1.2 ns
     - core, AFE and APB means 4.662, 4.998 and 4.989 ns around 4.681 ns (slow), every register 4.477 to 5.009 ns
     - ``make clock-report``; sign-off's clocks
   * - Sign-off's clock and port-skew checks
     - pass
     - passed, 16 of 16
     - sign-off's clocks
   * - Slew, capacitance, fanout
     - within Liberty's and the SDC's limits
     - met: worst capacitance 57.58 fF against 64 (echo_tap A_DOUT[32], slow), worst slew 0.528 ns against 0.595 (echo_tap A_DIN[5], slow), fanout at most 8 of 8; every input port meets one buffer (port_buffers)
     - sign-off's electrical
   * - IR drop, power
     - ≤ 3%
     - 0.084% on VDD (1.01 mV) and 0.083% on VSS (0.99 mV), an estimate: fed from every TopMetal1 pin shape; 48.4 mW on the workload (typical)
     - sign-off's ir and power
   * - Routing, antennas
     - clean
     - routing passed, 6 of 6 (0 of 82,503 signal nets open); antenna passed
     - sign-off's routing and antenna
   * - DRC, LVS
     - clean
     - DRC passed, 3 of 3 (862 rules, the kit's extra decks included; density not checked; the SRAMs are black boxes); LVS passed, 13 of 13
     - sign-off's drc and lvs
   * - Equivalence and structure
     - pass
     - final to synthesized netlist 6 of 6, structure 7 of 7, crossings 8 of 8, macros 19 of 19, RTL comparison 6 of 6 (every register proved)
     - sign-off's equiv, structure, crossings, macros and rtl
   * - Gate-level simulation
     - pass
     - passed, 22 of 22 (synthesized and final netlists, three random starts and all ones)
     - sign-off's gatesim
   * - Scan chains
     - 16, none over 1,000 flip-flops, shifted through
     - 16 chains of 247 to 718 flip-flops, 10,640 flip-flops, every chain shifts a pattern through on the final layout
     - ``make scan-shift`` on the layout
   * - Utilization and outline
     - 52% at the floorplan, about 5:1, die 2.99 to 3.05 mm²
     - 51.98% at the floorplan, 60.80% final; core 3,814.1 × 763.6 µm (5.00:1), die 3,837.24 × 786.24 µm (3.017 mm²), every pin at its handed-over position
     - ``make check-outline``, ``make check-pin-order``; sign-off's goals
   * - TopMetal2
     - none
     - 0 shapes
     - ``make tm2-spacing``
   * - Cells
     - about 32,000 (estimate); 64,000 planned in the limits
     - 118,040 cells after synthesis, of which 58,329 are ABC's buffers that the floorplan stage removes, leaving 59,711 (about twice the estimate, runs/lanes.rst; the floorplan log of the release's build); 10,640 registers; cell area 1.435 mm² in the final layout
     - sign-off's size and figures


Release 1.1
-----------


Release 1.1 adds GAP_CAUSE at 0x030 (doc/interface.rst, doc/specification.rst), which records why a gap happened: a lost afe_clk, an overflow of a running stream, a framing error, a software stop, a core reset and an AFE reset. It was built as a functional ECO on release 1.0's routed layout, which stayed as it was, so at 3fe6421 ``make signoff`` still rebuilds and signs off release 1.0.1. There, the RTL, model, bench and SDC changes are patches in ``eco/``, applied to a copy; the module ``gap_cause`` (117 cells alone) is inserted into release 1.0's final database by ``eco/gap_cause.tcl``, and ``signoff/shiso_ec_eco.toml`` holds the ECO to release 1.0's layout (``[frozen]``) with the goals of no cell moved or removed and at most 234 added. The runs are in runs/24_gap_cause_eco.rst, failed ones included.

.. figure:: ../doc/layout_1_1.png

   Release 1.1's routed shiso_ec (the database signed off as 3fe6421, drawn by make layout-picture-eco at f5b55fc, runs/24_gap_cause_eco.rst): release 1.0's instances light grey, SRAMs hatched, the 181 instances that the ECO added in red (174 cells and 7 antenna diodes): the module's APB-domain part at the west edge, in the APB bank's fence, and its core-domain part in a cluster near the north edge


**Release 1.1 is signed off.** ``make signoff-eco`` ran once in a clean clone of 5b20d18 (07:34 to 10:39 UTC on 27 December), whose build folder held layout run 7 with its content stamps, so ``make`` found release 1.0's flow, the ECO's synthesis and ``eco-layout`` up to date and ran sign-off's recording run and the own checks beside it: **SIGNOFF PASS, 30 passed**, own checks 22 of 22. Release 1.1 is 3fe6421, that tree with the recorded ``runs/signoff.csv``. Every figure below comes from that run unless its row names another (runs/24_gap_cause_eco.rst).

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured, release 1.1
     - Where it comes from
   * - Release 1.0's layout kept
     - ports, pins, pin order, outline, placement and clock trees unchanged but for the new sinks
     - frozen 7 of 7: 0 changes each, 43 new clock sinks excepted (the new registers); 0 resized, 580 nets rerouted
     - sign-off's frozen
   * - ECO goals
     - none moved, none removed, at most 234 added
     - 0 moved, 0 removed, 174 added
     - sign-off's goals
   * - Equivalence
     - final netlist against the resynthesized patched RTL, and against the RTL
     - equiv 6 of 6, rtl 6 of 6
     - sign-off's equiv and rtl
   * - Gate-level simulation
     - the bench on both netlists
     - gatesim 24 of 24 (twelve runs on the reference and on the ECO's final netlist, three random starts and all ones)
     - sign-off's gatesim
   * - Bench, coverage, mutants (whole design)
     - pass; 90% lines and branches; 85% and 70%
     - bench 18 of 18; 99.67% of lines (1,494 of 1,499), 99.55% of branches (667 of 670); 27 of 30 and 19 of 20 caught
     - sign-off's bench, coverage and mutants
   * - Release 1.0's targets
     - as in the table above
     - 26.996 cycles a sample, 18,780 update cycles, tone latency 8, sample latency 49, 24 core and 22 AFE restarts with zero mismatches, die 3.017 mm²
     - sign-off's goals
   * - Setup and hold
     - ≥ 0 in both modes, every corner
     - met, slack 42 of 42. Func setup +0.1483 ns slow (release 1.0.1: +0.1486), +1.6838 typical (+1.6840), +2.5275 fast (+2.5278); func hold +0.0460 slow (+0.0459), +0.0390 typical (+0.0389), +0.0348 fast (+0.0347); shift setup +14.020 slow (+14.363); shift hold +0.1038 slow (+0.1037), +0.1150 typical (+0.1146), +0.0423 fast (+0.0547)
     - sign-off's slack, against ``make signoff`` of 2567c7d
   * - Margin of the new paths
     - ≥ 0
     - least setup +2.385 ns (func slow, a recovery check at ``u_gap_cause.request[2]``), least hold +0.057 ns (shift fast, ``apb_pstrb[0]`` to ``u_gap_cause.cause[1]``); func hold +0.133 ns fast
     - ``make eco-new-paths`` at 2378c19 on the same database
   * - Release 1.0's worst path
     - untouched
     - ``dmt_fft_index[6]`` to ``u_synthesizer.dmt_fft_ready`` moved by 0.3 ps, and no endpoint within 0.1 ns of it changed its slack
     - sign-off's slack; the ECO script's view before and after
   * - Recovery and removal
     - ≥ 0 at every reset endpoint
     - met at 4,458 endpoints; least recovery +1.560 ns (func slow, 1.0.1: +1.612; the core reset's port net carries the module's tap), least removal +0.198 ns (shift fast, 1.0.1: +0.216)
     - ``make reset-timing`` on the ECO layout
   * - Clock trees
     - core_clk 2.4 to 3.0 ns, skew ≤ 0.6 ns; afe_clk skew ≤ 0.8 ns
     - core_clk 2.497 to 2.909 ns, mean 2.682 ns, skew 0.413 ns slow and 0.191 ns fast; afe_clk skew 0.032 and 0.034 ns; apb_clk skew 0.185 ns slow and 0.078 ns fast (0.023 and 0.017 before: the 30 APB registers hang one level above the full leaves); sign-off's clocks 16 of 16
     - ``make clock-report`` on the ECO layout
   * - Gated core clock phase
     - ≥ 3.75 ns
     - worst high 4.116 ns and low 4.068 ns slow, 4.153 and 4.130 ns fast, 10,624 pins
     - ``make gated-phase`` on the ECO layout
   * - Scan
     - every register on a chain of its own domain, shifted through
     - 16 chains shift a pattern through; the 30 APB registers on chain 15 (277), the 13 core registers on chain 10 (730)
     - ``make scan-shift`` on the ECO layout
   * - Power, IR drop
     - ≤ 3% drop
     - 48.76 mW on the workload (48.44 before); 0.084% on VDD (1.01 mV), an estimate as for release 1.0
     - sign-off's power and ir
   * - Slew, capacitance, fanout; crossings
     - within limits; every new crossing constrained and listed
     - electrical 19 of 19; crossings 10 of 10
     - sign-off's electrical and crossings
   * - DRC, LVS, routing, antenna
     - clean
     - DRC 3 of 3, all 862 rules with the kit's extra decks, in 11,068 s (longest deck extra0, 10,363 s; density not checked; SRAMs black boxes); lvs 13 of 13; routing 6 of 6; antenna passed
     - sign-off's drc, lvs, routing, antenna
   * - Own checks
     - pass
     - 22 of 22 (the ECO's SDC copies against release 1.0's, clock report, gated phase, reset timing, scan shift, outline, TopMetal2, pin orders, broadcast, stop-restart on the RTL and the ECO's final netlist, four-state, and their fault cases)
     - ``make signoff-eco-own``, beside the recording run
   * - Hand-off views
     - built and read back
     - ``make views-eco`` in a clean clone of 3fe6421: every file, each SDC copy read back within 0.5 ps of the source SDC's port slacks; manifest names 3fe6421 and the signed-off database
     - ``make views-eco``, ``make views-fault``
   * - Mutants in the new logic
     - 26 of 30
     - **missed**: 24 of 30 (``make eco-mutants``); each of the seven survivors' reasons in doc/testbench.rst
     - sign-off's mutants on ``signoff/shiso_ec_eco_mutants.toml``
   * - CI
     - near 20 minutes
     - 10 of 10 in 17.9 minutes on a clean clone of b795e6d with an empty HOME, its steps in two lanes side by side; before the lanes, with the same steps one after another, 20.8 minutes on 2378c19 (beside the DRC run) and 31.3 minutes on 46b0e6d (placement and the floorplan checks took about 1.5 times as long as in the run before, on an otherwise idle machine)
     - ``.ci/run``


The release run, ``signoff run signoff/shiso_ec_eco.toml --release`` in a clean clone of 3fe6421 whose build folder was a copy of the sign-off clone's ``build/flow`` and ``build/eco`` with their stamps (10:41 to 11:04 UTC), ended **SIGNOFF PASS, 31 passed**, ``record`` 21 of 21 against the committed ``shiso_ec_eco`` rows; as for any release of over 10,000 cells, its DRC ran the kit's main rules only (590 rules, 1,346 s), and the recording run above ran all 862.


