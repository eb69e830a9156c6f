Closing run with the functional guard
=====================================

``make signoff`` ran in a clean clone of bb14d36. Its build folder was the one of the closing layout (runs/15), so the flow's stages were found up to date by their content stamps and the run began at the ECO. The ECO took 45 minutes on fourteen threads, and sign-off's run and the own checks went side by side after it.

Cause and fix
-------------

On the closing layout, func setup missed by 0.528 ns on the paths from ``dmt_tone_ready`` into the synthesizer's output queue. The shift round's hold repair sees only the shift constraints, and it had put a ``sg13g2_dlygate4sd3_1`` (``hold34874``, 1.03 ns at the slow corner) right after the port. The endpoints behind that port met shift hold by 0.09 ns on the functional round's layout, so the cell was not needed there at all.

The first try gave the shift round both modes in one session. OpenROAD's scene commands read both SDCs, but a reference pin in an input delay of a second mode crashed the timer (``sta::ArrivalVisitor::enqueueRefPinInputDelays``), and with the arrivals written as numbers only one mode's paths were reported. That was dropped. Instead, ``flow/func_guard.tcl`` times the functional round's layout in func, as sign-off extracts it, and lists every pin on the worst path to each endpoint with less than 1.0 ns of setup slack. The shift round holds those pins' nets (2,030 nets here), so its hold repair puts its cells elsewhere. It inserted 53 hold buffers and met shift hold with its 0.05 ns margin.

The same commit made the ECO read the flow's copy of the standard-cell Liberty, which sign-off reads. The kit's later revision (0.1.4) differs in pin capacitance ranges and footprints, and it had read shift hold 0.06 ns worse and the core_clk arrivals 0.036 ns later.

Result
------

::

    OPEN  slack        41 of 42 items passed, 306 s
            fail setup/func/slow_1p08V_125C: -0.10621 ns (at least 0), u_update_engine.u_grad_snap.g_512x32.u_macro/A_DOUT[19] to u_update_engine.grad_rdata_q[19]$_DFFE_PP_/D; 1 of 22270 endpoints miss
    OPEN  electrical   13 of 19 items passed, 301 s
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_update_engine.u_grad_snap.g_512x32.u_macro/A_DOUT[21] 76.87 fF (at most 64), _183828_/Y 311.2 fF (at most 300)
    OPEN  rtl          5 of 6 items passed, 2336 s
            fail registers: 196 of 10622 registers' next states differ from the RTL

=====================================  =============================  ==============================
Figure (slow corner unless named)      Closing layout (runs/15)       This run
=====================================  =============================  ==============================
func setup                             -0.528 ns, 50 endpoints        -0.106 ns, 1 endpoint
worst path                             ``dmt_tone_ready`` to out_q    grad_snap A_DOUT[19] to grad_rdata_q[19]
func hold (fast)                       +0.069 ns                      +0.038 ns
slew and capacitance pins              3 and 3                        1 and 3
antenna                                21 nets before its round       passed
own checks                             21 of 22                       21 of 22 (clock report)
=====================================  =============================  ==============================

The dmt_tone_ready paths now meet. The one setup miss left is the gradient SRAM's read path. It was there before the shift round: the functional round's repair had read +0.15 ns on its own estimates, while its layout, extracted and timed as sign-off does, gave -0.105 ns. Repair_design had likewise left four slew and capacitance pins, because it reads its own estimates for the nets it works on (EST-0027) and not the extracted wires. Both are the reason for the ECO's touch-up round (c19c23d), which mends those pins from the extracted layout and repairs func setup without taking any buffer out. In a trial on this run's functional layout the touch-up took func setup from -0.105 to +0.099 ns.

Passed: design, size, structure, placement, crossings, bench, equiv, coverage, antenna, grid, parasitics, corners, constrained, clocks, exceptions, sdc, routing, macros, power, LVS (13 of 13), gatesim (22 of 22), IR, mutants, DRC and goals (8 of 8). The RTL comparison failed as on the closing layout, since the RTL is that of ece66bb. The own clock report missed as before (core_clk 2.360 to 3.036 ns, mean 2.787 ns, skew 0.676 ns, read with the kit's Liberty). Gated phase held at 4.050 ns (slow), scan shift passed through all 16 chains.

DRC passed, 3 of 3 (10,186 s; density was not checked, and the SRAMs are black boxes). The verdict::

    SIGNOFF OPEN shiso_ec (not signed off): 25 passed; open: rtl, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

This is the first ``make signoff`` from a clean checkout that ran to its end with DRC. Its ``--record`` wrote ``runs/signoff.csv`` (power 47.6 mW, setup -0.106 ns, hold +0.038 ns, 118,261 cells after synthesis).
