Closing run of the RTL of 32bb38e
=================================

``make signoff`` ran in a clean clone of b7c697a with an empty build folder, so every stage ran: synthesis to the routed GDS in 62 minutes on eight threads, the ECO rounds in 61 minutes on fourteen, then sign-off's run and the own checks side by side. A second clone of c19c23d (the old RTL, its build folder copied from the closing layout's up to the tree) ran the route stage and the ECO about 40 minutes ahead, so that the new trim and the touch-up round showed their results there first. It was stopped once sign-off had timed it.

What changed
------------

- RTL of 32bb38e: each state that synthesis merged exists once (runs/16).
- The routed latency trim (c19c23d) delays early core_clk branches and sets the mean with pads and further branch delays, and measures the routed result again.
- The ECO's shift round holds func's critical nets (bb14d36, runs/17), and a touch-up round mends slew and capacitance pins from the extracted layout and repairs func setup without taking out any buffer.
- ECO sessions and the own timing scripts read the flow's standard-cell Liberty, which sign-off reads.

Trim
----

On the old RTL the trim put seven delay cells above early branches and twelve more for the mean. It read 2.408 to 2.867 ns and a mean of 2.676 ns before routing, and 2.493 to 2.955 ns and 2.716 ns once the trim was routed and extracted. On this run's tree it put seven cells above early branches and none for the mean::

    clock_trim: core_clk mean 2.678 ns on the routed layout, target 2.700 ns
    clock_trim: clock_branch_2 above clkbuf_3_2_0_core_gclock (registers 2.136 to 2.748 ns)
    clock_trim: 7 branch delay cells, mean 2.688 ns
    clock_trim: 0 delay cells after the core_clk pin
    clock_trim: routed core_clk 2.435 to 2.983 ns, mean 2.694 ns

The own clock report passed on the final layout: core_clk 2.436 to 2.984 ns, mean 2.695 ns, skew 0.548 ns at the slow corner and 0.196 ns at the fast; afe_clk skew 0.034 and 0.038 ns.

With no pad after the core_clk pin, the pin drove the two clock muxes directly, and sign-off's electrical check failed ``port_buffers`` on core_clk. The trim of 2ac4cf9 always puts a buf_4 on the pin and brings the mean back by taking out the tree builder's delay buffers above late branches. In a trial on this run's routed tree, with this run's branch cells left in, it read 2.494 to 2.936 ns and a 2.681 ns mean before routing. In its own run from this run's tree it did worse (2.361 to 3.041 ns, mean 2.802 ns): with the pad in, no early branch could take a delay under the late limit, and the step that takes delay buffers out stopped at the latest register, which had none to lose. That run was stopped. The trim of 251efa0 takes buffers out before and after the early branches and goes on to the mean when the latest register has none; in a trial on this run's tree with its branch cells taken out it read 2.492 to 3.000 ns and a 2.687 ns mean before routing. Run in the route stage from this run's tree (``make eco`` in a clean clone of 1b0d05c), it read::

    clock_trim: core_clk 2.361 to 3.000 ns, mean 2.689 ns, before routing the trim
    clock_trim: routed core_clk 2.533 to 3.020 ns, mean 2.719 ns

so the latest registers miss the 3.0 ns limit by 0.02 ns with the pad in.

Sign-off
--------

::

    FAIL  electrical   14 of 19 items passed, 247 s
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_update_engine.u_grad_snap.g_512x32.u_macro/A_DOUT[17] 74.73 fF (at most 64), u_synthesizer.u_echo_tap.g_64x64.u_macro/A_DOUT[13] 67.82 fF (at most 64)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_clk
    FAIL  slack        41 of 42 items passed, 252 s
            fail setup/func/slow_1p08V_125C: -0.17946 ns (at least 0), u_update_engine.u_grad_snap.g_512x32.u_macro/A_DOUT[30] to u_update_engine.grad_rdata_q[30]$_DFFE_PP_/D; 2 of 22267 endpoints miss, by 0.2757 ns in all
    PASS  rtl          6 of 6 items passed, 1914 s

=====================================  ==========================  ===========================  ===========================
Figure (slow corner unless named)      Closing layout (runs/15)    Old RTL, trim and touch-up   This run
=====================================  ==========================  ===========================  ===========================
func setup                             -0.528 ns                   +0.035 ns                    -0.179 ns, 2 endpoints
func hold (fast)                       +0.069 ns                   +0.036 ns                    +0.043 ns
shift hold (fast)                      met                         +0.041 ns                    +0.022 ns
slew and capacitance pins              3 and 3                     0 and 0                      0 and 3
port buffers                           passed                      core_clk                     core_clk
RTL comparison                         196 not proved              196 not proved               passed
core_clk sinks                         2.361 to 3.030 ns           2.493 to 2.955 ns (trim)     2.436 to 2.984 ns
core_clk mean, skew                    2.788 ns, 0.669 ns          2.716 ns, 0.462 ns (trim)    2.695 ns, 0.548 ns
own checks                             21 of 22                    not run                      22 of 22
=====================================  ==========================  ===========================  ===========================

The setup miss is the gradient SRAM's read path: the macro's clock arrives at 2.599 ns and its access takes 6.81 ns at the slow corner, and the data then crosses a long wire and two gates to ``grad_rdata_q``, which is clocked at 2.434 ns. The SRAM's clock passes three of the trim's branch delays (``clock_branch_2``, ``_5`` and ``_6``, 0.10 to 0.13 ns each), which the trim put in for the early registers around it, so the trim cost this path about 0.34 ns. On the closing layout the same clock pin arrived at 2.396 ns. The touch-up round could not repair it (``RSZ-0062``, -0.199 ns on its own reading). The capacitance misses are outputs of the same SRAMs, whose capture logic is placed far from their pins. Both point to the same fix, which has not been made: place the registers that take an SRAM's outputs beside the SRAM, and give the capture registers of the gradient read a later clock within the window.

Passed: design, size, placement, structure, antenna, bench, coverage, equiv, grid, parasitics, corners, crossings, constrained, clocks, exceptions, sdc, routing, power (48.4 mW on the workload), macros, rtl, LVS (13 of 13), gatesim (22 of 22), IR (0.08% on VDD, an estimate with every TopMetal1 pin shape as a source) and mutants (27 of 30, 19 of 20 in control). The own checks passed 22 of 22: clock report, gated phase (4.051 ns worst low phase at the slow corner, 4.120 ns at the fast), reset timing (least recovery 2.568 ns, least removal 0.281 ns), scan shift through all 16 chains, four-state and stop-restart on the RTL and the final netlist, outline (51.98% at the floorplan, 60.80% final), TopMetal2, pin orders, broadcast and the hand-off views, each with its fault case.

DRC passed, 3 of 3 (9,749 s; density was not checked). The run ended::

    SIGNOFF FAIL shiso_ec (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

It is FAIL and not OPEN because the pending rows for slack and electrical had been taken out of the checkout ahead of the run, on the expectation that the touch-up round would close them. They are back with this run's figures. Its ``--record`` wrote ``runs/signoff.csv``.

After its ECO rounds that layout read, in sign-off's slack and electrical checks alone and the own clock report: func setup -0.268 ns (3 endpoints on the same SRAM path), shift hold -0.023 ns (``u_busy_sync``), 19 slew pins on ``u_run_control.u_afe_mux`` select (2.715 ns against 2.507), one SRAM output at 68.8 fF, and 28 core_clk sinks after 3.0 ns (2.537 to 3.024 ns, mean 2.723 ns). It is worse than this run's layout in every one of these, and the other checks were not run on it.
