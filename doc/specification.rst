Shiso-EC specification
======================

Shiso-EC removes the echo of the modem's own upstream transmit (tones 6 to 63) from the downstream receive path of a single-line ADSL2+ CPE modem. It is one flat block, ``shiso_ec``, in IHP SG13G2, laid out as a strip between the AFE (north) and the receive DMT datapath (south).

The receive path gets two corrections. The tail FIR subtracts the intersymbol part of the echo from every receive sample before the FFT. The circular synthesizer then subtracts H(k)·X(k) from every echo-band tone that the FFT returns. Once per symbol the update engine adapts both tap sets by LMS from the echo-band errors, the tail taps through a 128-sample time-domain error.

Ports and registers are listed in :doc:`interface`. Numbers in this document are exact unless they are marked as estimates.

Symbols and samples
-------------------

Samples run at 4.416 MS/s in both directions. A DMT symbol is 1088 samples, a 64-sample cyclic prefix followed by a 1024-sample body, so a symbol lasts 246.4 us or 29,565 core cycles at 120 MHz.

The AFE delivers transmit samples x(s) (``afe_tx_*``) and receive samples r(s) (``afe_rx_*``). Receive sample s is paired with transmit sample s, so one index s counts both streams. ``afe_tx_first`` marks transmit position 0, the first sample of a transmit symbol's prefix, and ``afe_tx_symbol`` carries the transmit symbol number (4 bits, counting modulo 16) on every sample of that symbol.

T(n) is the index of the first sample of transmit symbol n and p = s − T(n) for the transmit position (0 to 1087). The receive symbol boundary lies ``OFFSET`` samples after the transmit boundary, R(n) = T(n) + OFFSET. Receive symbol n is the 1088 samples from R(n), and its receive position is q = s − R(n). The FFT window of receive symbol n is q = 64 to 1087.

A receive symbol takes its number at its boundary, from ``afe_tx_symbol`` of the sample at transmit position OFFSET, and every one of its samples carries that number, including those with p < OFFSET that lie in the next transmit symbol. A skipped or repeated number therefore renames only the receive symbols that start after it: numbers n, n + 2 give receive symbols n and n + 2, and n, n give two receive symbols n. Its burst carries the same number, and by the lateness rule (Gap flag on tones) a burst n is adapted only when the receive symbol after it is numbered n + 1, so the receive symbol just before a skipped or repeated number is not adapted. Samples from a resynchronization inside a receive symbol up to the next boundary carry the number of their transmit symbol for p ≥ OFFSET and that number minus one for p < OFFSET. They are flagged and write no d' (Tail gradient and update).

Framing is checked on the core side. A transmit sample with ``afe_tx_first`` set at a position other than 0, or a sample at position 0 without it, is a framing error and starts a gap.

Number formats
--------------

All values are two's complement integers. The formats below give the integer width and the binary point that the rounding uses.

========================  ======  ===========================================
Quantity                  Bits    Meaning
========================  ======  ===========================================
x(s), r(s), y(s)          16      samples, full scale ±1 (Q15)
d(s)                      17      transmit difference, Q15 with one guard bit
d'(s)                     16      sat16((d + 1) >>> 1), stored in grad_snap
t(j)                      32      tail tap, Q31 (value t / 2^31)
c(j)                      16      t(j)[31:16], the coefficient in the lanes
Y(k), Z(k), X(k)          16+16   tones and constellation points, real part in bits 15:0
H(k)                      32+32   circular tap, value H / 2^29 (range ±4)
h(k)                      18+18   H[31:14] of each part, the multiplier operand
e(n)                      16      time-domain error sample
g(j)                      39      tail gradient
========================  ======  ===========================================

Two helper operations are used throughout:

- rshr(v, m) = (v + 2^(m−1)) >>> m for m ≥ 1, and v for m = 0 (round half up, then arithmetic shift).
- satN(v) clamps v to the N-bit two's complement range.

Tail FIR
--------

Transmit difference
~~~~~~~~~~~~~~~~~~~

The synthesizer models receive symbol n as a circular convolution of transmit symbol n. Where the receive window reaches past T(n+1), the transmitted sample differs from the periodic extension of symbol n, which is x(s − 1024). The tail FIR's input is that difference:

- d(s) = x(s) − x(s − 1024) for transmit positions p < OFFSET,
- d(s) = 0 for all other positions.

x(s − 1024) at position p is body sample p of the previous transmit symbol, that is x(T(n−1) + 64 + p). The tx_ring memory captures the first OFFSET body samples of every transmit symbol. At transmit position p the tail FIR

- reads ring entry p when p < OFFSET, to form d(s),
- writes x(s) to ring entry p − 64 when 64 ≤ p < 64 + OFFSET.

A read of entry p and the write that replaces it are 64 samples apart, so one 512-entry ring serves every offset up to 512. Entry i lives in word i >> 1 of tx_ring, in bits 15:0 for even i and bits 31:16 for odd i, and a write uses the bit mask so that the other half is kept.

Correction
~~~~~~~~~~

The FIR has L = LANES × 24 taps. For receive sample s at receive position q

- acc(s) = Σ c(j) · d(s − j) over j = 0 to L − 1, where d(s − j) counts as 0 when j > q,
- y(s) = sat16(r(s) − rshr(acc(s), 15)).

The sum is exact (42 bits), so the order of the terms does not matter. The rule "d(s − j) = 0 for j > q" is the lane shift register being cleared at each receive boundary. The circular model of receive symbol n holds as long as the echo is no longer than the cyclic prefix plus OFFSET, so the smallest offset is L − 65 (31 at LANES = 4). The capture ring of 512 samples sets the largest offset, 512.

Tap banks and swap
~~~~~~~~~~~~~~~~~~

Each lane holds two banks of 24 coefficients. One bank computes while the update engine's broadcast loads the other. The taps adapted from receive symbol n take effect at the first receive boundary, from R(n+2) on, whose symbol number m satisfies (m − n − 2) mod 16 < 8. The swap happens between the last sample of one receive symbol and the first of the next, so one receive symbol always sees one tap set. If the broadcast were still running at that boundary the lane array would wait for it. The adaptation timing rule below makes that impossible, and the testbench asserts it.

A core reset clears both banks. A stop, an AFE gap and an APB reset keep them, and a pending swap stays pending.

Circular synthesizer
--------------------

The FFT returns one burst per receive symbol: tones 0 to 511 in index order, with ``dmt_fft_last`` on tone 511 and the receive symbol number on ``dmt_fft_symbol``. Tones outside the echo band [TONE_LO, TONE_HI] pass unchanged (Z = Y). For an echo-band tone k of symbol n

- Pr = hr·Xr − hi·Xi and Pi = hr·Xi + hi·Xr, with h = H(k) and X = X(k) of transmit symbol n,
- Zr = sat16(Yr − rshr(Pr, 15)) and Zi = sat16(Yi − rshr(Pi, 15)).

Z(k) is the cleaned tone on ``dmt_tone_*`` and also the error E(k) that the update engine uses.

Transmit constellations
~~~~~~~~~~~~~~~~~~~~~~~

The transmitter delivers X(k) of each symbol on ``tx_tone_*`` in increasing index order, up to tone 63 with ``tx_tone_last``, with the symbol number on ``tx_tone_symbol``. It sends X(n) before the samples of symbol n, so X(n) is in place long before burst n. tx_const holds two symbols in two slots, each with a 4-bit tag, and one slot at a time is open for writing.

- A tone at or below TONE_LO whose symbol has no open slot opens one: it takes the open slot of an unfinished constellation, or else a free slot, and tags it. With neither, ``tx_tone_ready`` stays low until a slot is freed. A tone of the open slot's symbol whose index is not above the last one written opens that slot again.
- Every other tone is written into the open slot when its symbol matches, and is otherwise accepted and dropped.
- X(n) is complete when its slot has received one unbroken run of indices, each one above the last, from the opening tone to the tone with ``tx_tone_last``. It therefore holds every echo-band tone.

Burst n takes, at its tone 0, the older slot tagged n that no burst has taken, complete or not. X(n) is present for burst n when that slot is complete. From then on no tone is written to the slot, so an update never reads a constellation of a later symbol.

A slot is freed

- when the circular update of the burst that took it has read it,
- when the burst that took it ends without adaptation, breaks its index sequence, or is cut by the next burst's tone 0 or a restart,
- when a burst starts whose symbol number is 1 to 8 ahead of the slot's tag (a stale constellation), unless a burst has taken it,
- when the sample stream unlocks (a gap starts or a framing error is seen), unless a burst has taken it or it is tagged with the number of the last receive symbol completed without a gap, whose burst may still come,
- when the stream locks again at a resynchronizing sample, unless a burst has taken it or it was opened while the stream was unlocked and is tagged with that sample's transmit symbol number m or with m + 1,
- at each start, unless a burst has taken it.

When the stream unlocks and at each start, the tones already taken but not yet written are dropped, and so is the rest of the constellation being offered on ``tx_tone_*`` at that moment, up to the first tone of another symbol. The symbol numbers may move by any amount during a gap or a stop, so these rules keep a constellation from before one from being used after it, while the constellation of the symbol at which the stream locks again, sent ahead of that symbol, is kept.

A core reset frees both slots.

Gap flag on tones
~~~~~~~~~~~~~~~~~

``dmt_tone_gap`` is set on a tone that the reference model does not check. The tone is still computed by the rules above where X(n) is present, and passed unchanged where it is not. The values of echo-band tones after an index break are free, and so are those of every tone of a burst that does not start at tone 0, because the memories are addressed by a tone's position in the burst, not by its index. For burst n, every tone is flagged when

- receive symbol n was not completed without a gap (see Gaps),
- or X(n) is not present at tone 0,
- or an update holds grad_snap half n mod 2 at tone 0 (Tail gradient and update).

An echo-band tone is flagged when it is late, that is when at its acceptance the tail FIR is no longer in receive symbol n + 1 below receive position 192. Each tone is judged on the edge that accepts it on the port, against the last sample that the tail FIR has started into its lanes, and the verdict travels with the tone, so a tone held behind a stall keeps it. That sample leaves on ``dmt_sample`` some tens of cycles later, so every tone accepted after sample 192 of receive symbol n + 1 has left is late. Once one echo-band tone is late every later one of the burst is flagged too, so an adapted burst always ends its echo band before position 192. Every tone accepted after a stop, a restart or a core reset inside the burst, and every tone of a burst whose tone 0 was not accepted since then, is flagged. So is a tone whose index breaks the sequence 0, 1, 2 and so on.

A burst is used for adaptation only when none of its echo-band tones is flagged.

Update engine
-------------

The update engine runs once per adapted burst, after tone TONE_HI has been accepted. The steps run in this order.

Circular update
~~~~~~~~~~~~~~~

When CONTROL.CIRC_ADAPT is set, for each echo-band tone k

- Gr = Zr·Xr + Zi·Xi and Gi = Zi·Xr − Zr·Xi,
- Hr ← sat32(Hr + rshr(Gr, CIRC_SHIFT)) and Hi ← sat32(Hi + rshr(Gi, CIRC_SHIFT)).

The circular update of burst n ends before the first echo-band tone of burst n+1 is accepted (``dmt_fft_ready`` is held low for that tone until it does), so H adapted from burst n is used from burst n+1 on. The slot of X(n) is then freed.

Time-domain error
~~~~~~~~~~~~~~~~~

When CONTROL.TAIL_ADAPT is set, the engine forms the error at body positions m = 896 + n, n = 0 to 127 (receive positions 960 to 1087):

- a = (k · m) mod 1024, S(a) = sine value at a, C(a) = S((a + 256) mod 1024),
- acc(n) = Σ (Zr(k)·C(a) − Zi(k)·S(a)) over the echo band,
- e(n) = sat16(rshr(acc(n), 15 + ERR_SHIFT)).

S(a) comes from the quarter-wave sine table T[0..255] in sine_tab. With quadrant u = a[9:8] and index i = a[7:0], S(a) is T[i], T[255 − i], −T[i] and −T[255 − i] for u = 0 to 3. Software loads T[i] = round(32767 · sin(2π(i + 0.5)/1024)). The half-step phase makes the four quadrants exact mirrors, and it turns every tone by the same 0.18 degree, which the LMS absorbs.

Tail gradient and update
~~~~~~~~~~~~~~~~~~~~~~~~

The tail FIR stores d' of receive positions w0 to 1087, w0 = 960 − L, in grad_snap. The gradient reads positions from 961 − L on, and the one extra sample keeps the count even. Flagged samples write no d'.

The update of burst n holds grad_snap half n mod 2 from the end of the burst's echo band until the engine has written back its last group of tail taps (with TAIL_ADAPT clear, until its circular update ends). A receive symbol of that parity writes no d' from the first sample of its window (q ≥ w0) that meets the half held, and is then not complete (Gaps). A burst of that parity whose tone 0 meets the half held is flagged as if its receive symbol were incomplete. A burst writes its E words only when its receive symbol is complete and its tone 0 met the half free. So nothing written after the update starts reaches the half that it reads, whatever numbers the AFE gives after a gap. Without a gap, neither case arises: by the timing rule the update ends before receive symbol n + 2 begins. For each tap j = 0 to L − 1

- g(j) = Σ e(n) · d'(q = 960 + n − j) over n = 0 to 127,
- t(j) ← sat32(t(j) + rshr(g(j), TAIL_SHIFT)).

Because d' is d halved, the effective step is 2^(1 − TAIL_SHIFT). The engine works on four taps at a time and writes each group back before the next. It then broadcasts c(j) = t(j)[31:16] for all L taps to the lanes' loading banks and marks the swap for receive symbol n + 2.

Timing rule
~~~~~~~~~~~

An adapted burst ends its echo band while receive symbol n + 1 is below position 192, so at least 896 samples (24,192 cycles at line rate) remain before R(n+2). The engine needs at most about 22,900 cycles at LANES = 8 (estimate, see Budgets), so the broadcast always ends before the swap. The status register UPDATE_CYCLES records the engine time from the start to the end of the broadcast.

After a core reset the engine clears echo_tap (64 words) and the L words of tail_coef before it accepts its first burst. The sine table is never written by the core, so it keeps its contents across every reset, and software loads it once after power-up.

Memories
--------

All memories are single-port IHP macros behind ``sram_1p``. The sizes are fixed, and none is merged, split or replaced by registers. The wrapper drives the macro's read and write enables low on every cycle on which it is not selected, since the macro's Liberty charges a clock edge nothing only with its select and both enables low. With the read enable high it charges an idle macro about 1% of a read on every edge, which is most of the power of a memory selected on 0.3% of the workload's cycles (runs/26_power_attempt_1.rst).

===========  ================================  =============================================  =============================================
Memory       Macro                             Word layout                                    Users, highest priority first
===========  ================================  =============================================  =============================================
tail_coef    RM_IHPSG13_1P_256x32_c2_bm_bist   word j = t(j)                                  APB indirect, update engine
tx_ring      RM_IHPSG13_1P_256x32_c2_bm_bist   ring entries 2w (15:0) and 2w + 1 (31:16)      tail FIR only, one read and one write a sample
grad_snap    RM_IHPSG13_1P_512x32_c2_bm_bist   half h = symbol mod 2 at words 256h to         tail FIR d' writes, synthesizer E writes,
                                               256h + 255. Word k = Z(k) for k < 64, word     update engine reads
                                               64 + (i >> 1) = d' of q = w0 + i
err_win      RM_IHPSG13_1P_256x16_c2_bm_bist   word 128h + n = e(n)                           update engine only
sine_tab     RM_IHPSG13_1P_256x16_c2_bm_bist   word i = T[i]                                  APB indirect, update engine
echo_tap     RM_IHPSG13_1P_64x64_c2_bm_bist    word k = {Hi, Hr}                              synthesizer read, APB indirect, update engine
tx_const     RM_IHPSG13_1P_64x64_c2_bm_bist    word k = {X(k) slot 1, X(k) slot 0}            synthesizer read, tx_tone write, update engine
===========  ================================  =============================================  =============================================

In grad_snap, d' of an even offset i sits in bits 15:0 and of an odd one in bits 31:16. The synthesizer's E writes pass through a two-entry buffer, so the tail FIR's one write every two samples never stalls the tone path.

An APB write to echo_tap or tail_coef between the engine's read and write of the same word is overwritten by the engine. Software writes them only while adaptation is off (CONTROL bits 1 and 2 clear).

Units and pipeline
------------------

==================  ==========================================================================  =======================================
Unit                Job                                                                         Memories
==================  ==========================================================================  =======================================
afe_bridge          captures both AFE streams, two 8-word Gray-pointer FIFOs into core_clk,     none
                    gap detection, flush handshake, pairing
tail_fir            transmit difference, LANES instances of fir_lane, sum chain, correction,    tx_ring
                    ``dmt_sample_*``
synthesizer         tone path, transmit constellations, E writes, tone flags                    echo_tap, tx_const
update_engine       circular update, error IDFT, gradient, tail update, broadcast               grad_snap, err_win, sine_tab, tail_coef
apb_bank            registers, indirect memory access, configuration and status crossing        none
run_control         stop and restart, root gate, configuration shadows, clock muxes, resets     none
gap_cause           GAP_CAUSE register, its decode and response, cause detection and the         none
                    crossings of the causes into apb_clk
==================  ==========================================================================  =======================================

Lanes
~~~~~

Lane l holds taps j = 24l to 24l + 23 and the matching 24 samples of d. The d shift register runs from lane 0 (east, beside the AFE bridge) to lane LANES − 1 (west), one hop a sample between neighbours. A lane does one 17x16 multiply-accumulate a cycle. The pipeline selects the operands by one-hot registers, forms two 17x8 partial products, adds them, and accumulates in a sum that is split at bit 21, the upper half one cycle behind. The 24 products of a sample take 24 cycles, and up to three samples are in flight. One cycle loads the next sample and swaps banks, so the array can take a sample every 25 core cycles, inside the 27 of the line rate. The spare two cycles drain the FIFO after an output stall. The lane sums travel a registered sum chain back toward the synthesizer and the ``dmt_sample`` pins.

Tone path
~~~~~~~~~

The tone path has eight stages, so the latency from an accepted FFT tone to its cleaned tone is 8 cycles with ``dmt_tone_ready`` high:

1. input register beside the pins
2. address register of echo_tap and tx_const, with the arbitration mux ahead of it
3. SRAM read
4. SRAM output register
5. multiply, first stage (18x8 partial products, each constellation part split into bytes)
6. multiply, second stage (sum of the partial products)
7. subtract, round and saturate
8. output register

Every SRAM output goes straight into a register beside the macro, and every SRAM input comes straight from a register, because the SRAM access time at the slow corner (5.0 to 6.45 ns) leaves no room for logic.

Ports toward the neighbours are registered next to the pins. A ready output comes from a register, so it is decided one cycle ahead of the transfer that it allows. The ``tx_tone`` stream has a two-entry skid buffer behind its input register. ``dmt_fft_ready`` is high only while the output queue has room for every FFT tone accepted and not yet taken on ``dmt_tone_*``, and for one more. The queue holds 9 tones behind the output register, and 10 tones at most are between the input register and the output transfer. So every accepted tone enters stage 2 on the next cycle, whatever ``dmt_tone_ready`` does, and the adaptation decision, the hold of grad_snap and the update engine's start follow the acceptance of TONE_HI by a fixed number of cycles. A stall of ``dmt_tone_ready`` holds tones only at the output, and ``dmt_fft_ready`` falls once the queue is full.

Clocks, resets and modes
------------------------

=========  =========  =============  ====================================================================
Clock      Period     Enters         Clocks
=========  =========  =============  ====================================================================
core_clk   8.333 ns   south, middle  everything except the AFE capture side and the APB bank
afe_clk    28.306 ns  north          AFE capture side of the two FIFOs and the clock-presence toggle
apb_clk    20 ns      west           APB bank and the APB side of gap_cause
scan_clk   40 ns      west           every register, in shift mode only
=========  =========  =============  ====================================================================

core_clk passes a scan clock mux and then the root gate, a latch-based clock gate (``sg13g2_slgcp_1``) behind ``clock_gate``. Only run_control is clocked ahead of the root gate. Further gates sit on the lanes' loading banks, the synthesizer pipeline, the update engine datapath and the configuration shadows. afe_clk and apb_clk are asynchronous to core_clk and to each other, and afe_clk stops at AFE power-down.

The root gate is latch based, so the gated core clock never has a high or low phase shorter than 45% of the core_clk period, across any number of stops and restarts. The project's stop-restart bench measures it on the gate's output.

Each domain has an active-low reset port, asserted asynchronously and released through a two-stage ``reset_sync`` in its own domain. The core reset synchronizer sits at the middle of the strip beside the clock root.

============  ==============  ============================================================================
Mode          Settings        Behaviour
============  ==============  ============================================================================
func          test_mode 0,    normal operation
              scan_en 0
shift         test_mode 1,    scan_clk drives all three domains through their clock muxes, every clock gate
              scan_en 1       is open, each reset comes straight from its port, SRAMs are disabled
============  ==============  ============================================================================

Reset lengths
~~~~~~~~~~~~~

Each reset must stay low for at least 120 ns. That is four periods of afe_clk, the slowest clock that must see a core or AFE reset, and six of apb_clk. The reset's release is taken only while its own clock runs. A reset asserted while its clock is stopped takes effect at once and is released after two edges of the clock.

=============  ==============================================================================================
Reset alone    Effect
=============  ==============================================================================================
core_rst_n     the core side of the block restarts: lanes' banks, tap memories (cleared by the engine), tx_const
               slots, pending swap, counters and shadows are cleared. It is a gap cause. When CONTROL.RUN is set
               the core starts again after the reset without software help.
afe_rst_n      the AFE side of both FIFOs stops and its readies fall. It is a gap cause. Taps are kept.
apb_rst_n      the registers return to their reset values. RUN falls, so the core stops (a gap). The core keeps
               its taps and its shadows until the next start copies the new register values. An indirect access
               in flight completes entirely or not at all.
=============  ==============================================================================================

No port accepts a transfer while the logic behind it is in reset: readies and valids of a domain in reset are low, and ``apb_pready`` is low while apb_rst_n is asserted.

FIFO pointers are never reset by one side alone. A reset of one side crosses to the other through ``bit_sync``, the side still running stops reading or writing at once, and both pointers are cleared only by the flush handshake. At power-up the first flush clears them.

Stop and restart
----------------

Software stops the core by clearing CONTROL.RUN and restarts it by setting it. run_control sees RUN through a ``bit_sync``.

Stop:

1. Every core input ready falls (``tx_tone_ready``, ``dmt_fft_ready``) and the core stops reading the AFE FIFOs.
2. The tail FIR, the tone path and any indirect access drain, and every output valid is taken.
3. The update engine finishes the update that it is running, broadcast included.
4. The root gate closes and STATUS.RUNNING falls.

Start:

1. The root gate opens.
2. The configuration shadows copy the APB registers (they are stable, because software can write them only while stopped), and STATUS.RUNNING rises.
3. The AFE bridge runs the flush handshake once both clocks run and both resets have ended, and the sample path resynchronizes at the next ``afe_tx_first``.

RUNNING does not wait for the flush. With afe_clk absent it rises at once, and CLOCK_LOST follows.

A stop is a gap cause. The AFE and APB domains keep running meanwhile. The taps, the sine table and a pending swap survive. The tx_const slots are freed at the start.

Gaps
----

A gap is any event that breaks the sample stream: an afe_clk stop, an AFE overflow, a framing error, a core stop and restart, and a core or AFE reset alone.

- afe_clk presence is watched through a toggle that the AFE side flips every afe_clk cycle. The core declares the clock lost when the synchronized toggle has not changed for 16 core cycles, and present again after it has changed four times.
- An overflow is a cycle in which ``afe_rx_valid`` or ``afe_tx_valid`` is high while that FIFO is full. The AFE side then stops writing both FIFOs until the flush.

Both AFE readies are low from an overflow to the end of the flush, while either the AFE side or the core is in reset, and from power-up to the end of the first flush. At power-up all three resets are asserted together.

A gap ends with a flush of both FIFOs through a four-phase handshake, once both clocks run and both resets have ended. After the flush the AFE side drops transmit samples up to the next one with ``afe_tx_first``, and pairs it with the first receive sample accepted in that cycle or later. The AFE must present receive sample s no earlier than the cycle in which transmit sample s is accepted and before transmit sample s + 1 is (a phase of 0 to 7 afe_clk cycles).

Samples already inside the tail FIR when a gap begins still leave, with their own numbers and flags, ahead of the resynchronized stream. Samples are output again from the resynchronizing sample on. Those from there to the next receive boundary belong to a receive symbol whose start was lost, and carry ``dmt_sample_gap``. From that boundary on the output is exact again, because the ring has captured the needed transmit body by then.

A receive symbol is complete when it was processed from its position 0 to 1087 without a gap and without meeting its grad_snap half held by an update (Tail gradient and update). The block keeps one bit per symbol number. Bursts of incomplete symbols are flagged, as described under the synthesizer, and so adaptation is suspended for every symbol that a gap touches.

Gap causes
~~~~~~~~~~

The block records why a gap happened in GAP_CAUSE, whose behaviour at the register is given in :doc:`interface`. Each cause is taken where it cannot be confused with another, so one cause never sets another's bit:

- OVERFLOW is the bridge's synchronized overflow level while its core side is in CORE_RUN (``gap_active`` low). During a stop or another gap the FIFOs fill by design, and that overflow is not a cause.
- FRAMING is the tail FIR's framing pulse while ``gap_active`` is low.
- CLOCK_LOST is ``afe_clock_present`` falling, masked while the core sees the AFE reset (``afe_alive_seen`` low), because a reset alone also stops the toggle. A core reset clears the flag and its history together, so it is no fall.
- STOPPED is CONTROL.RUN falling in the APB domain. RUN and its history are both cleared by apb_rst_n, so only a software write can make RUN fall.
- CORE_RESET and AFE_RESET come from the reset ports themselves, each through a ``bit_sync`` of its own on apb_clk, and are set when the synchronized level changes to asserted, once for each assertion. A clear while the reset is still asserted stays cleared. STATUS is not used, because a core reset forces its levels and a stop freezes them.

The three core causes are detected on the gated core clock. Each crosses to apb_clk as a four-phase request level of its own, held until the core sees the APB side's acknowledge, and the bit is set on the synchronized request's rising edge. A cause that comes while the request waits for its acknowledge joins it, and one that comes after the acknowledge is held and sent as a new request. A core reset can then only drop a request, and an APB reset only makes the APB side take a request that is still high once more. Toggles are not used, because resetting a toggle looks like an event.

The module ``gap_cause`` holds all of this logic together with the register and the decode of 0x030. The bank itself answers 0x030 as an unmapped address, with PREADY in the access cycle, PSLVERR and data 0. gap_cause takes the same setup cycle and replaces PSLVERR and PRDATA bits 5:0 with its own response, while bits 31:6 stay the bank's. The crossings that it adds are these:

==============================  ============  ========  ============================================
Signal                          From          Into      Scheme
==============================  ============  ========  ============================================
request of each core cause      core_clk      apb_clk   four-phase request level into a ``bit_sync``
its acknowledge                 apb_clk       core_clk  ``bit_sync``
core_rst_n, afe_rst_n           port, async   apb_clk   ``bit_sync`` with reset value 1 on each port
==============================  ============  ========  ============================================

They fall under the existing bounds of the functional constraints (core_clk to apb_clk and back, and the reset ports). The AFE reset reaches the APB domain from its port, so no path from afe_clk to apb_clk is added.

Configuration
-------------

The configuration registers (CONTROL bits 1 and 2, TONE_RANGE, OFFSET, STEP) can be written only while CONTROL.RUN is clear and STATUS.RUNNING is clear. A write at any other time ends with PSLVERR and changes nothing. The core copies them into its shadows at each start, so the crossing is static while the core runs.

Port budgets
------------

The neighbours' clock trees are balanced to the same 2.7 ns insertion delay as this block's, so every budget counts from the mean clock arrival at its registers, except on the AFE ports. The AFE sources afe_clk and launches its data with it, so those budgets count from the afe_clk pin. Inputs are driven by ``sg13g2_buf_4``, outputs see 10 fF, and the minimum delay outside is 0 ns everywhere.

======================================  =========  ===============================
Ports                                   Clock      Delay outside, in and out
======================================  =========  ===============================
``afe_rx_*``, ``afe_tx_*``              afe_clk    11 ns, from the pin
``tx_tone_*``                           core_clk   3.3 ns
``dmt_*``                               core_clk   4.2 ns
``apb_p*``                              apb_clk    9 ns
scan ports, ``test_mode``, ``scan_en``  scan_clk   40% of the period
======================================  =========  ===============================

Setup uncertainty is 3% of each period (250 ps on core_clk) and hold uncertainty 50 ps. Timing is signed off at slow_1p08V_125C and fast_1p32V_m40C with 5% OCV.

Floorplan and clocking
----------------------

The strip runs west to east. The SRAMs lie along the long axis in two rows with their pin edges facing the logic band between them: the north row in orientation R0 and the south row in MX.

::

    north                               AFE pins over afe_bridge
    +------+--------+-----------+      +-----------+---------+----------+
    | sine | errwin | grad_snap |      | tail_coef | tx_ring |          |
    +------+--------+-----------+      +-----------+---------+          |
    | apb  | update_engine | lanes LANES-1 ... 1, 0 (d runs east to west) afe_bridge |
    |      |       +---------------+ synth +---------------+            |
    |      |       |   echo_tap    |       |   tx_const    |            |
    +------+-------+---------------+-------+---------------+------------+
    south        core_clk, core_rst_n and dmt_* pins at the middle

- The APB bank is at the west end under its pins. The update engine sits under its own memories.
- tail_coef lies over the middle of the lane row, so the broadcast reaches both ends in one registered stage each way. tx_ring sits at the east, beside the AFE bridge where d is formed.
- The synthesizer sits between echo_tap and tx_const over the ``dmt_fft`` and ``dmt_tone`` pins.
- Every macro has a 20 um halo. Signals use Metal1 to Metal5, and only Metal5 crosses the SRAMs. Pins are on Metal2 and Metal3.

The core_clk trunk runs along the strip from the middle of the south edge. The mean insertion delay is 2.7 ns at the slow corner, root gate included, with every register and SRAM clock pin within 0.6 ns of skew (2.4 to 3.0 ns). Clock gates sit upstream of that window, and the tree is padded above the gates, not at the leaves. run_control's ungated branch carries its own delay after the split so that its registers land in the same window. afe_clk skew is at most 0.8 ns. In shift mode every register must arrive within 1.2 ns of the scan_clk mean, so the scan_clk legs of the AFE and APB clock muxes carry a delay ahead of the mux, matched to the core branch.

Floorplan as placed
~~~~~~~~~~~~~~~~~~~

The die is 3,837.24 x 786.24 um around the frozen core (Budgets, Area and outline), and every pin stays at the position handed over to the neighbours (``flow/pin_positions.tcl``). The macro script places the north row from the west (sine_tab, err_win, grad_snap), tx_ring against the AFE bridge, and tail_coef at the centre of the lane row. The lane row is taken as wide as the lanes' cells need at a density of 0.6 under the north row, west of the AFE bridge, which puts tail_coef at 2,810 um. The south row sits either side of the core_clk and dmt pins.

- An exclusive fence of 67 x 625 um at the west edge holds the APB bank's own registers and every cell that feeds only them (about 1,300 cells at 58%). The core side of its crossings (``u_core_port``) stays free beside the update engine.
- The core mux, its free-running copy and the root gate stand beside the core_clk pin, and the AFE mux beside the afe_clk pin.
- The lanes are placed by the placer and are not held in the order of the shift register. Fences for them did not legalize (runs/13_fences_and_corners.rst).

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a later fix can be made in the metal layers alone. They come in groups of twelve cells in two abutted rows. Inputs are tied and outputs are left open.

==================  =====  ====================================================================
Cell                Count  Pins
==================  =====  ====================================================================
sg13g2_nand2_1      2      inputs on the group's tielo
sg13g2_nor2_1       2      inputs on the group's tielo
sg13g2_inv_2        2      input on the group's tielo
sg13g2_a21oi_1      1      inputs on the group's tielo
sg13g2_mux2_1       1      inputs on the group's tielo
sg13g2_buf_4        1      input on the group's tielo
sg13g2_sdfrbpq_1    1      CLK on its domain's clock, D, SCD and SCE on tielo, RESET_B on tiehi
sg13g2_tielo        1
sg13g2_tiehi        1
==================  =====  ====================================================================

A fix should find a group within about 100 um of any point of the logic, so that the wire to a spare is no longer than an ordinary local net. The group centres therefore lie on a grid over the band east of the APB fence, with 27 columns at 138.8 um and 5 lines at 152.7 um, so that no point is more than 103 um from a centre. A point inside a macro or its halo is dropped, and the logic along the halo is served by its neighbours. A group near a macro is moved until it lies 30 um clear of the halo, because tail_coef's place follows the lanes' synthesized area, which the SRAM wrapper's enable change moved by 1.44 um (runs/27_release_1_2_reference.rst). The APB fence has a column of its own, four groups at 156 um.

The registers that place the groups are those of release 1.1's layout (runs/24_gap_cause_eco.rst). A point with no register within 100 um is dropped, and each group belongs to the clock domain that has most registers within 100 um of it, so that a spare flip-flop hangs on its own tree near that domain's logic and no tree is stretched along the strip. The AFE groups lie under and east of tx_ring, where the AFE bridge's afe_clk registers are. Core flip-flops hang on the gated core clock below the root gate (``core_gclock``), the AFE ones on ``afe_clock`` and the APB ones on ``apb_clock``, all ahead of the tree. Only APB groups lie in the APB fence.

=======  ======  =====  ===========  =========
Domain   Groups  Gates  Flip-flops   Tie cells
=======  ======  =====  ===========  =========
core     105     945    105          210
afe      5       45     5            10
apb      4       36     4            8
total    114     1026   114          228
=======  ======  =====  ===========  =========

The 1,368 spare cells take about 18,600 um2, 0.6% of the core. The 114 spare flip-flops add 1.1% to the 10,683 scan flip-flops on the clock trees, and their clock power is part of the reference run (runs/27_release_1_2_reference.rst).

The list of spares (``flow/spares.tsv``: name, cell, domain, clock, place, orientation) is written by ``scripts/spare_cells.py`` from the floorplan database and that layout, and a later ECO reads it. The flow creates the listed cells after global placement and scan stitching, FIRM at their listed places, so that legalization and repair work round them (``flow/spares.tcl``). They become dont_touch only on the routed layout, at the end of the ECO's antenna round (``flow/spares_lock.tcl``), because the tree builder stops on a dont_touch flip-flop. The floorplan check leaves the listed spare flip-flops out of the scan chain count and checks each spare's cell, place, halo, fence and clock domain.

Clock tree as built
~~~~~~~~~~~~~~~~~~~

The tree is built in the clock tree stage of the flow as follows.

- Each sub-gate of the lanes, the synthesizer and the update engine is split into copies (``flow/clone_gates.tcl``) that share its clock and enables, one for every compact group of at most 16 of its registers. A single gate with several hundred registers across up to 1.5 mm would need a tree of its own eight levels deep below it, and that branch would set the latency of the whole core. The copies sit upstream of the leaf window, one or two buffer levels above their registers. The root gate and the shadow gate stay whole.
- A copy of the core clock mux (``u_core_mux_free``) clocks the run controller's ungated registers and its shadow gate, so that the mux ahead of the root gate drives the gate alone.
- The tree builder roots the tree and drives each sink cluster with a ``sg13g2_buf_8``, and its buffer list holds ``sg13g2_buf_8`` and ``sg13g2_buf_16``, so the levels between take either. With ``sg13g2_buf_16`` throughout, the tree buffers took 54.5% of the block's power (runs/27_release_1_2_reference.rst). The steps below add further ``sg13g2_buf_16``.
- A tree buffer that the tree builder leaves with more than eight loads, the Liberty's fanout limit, gets a twin on its input net for the half of its loads east of their median (``flow/post_cts.tcl``). On release 1.2's placement the builder left eight buffers of the core register tree with sixteen loads, with either buffer size (runs/26_power_attempt_1.rst).
- The tree builder's buffers on the core_clk pin net are taken out, since both muxes sit beside the pin, and a ``sg13g2_buf_16`` beside the root gate drives the trunk (``flow/post_cts.tcl``).
- The tree builder balances the gated and ungated branches with delay buffers. The run controller's delay sits below its own mux so that it holds in shift as well, and it is trimmed until the branch's mean lies at the mean of the rest of the core tree.
- The AFE and APB scan_clk legs carry ``sg13g2_dlygate4sd3_1`` cells ahead of their muxes until each domain's shift arrival lies within 0.3 ns of the core's.
- Each reset port is followed by two delay cells, so that removal at the synchronizers holds in shift, where the port is timed against the scan_clk mean. The functional paths from the reset ports are bounded to a period and have no hold check.
- After detailed routing the layout is extracted as sign-off extracts it and the core tree is trimmed (``flow/clock_trim_body.tcl``, run by ``flow/clock_trim.tcl``). A ``sg13g2_buf_4`` goes on the core_clk pin, so that the pin drives one cell and the two muxes hang on it. Registers later than 2.95 ns, and then the mean while it is over 2.68 ns, lose one of the tree builder's delay buffers above them; branches earlier than 2.48 ns get a ``sg13g2_buf_16`` above their buffer; further cells between the pad and the muxes, and further branch delays, bring the mean to 2.68 ns. The trim runs twice, each pass in a session of its own with its routing, the second measuring the routed first pass, since unrouted changes read early. The pad is above every gate and shared by the gated and free-running branches, and scan_clk does not pass it.

Every repair step of the flow sees both corners with sign-off's parasitics (``flow/set_rc.tcl``): capacitance 1.12 times at the slow corner and 0.88 times at the fast, and 20 ohm for each cut of Via1 to Via4.

Power
-----

Static IR drop is at most 3% on each rail (VDD and VSS), from the chip's supply to the cells. The grid has Metal1 rails, Metal5 straps along the strip and across the SRAMs' Metal4 supply pins, and TopMetal1 straps across the strip as the block's supply pins. TopMetal2 is the chip's, and the block draws none.

Supply feed
~~~~~~~~~~~

The TopMetal1 straps are 2.2 um wide and cross the strip at 37.8 um steps, VSS and VDD in turn. VSS straps are centred at x = 25.12 + 75.6k um and VDD straps at x = 62.92 + 75.6k um (51 VSS and 50 VDD over the full height). One further pair, near x = 3,255 um, covers only the top 144 um. Current enters the block where the chip's TopMetal2 straps cross them, through the chip's TopVia2.

The block assumes TopMetal2 straps along the strip, at least 10 um wide, with a pitch of at most 100 um for each net, VDD and VSS alternating half a pitch apart. We chose them as follows:

- At the typical corner the workload draws 48.76 mW on release 1.1's layout (runs/24_gap_cause_eco.rst), that is 40.6 mA on each rail. Over the 786.24 um height, 7 or 8 straps of each net cross the block, so one strap carries at most 5.8 mA of the block's current.
- A 10 um strap has 1.45 mohm/um (0.0145 ohm/sq, the kit's value that sign-off uses). Along the 3,837 um strip the block's own current drops 4.0 mV (0.34%) on a strap fed from both ends, and 16.1 mV (1.35%) on one fed from a single end. Both are estimates and lie well inside the chip's share below.
- The current density is 0.58 mA/um against TopMetal2's DC limit of 16 mA/um.
- Since the straps are wider than 5 um and VDD and VSS run side by side over the whole strip, TM2.bR asks for 5 um between them. At 100 um pitch they are 40 um apart.
- Every full TopMetal1 strap meets 7 or 8 straps of its own net, and the short pair meets at least one at any offset, since it is longer than the pitch. A TopMetal1 strap collects at most 1.24 mA on release 1.1's layout (runs/25_power_breakdown.rst, Supply feed trial), so a crossing carries well under 1 mA, which one TopVia2 cut (10 mA) could carry.

Where the straps fall along y depends on where the chip places the block. ``scripts/supply_feed.py`` reads the TopMetal1 straps from the database and writes sign-off's feed points (``[power]`` sources, at the centre of each crossing) for a given offset of the VDD pattern from the die's lower edge. ``make supply-feed`` runs sign-off's power and ir at offsets 0, 25, 50 and 75 um and writes the offset with the largest drop to ``signoff/supply_feed.toml``, which the sign-off configuration includes. The committed feed is at offset 50, the worst of the four on release 1.2's layout (runs/28_release_1_2_closing.rst).

IR drop budget
~~~~~~~~~~~~~~

The 3% is shared between the chip's grid, from the pads to the TopMetal2 crossings, and the block, from the crossings to the cells, since the two drops add. We fixed the block's share on release 1.1's routed layout (3fe6421) with sign-off's power and ir fed at the crossings at each of the four offsets (runs/25_power_breakdown.rst, Supply feed trial). The worst was 0.0919% (1.10 mV on VDD, at offset 0). Fed at every TopMetal1 shape the same layout gives 0.084% (runs/24_gap_cause_eco.rst), so almost all of the drop lies in the Metal1 rails and via stacks between two TopMetal1 straps, and the feed adds less than 0.01%. The worst point is on a rail, so it moves with the placement of the busiest cells, and the share had to hold for a new placement with the spare cells. We therefore allow twice the worst trial, rounded up:

- block share, crossings to cells: 0.2% (2.4 mV) on each rail
- chip share, pads to the TopMetal2 crossings: 2.8% (33.6 mV) on each rail

Sign-off holds the block's share as a goal on ``ir_drop_pct`` in ``signoff/shiso_ec.toml``. The locked 3% stays as the limit.

The grid's current density is held to the technology LEF's DC limits (``DCCURRENTDENSITY AVERAGE``, in mA per um of width for wires and mA per cut for vias) by ``make current-density``. It reads sign-off's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` and the shapes and via cut counts of the run's layout. Inside a cell's supply pin the check takes the narrower of the pin's two shapes.

Scan
----

Full scan with sixteen chains, each inside one clock domain: 14 in core_clk, one in afe_clk and one in apb_clk. No chain is over 1,000 flip-flops at any LANES, and none ends on a synchronizer's first stage. Chains are stitched by placement. No lockup latch is needed since no chain crosses a domain.

Budgets
-------

Throughput and latency, in core cycles:

==============================  ========  ======================================================================
Figure                          Target    Plan
==============================  ========  ======================================================================
Receive sample                  27        24 lane cycles, 2 to load and swap, 1 spare
LMS update                      29,565    circular 2 per tone (116), IDFT 58 × 128 × 2 = 14,848, gradient
                                          L / 4 × 136 (4,896 at LANES = 6), tail write-back 2L, broadcast L,
                                          port stalls up to 800. About 21,000 at 6 lanes and 22,900 at 8 (estimate)
Tone in to cleaned tone out     8         8
Sample in to corrected out      400       with the array idle when the sample arrives: FIFO and synchronizer,
                                          lanes, a sum chain of two cycles a lane (the start goes out and the
                                          sum comes back one lane a cycle), rounding and output, 49 at
                                          LANES = 4 (FIGURE sample_latency, constant phase). The receive phase
                                          may step from 7 to 0 afe_clk cycles between two samples, so a sample
                                          can follow the one before by 3.4 cycles and then waits up to 22 for
                                          the array (one sample in 25). At line rate with ``dmt_sample_ready``
                                          high the bound is 49 + 22 = 71 at LANES = 4 and 79 at LANES = 8. A
                                          backlog in the 8-word FIFO adds up to 7 × 25, so the worst case is
                                          about 250
==============================  ========  ======================================================================

Timing at the slow corner leaves the south ports 3.9 ns inside the block after their 4.2 ns budget and the 0.25 ns uncertainty, so each is registered next to its pin. SRAM input hold reaches 1.06 ns at the slow corner and needs padding.

Area and outline. Utilization is the standard-cell area after scan replacement plus the macro area, over the core area.

====================  ===================================================================
Item                  As built
====================  ===================================================================
Standard cells        1.18 mm² at the floorplan after scan replacement (about 60,000 logic cells and 10,600 flip-flops after synthesis at LANES = 4), against a plan of 0.79 mm² at LANES = 6
SRAMs                 0.336 mm² (2 × 49,489 + 79,720 + 2 × 28,127 + 2 × 50,489 µm²)
Core                  2.91 mm², 3,814.1 × 763.6 µm at 5.00:1, 52.1% at the floorplan, frozen
====================  ===================================================================

The outline was derived from the first synthesis and frozen at RTL freeze. LANES (4 to 8) was set once, at the first synthesis, to the value whose measured cell count comes nearest 32,000. Every LANES gave about twice the estimate (runs/lanes.rst), because the kit has no full-adder cell, so each 17x16 or 18x16 product costs 1,100 to 1,200 cells, and the tone path's products, the engine's shared multipliers and the output queues cannot be shared or cut without losing function. LANES is therefore 4 (L = 96 taps), the nearest. The locked limits plan 64,000 cells.
