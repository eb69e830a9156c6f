SRAM capture registers beside their pins, and the port pad trim again
=====================================================================

Three flows ran from the same synthesis, floorplan and placement: the placement of 616cd75, in which the registers that capture an SRAM's outputs go beside its pins (``flow/sram_capture.tcl``, sourced by ``flow/post_place.tcl``). They differ only in the clock trim of the route stage and in the ECO.

What the closing run of runs/18 left
------------------------------------

Its two misses had one cause each, read from its layout (``probe`` sessions on its ``6_final.odb`` with its extracted slow SPEF):

- Setup on the gradient read path (−0.179 ns): ``grad_rdata_q`` sat at x 175 to 600 um, left of the gradient SRAM (x 565 to 982 um, pins on its lower edge), up to 500 um from the output pins. After the 6.81 ns access, the wire, a buffer and the D-input mux took 0.99 ns. The same registers' outputs had 5.1 to 5.9 ns of setup slack, so nothing pulled them west but the placer's wirelength.
- The three SRAM output pins over 64 fF (grad_snap A_DOUT[17], echo_tap A_DOUT[13], tx_const A_DOUT[63]) drove wires of 250 um or more to their first load. The touch-up round had mended twelve other misses; these three came after its own repair and routing.

Placement
---------

``flow/sram_capture.tcl`` follows each SRAM output through at most six gates to the first registers. A register whose reset is tied off, whose outputs have more than ``SRAM_CAPTURE_SLACK`` (4.0 ns) of setup slack at the placement estimate, and that stands more than 60 um from the spot goes just outside the SRAM's halo below (or above) the pin, with each gate on the way whose output has no other load. Registers with a live reset stay: on a first trial that moved them too (93 registers, threshold 2.0 ns), the reset buffers that placement had set for them gave recovery −1.74 ns at the placement estimate (a trial session, not a flow run). As committed it moves 43 registers and 101 gates (30 of ``grad_rdata_q``, 12 of ``error_value``, one of ``ring_captured``). At the placement estimate the gradient read path went from −0.33 to +0.45 ns and the design's TNS from −0.62 to −0.08 ns.

Variant N: the closing run's trim (3e63cae, branch varN)
--------------------------------------------------------

The clock trim of b7c697a (no port pad), ``make eco`` in a worktree, then ``make signoff`` in a clean clone of 3e63cae whose build folder was that worktree's, so the flow and ECO stages were found up to date by their content stamps. The trim read::

    clock_trim: core_clk 2.437 to 2.995 ns, mean 2.699 ns, before routing the trim
    clock_trim: routed core_clk 2.484 to 3.001 ns, mean 2.704 ns

and the own clock report on the ECO's final layout, extracted as sign-off extracts it, read 2.486 to 2.999 ns, mean 2.706 ns, skew 0.513 ns slow and 0.200 ns fast. Sign-off's run ended::

    SIGNOFF OPEN shiso_ec (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

with DRC clean (3 of 3, 11,200 s), setup +0.111 ns (func, slow; the gradient read path no longer the worst), hold +0.034 ns (func, fast), and electrical open on three capacitance pins (tail_coef A_DOUT[25] 75.37 fF, APB bank answer[61] 310.5 fF and one more APB output) and port_buffers. The own checks passed, 22 of 22. Its figures are in the README's table and ``runs/signoff.csv``.

Variant P: the port pad trim with freer delay buffers (ead2d0d, d369d1e)
------------------------------------------------------------------------

The trim of 251efa0 puts a buf_4 on the core_clk pin, which sign-off's ``port_buffers`` wants, and takes tree delay buffers out to bring the registers back. On the new placement, run in the route stage of 616cd75, it read 2.490 to 3.017 ns before routing and 2.516 to 3.032 ns, mean 2.727 ns routed. The latest registers (lane 2 and 3 ``active`` bits behind their swap gates) had six delay buffers above them, and none could go: the trim took only a buffer that was the sole load of its input net, and the tree builder had hung each of them beside leaf buffers on a shared net (a trial session). That run's ECO was stopped.

ead2d0d lets a delay buffer go whose input net has up to four loads, and splits off early registers that a removal would take under the early limit. A trial of it on variant N's routed tree (its pad and removals on top, its routing left out) read 2.477 to 2.907 ns, mean 2.659 ns. Run in the route stage, the trim read 2.362 to 2.901 ns, mean 2.664 ns before routing, and then the router crashed in pin access (signal 11 in ``FlexGCWorker::initDesign``). The likely cause, found by reading the script and not reproduced: the trim had taken out delay buffers in series (delaybuf_47 and delaybuf_48, both above the same 1,736 registers), and the net that it records for one removal can be the output net that a later removal destroys, which the loop that takes wires off then touches through a stale handle. d369d1e skips destroyed nets there; the same trial as above, now with its routing, finished with 0 violations and no crash. d369d1e also aims the trim 0.02 ns under the target in place of 0.04, since the late limit no longer bound first in either trial.

The route stage of d369d1e crashed the same way, at the same place, after its trim read 2.362 to 2.906 ns, mean 2.677 ns before routing. So the stale handle was not the cause, or not the only one. What the two crashes share, and the successful trial lacks, is a detailed route earlier in the same session: the trial started from a database read fresh, while the hook runs inside the route stage's session right after its detailed route. The trim of 251efa0, which took out only sole-load buffers, had routed in that session without a crash (runs/19). 07d4e52 therefore runs the trim in a session of its own: the hook writes the routed layout, ``flow/clock_trim_run.tcl`` reads it with the flow's Liberty and routing settings, runs the trim (now ``flow/clock_trim_body.tcl``) and its routing, checks antennas and that every net is routed, and writes the stage's database. That version was started in the main build folder (route stage onward, at a lower priority than the closing run). Its route stage ran to its end without a crash, and the trim read::

    clock_trim: core_clk 2.362 to 2.906 ns, mean 2.677 ns, before routing the trim
    clock_trim: routed core_clk 2.523 to 3.012 ns, mean 2.744 ns

Routing the trim moved the mean up by 0.067 ns and the latest register by 0.106 ns, against 0.005 to 0.04 ns before. The loads of each removed buffer hang on the net above it, and those wires have no parasitics until they are routed, so before routing each removal reads as taking off more delay than it does once routed. The latest registers miss the 3.0 ns limit by 0.012 ns, and the mean is 0.006 ns inside its upper bound. A trim that measures again after its routing and corrects once more is the next try; it was not run in this session.

That layout went on into the ECO (with the last electrical round of d369d1e). Its touch-up round saw 30 slew and capacitance misses and mended 12; the other 18 were slew misses on nets driven straight from a port, among them the afe_clk mux's select pin and antenna diodes, which the round leaves alone (that select net failed slew in runs/19 too). The ECO was stopped during its antenna round, so that the landing checks could run on an idle machine at the session's end; that layout was not judged by sign-off. A buffer after that port is the fix that it points to.

ECO: a last electrical round
----------------------------

On variant N the touch-up round mended 15 slew and capacitance misses, and three new ones stood on the final layout (tail_coef A_DOUT[25] 75.37 fF, two APB bank register outputs at 310.5 fF and over). d369d1e adds an ``electrical`` round after the antenna round: the layout is extracted again, the misses are mended as in the touch-up (a stronger driver, or a buf_4 after an SRAM output) with no timing repair, the changed nets are routed, and the antenna round runs again. A trial of that round on variant N's final layout mended all three and routed with worst setup +0.11 ns and hold +0.01 ns at its own reading; its result was not extracted and judged by sign-off.
