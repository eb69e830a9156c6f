Shiso-EC interface
==================

Every stream is valid/ready: a transfer happens on a rising clock edge where both are high, and a source holds its data and valid until the transfer. Port budgets and edges are those of the specification's constraints (``constraints/``).

Ports
-----

North edge
~~~~~~~~~~

=====================  ===  =====  =========  ==============================================================
Port                   Dir  Bits   Clock      Meaning
=====================  ===  =====  =========  ==============================================================
afe_clk                in   1                 AFE sample clock, 35.328 MHz, stops at AFE power-down
afe_rst_n              in   1      async      AFE-side reset, active low
afe_rx_data            in   16     afe_clk    received sample r(s)
afe_rx_valid           in   1      afe_clk
afe_rx_ready           out  1      afe_clk    low while the receive FIFO is full, flushing or in reset
afe_tx_data            in   16     afe_clk    transmitted sample x(s) as sent to the DAC
afe_tx_first           in   1      afe_clk    transmit position 0
afe_tx_symbol          in   4      afe_clk    transmit symbol number, modulo 16
afe_tx_valid           in   1      afe_clk
afe_tx_ready           out  1      afe_clk    low while the transmit FIFO is full, flushing or in reset
tx_tone_data           in   32     core_clk   X(k): real part in 15:0, imaginary in 31:16
tx_tone_index          in   6      core_clk   k, increasing within a symbol
tx_tone_symbol         in   4      core_clk   transmit symbol number of X
tx_tone_last           in   1      core_clk   last tone of the symbol
tx_tone_valid          in   1      core_clk
tx_tone_ready          out  1      core_clk   low while no tx_const slot can take the tone
=====================  ===  =====  =========  ==============================================================

South edge
~~~~~~~~~~

=====================  ===  =====  =========  ==============================================================
Port                   Dir  Bits   Clock      Meaning
=====================  ===  =====  =========  ==============================================================
core_clk               in   1                 core clock, 120 MHz
core_rst_n             in   1      async      core reset, active low
dmt_sample_data        out  16     core_clk   corrected sample y(s)
dmt_sample_first       out  1      core_clk   receive position 0
dmt_sample_symbol      out  4      core_clk   receive symbol number
dmt_sample_gap         out  1      core_clk   sample of a receive symbol whose start was lost in a gap
dmt_sample_valid       out  1      core_clk
dmt_sample_ready       in   1      core_clk
dmt_fft_data           in   32     core_clk   Y(k): real part in 15:0, imaginary in 31:16
dmt_fft_index          in   9      core_clk   k, 0 to 511 in order
dmt_fft_symbol         in   4      core_clk   receive symbol number of the burst
dmt_fft_last           in   1      core_clk   tone 511
dmt_fft_valid          in   1      core_clk
dmt_fft_ready          out  1      core_clk
dmt_tone_data          out  32     core_clk   Z(k)
dmt_tone_index         out  9      core_clk   k
dmt_tone_symbol        out  4      core_clk   receive symbol number
dmt_tone_last          out  1      core_clk   tone 511
dmt_tone_gap           out  1      core_clk   tone not to be trusted, and its burst is not adapted
dmt_tone_valid         out  1      core_clk
dmt_tone_ready         in   1      core_clk
=====================  ===  =====  =========  ==============================================================

West edge
~~~~~~~~~

=====================  ===  =====  =========  ==============================================================
Port                   Dir  Bits   Clock      Meaning
=====================  ===  =====  =========  ==============================================================
apb_clk                in   1                 APB clock, 50 MHz
apb_rst_n              in   1      async      APB reset, active low
apb_paddr              in   12     apb_clk    byte address, bits 1:0 ignored
apb_psel               in   1      apb_clk
apb_penable            in   1      apb_clk
apb_pwrite             in   1      apb_clk
apb_pwdata             in   32     apb_clk
apb_pstrb              in   4      apb_clk    must be 1111 on a write
apb_prdata             out  32     apb_clk
apb_pready             out  1      apb_clk
apb_pslverr            out  1      apb_clk
scan_clk               in   1                 scan shift clock, 25 MHz
test_mode              in   1      static     1 selects scan_clk and the reset bypass
scan_en                in   1      scan_clk   shift enable, also opens every clock gate
scan_in                in   16     scan_clk   chain inputs: 0 to 13 core, 14 AFE, 15 APB
scan_out               out  16     scan_clk   chain outputs, in the same order
=====================  ===  =====  =========  ==============================================================

In functional mode test_mode and scan_en are 0 and scan_out is not defined.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read 0 and ignore writes. Every access takes at least two cycles (setup and access). An access to an unmapped address, or a write whose PSTRB is not 1111, ends with PSLVERR, changes nothing and reads 0. A write to a read-only register (ID, STATUS, UPDATE_CYCLES, COUNTS, MEM_RDATA_HIGH) also ends with PSLVERR and changes nothing.

============  ================  ======  ========================================================================
Address       Name              Access  Fields
============  ================  ======  ========================================================================
0x000         ID                RO      31:8 0x5EC000, 7:0 LANES
0x004         CONTROL           RW      0 RUN, 1 CIRC_ADAPT, 2 TAIL_ADAPT
0x008         STATUS            RO      0 RUNNING, 1 CORE_RESET, 2 AFE_RESET, 3 GAP, 4 AFE_CLOCK
0x00C         TONE_RANGE        RW      5:0 TONE_LO, 13:8 TONE_HI
0x010         OFFSET            RW      9:0 OFFSET
0x014         STEP              RW      4:0 CIRC_SHIFT, 12:8 TAIL_SHIFT, 19:16 ERR_SHIFT
0x018         UPDATE_CYCLES     RO*     15:0 largest update time since the core reset, 31:16 the last one
0x01C         COUNTS            RO*     15:0 gaps since the core reset, 31:16 adapted bursts since the core reset
0x020         MEM_ADDR          RW      9:0 WORD, 13:12 SELECT (0 sine_tab, 1 echo_tap, 2 tail_coef)
0x024         MEM_WDATA_HIGH    RW      31:0 bits 63:32 of the next echo_tap write
0x028         MEM_DATA          RW*     memory word at MEM_ADDR, bits 31:0
0x02C         MEM_RDATA_HIGH    RO      31:0 bits 63:32 of the last echo_tap read
0x030         GAP_CAUSE         RW1C    0 CLOCK_LOST, 1 OVERFLOW, 2 FRAMING, 3 STOPPED, 4 CORE_RESET, 5 AFE_RESET
============  ================  ======  ========================================================================

In an RW1C register a write of 1 clears a bit and a write of 0 leaves it.

RO* and RW* registers need the core. An access to them waits (PREADY low) until the core has served it, and ends with PSLVERR when the core is stopped (STATUS.RUNNING clear) or in reset when the access starts, or enters reset before serving it.

COUNTS bits 15:0 count gaps from the first start after a core reset. The stopped time before that start is not counted as a gap, so the count is 0 until then. A burst counts as adapted in bits 31:16 only when an update runs on it, so none counts while CIRC_ADAPT and TAIL_ADAPT are both clear, and UPDATE_CYCLES then keeps its value.

========================  ============  =====================================================================
Field                     Reset         Rule
========================  ============  =====================================================================
RUN                       0             always writable
CIRC_ADAPT, TAIL_ADAPT    0             writable only while RUN and RUNNING are clear
TONE_LO, TONE_HI          6, 63         6 ≤ TONE_LO ≤ TONE_HI ≤ 63
OFFSET                    256           LANES × 24 − 65 ≤ OFFSET ≤ 512 (31 to 512 at LANES = 4)
CIRC_SHIFT                12            0 to 31
TAIL_SHIFT                16            0 to 31
ERR_SHIFT                 4             0 to 15
MEM_ADDR                  0             WORD below the memory's size, SELECT 0 to 2
GAP_CAUSE                 0             bits 5:0 written with 1 are cleared
========================  ============  =====================================================================

A write to TONE_RANGE, OFFSET, STEP or CONTROL bits 2:1 while RUN or RUNNING is set ends with PSLVERR and changes nothing. A CONTROL write at that time that leaves bits 2:1 unchanged is accepted and writes RUN. A write whose value breaks a rule in the table ends with PSLVERR and changes nothing.

STATUS bits come from the core and AFE domains through synchronizers, so while the core runs they lag by up to three apb_clk cycles. AFE_RESET, GAP and AFE_CLOCK are taken on the gated core clock, so they hold their values while the core is stopped, and from a core reset to the first start they read 1, 1 and 0. GAP is set from the start of a gap to the end of the flush that ends it.

Indirect memory access
~~~~~~~~~~~~~~~~~~~~~~

MEM_DATA reaches the word at MEM_ADDR. A write stores pwdata (sine_tab takes bits 15:0, tail_coef all 32) or, for echo_tap, {MEM_WDATA_HIGH, pwdata}. A read returns bits 31:0 of the word, or bits 15:0 with 31:16 zero for sine_tab, and latches bits 63:32 of an echo_tap word in MEM_RDATA_HIGH. WORD then advances by one, wrapping at the memory's size, so a table is loaded by one MEM_ADDR write and a run of MEM_DATA writes.

Gap cause register
~~~~~~~~~~~~~~~~~~

GAP_CAUSE tells software why the sample stream broke, so that bring-up firmware can decide whether to retrain. A bit is set by its cause and stays set until software writes 1 to it or apb_rst_n is asserted. One gap can set several bits, and no cause sets another cause's bit. The register sits in the APB domain, so a read or a clear needs no core. It works with the core stopped, in reset or without afe_clk, and takes two cycles (setup and access) like the other local registers.

===  ==========  ==================================================================  ===============================
Bit  Name        Set by                                                              Set at
===  ==========  ==================================================================  ===============================
0    CLOCK_LOST  the core declaring afe_clk lost (16 core cycles without a toggle),  third apb_clk edge after the
                 except while the core sees the AFE reset                            core's request
1    OVERFLOW    an AFE overflow seen while the bridge's core side runs. An          third apb_clk edge after the
                 overflow during a stop or another gap is no cause                   core's request
2    FRAMING     a framing error while the sample stream runs                        third apb_clk edge after the
                                                                                     core's request
3    STOPPED     a write that clears CONTROL.RUN                                     apb_clk edge that ends the
                                                                                     write's access cycle
4    CORE_RESET  each assertion of core_rst_n                                        third apb_clk edge after the
                                                                                     port falls
5    AFE_RESET   each assertion of afe_rst_n                                         third apb_clk edge after the
                                                                                     port falls
===  ==========  ==================================================================  ===============================

The core registers a request one core_clk cycle after its cause. A bit set at the third apb_clk edge follows the request or the port by two to three apb_clk cycles (40 to 60 ns). The three core causes are detected on the gated core clock, so they are seen only while the core clock runs. A second cause of the same kind that comes before the core has seen the first one acknowledged is merged with it. One that comes later is sent once the first handshake has returned to idle, and reaches the bit within about 170 ns, or after the restart if the core clock stops first.

- A cause that sets a bit at the same apb_clk edge as a write of 1 to that bit leaves it set, so no cause is lost.
- CORE_RESET and AFE_RESET are set once for each assertion of the port. A clear while the reset is still asserted leaves the bit clear, and only the next assertion sets it again.
- A read returns the register as it was before the edge that ends the setup cycle. A bit set at that edge shows in the next read.
- A write whose PSTRB is not 1111 ends with PSLVERR, reads 0 and clears nothing. A read ignores PSTRB. Bits 31:6 read 0 and ignore writes.
- PRDATA and PSLVERR are 0 in every apb_clk cycle in which PREADY is low, as for every register of the bank. An access cycle that apb_rst_n cuts short is such a cycle, because the response registers are cleared as soon as the reset is asserted.
- An ordinary stop reads STOPPED alone, since the overflow of the AFE FIFOs during the stop is not a cause. A core reset alone reads CORE_RESET alone and an AFE reset alone AFE_RESET alone.
- A core reset drops a core request that the APB side has not yet taken, so a core cause less than about 60 ns before a core reset can be lost. The core reset itself is recorded.

While the core is stopped its clock is off, so the core causes are not detected. An afe_clk loss during a stop is recorded after the restart if afe_clk is still absent and the AFE is not in reset. CLOCK_LOST is then set about 20 core_clk cycles and three apb_clk edges after the root gate opens (170 to 220 ns at 120 and 50 MHz). A clock that returns before the restart is not recorded. An AFE reset during a stop sets AFE_RESET from the port as in operation, and CLOCK_LOST is not set, whether the reset ends before the restart or not.

An APB reset alone clears every bit, so the causes recorded before it are lost. It records no STOPPED, although it clears RUN and stops the core, whatever the core was doing (idle or in mid-update). A core request that is still high when apb_rst_n is released is taken again and sets its bit at the fifth apb_clk edge after apb_rst_n is released, and a core or AFE reset still asserted then is recorded again at the same edge. A request that the APB side had already taken and the core had already dropped is not repeated. A core or AFE reset that starts and ends while apb_rst_n is asserted is not recorded.

At power-up all three resets are asserted together. GAP_CAUSE reads 0 if core_rst_n and afe_rst_n are released no later than apb_rst_n. A core or AFE reset that is still asserted at the third apb_clk edge after apb_rst_n is released is recorded (CORE_RESET or AFE_RESET), so the result depends on the release order only when apb_rst_n is released first.

Access that meets other requests
--------------------------------

================================================  ==========================================================================
Case                                              Outcome
================================================  ==========================================================================
APB and the engine on sine_tab or tail_coef       the APB access goes first, the engine waits one cycle
Synthesizer, APB and engine on echo_tap           synthesizer first, then APB, then the engine
An APB write between the engine's read and write  lost, because the engine writes back its own result. Software writes
of one echo_tap or tail_coef word                 tap memories only with adaptation off
Synthesizer, tx_tone and engine on tx_const       synthesizer read, then the tx_tone write, then the engine read
Tail FIR, synthesizer and engine on grad_snap     tail FIR d' write, then the synthesizer's E write (two-entry buffer), then
                                                  the engine read
A tone arriving during an echo tap update         the first echo-band tone of a burst is held (``dmt_fft_ready`` low) until the
                                                  circular update of the previous burst has ended. Other tones pass
An RO* or RW* access while the core stops         the stop waits for the access to finish
An RO* or RW* access when the core is stopped     PSLVERR, nothing done
or in reset
Core reset during an RO* or RW* access            PSLVERR. A write may or may not have been made, and a repeat is harmless
APB reset during an RO* or RW* access             the core completes the access entirely or not at all. The core's copy of
                                                  address and data is taken from registers that the APB reset leaves alone
A configuration write while running               PSLVERR, nothing changed
A tx_tone for a symbol whose slot is open         written to that slot
A tx_tone with no open slot of its symbol         opens a slot if its index is at or below TONE_LO, and is otherwise
                                                  dropped
An opening tx_tone with both tx_const slots busy  ``tx_tone_ready`` low until a slot is freed
================================================  ==========================================================================
