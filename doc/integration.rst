Shiso-EC integration
====================

Shiso-EC is a strip between the AFE to the north and the receive DMT datapath to the south, with the APB bus and scan entering from the west. Receive samples from the AFE pass through its tail FIR on their way to the FFT, and the FFT's tones pass through its circular synthesizer on their way to the demapper. To do this the block needs the transmit samples and transmit constellations of the same symbols, and software must load its sine table and configuration. Ports and registers are listed in :doc:`interface`.

The block handed to integration is release 1.3 (Release 1.3, below). Figures in these notes are from its layout unless they name another run. It differs from release 1.2 at the ports as listed there.

Clocks and resets
-----------------

==========  ==========  ==============  ==========================================================
Clock       Frequency   Edge            Notes
==========  ==========  ==============  ==========================================================
core_clk    120 MHz     south, middle   gated inside the block at its root
afe_clk     35.328 MHz  north           from the AFE, 8 cycles a sample, stops at AFE power-down
apb_clk     50 MHz      west            system bus
scan_clk    25 MHz      west            shift mode only
==========  ==========  ==============  ==========================================================

afe_clk and apb_clk are asynchronous to core_clk and to each other, and the block makes every crossing between them itself. The block stops and restarts its own core clock when software clears and sets CONTROL.RUN.

The core_clk insertion delay is specified as 2.7 ns at the slow corner, root gate included, to match the neighbours' trees. ``make clock-report`` in release 1.3's ``make signoff`` measured the trees with sign-off's extraction (runs/34_sram_diodes.rst).

==========  ================================  ==========  ==========
Clock       Insertion, slow corner            Skew, slow  Skew, fast
==========  ================================  ==========  ==========
core_clk    2.496 to 2.889 ns, mean 2.690 ns  0.393 ns    0.186 ns
afe_clk                                       0.129 ns    0.054 ns
apb_clk                                       0.020 ns    0.014 ns
==========  ================================  ==========  ==========

The core_clk mean lies 10 ps before the specified 2.7 ns. The hand-off SDC files give the arrival of the register at the mean, from which the port budgets count, as a number for each corner, so a top that balances to them reads the same budgets as the block.

Each domain has an active-low reset port (``core_rst_n`` at the middle of the south edge, ``afe_rst_n`` on the north edge and ``apb_rst_n`` on the west edge). A reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. It must stay low for at least 120 ns. The release is taken only while the domain's clock runs, so a reset asserted while its clock is stopped takes effect at once and ends two clock edges after the clock returns. At power-up all three are asserted together. In shift mode each reset goes straight from its port to the registers.

Outline and pins
----------------

The block is a 3,837.24 x 786.24 um die with a 3,814.1 x 763.6 um core (5.00:1). The outline and every pin position are frozen. Each pin stays on the layer, at the centre and with the size that were handed over with the pin orders (``flow/pin_positions.tcl``).

===============  ===========================================================================
Edge             Ports
===============  ===========================================================================
North            ``afe_clk``, ``afe_rst_n``, ``afe_rx_*``, ``afe_tx_*``, ``tx_tone_*``
South, middle    ``core_clk``, ``core_rst_n``, ``dmt_sample_*``, ``dmt_fft_*``, ``dmt_tone_*``
West             ``apb_clk``, ``apb_rst_n``, ``apb_p*``, ``scan_clk``, ``test_mode``, ``scan_en``,
                 ``scan_in[15:0]``, ``scan_out[15:0]``
===============  ===========================================================================

Pins are on Metal2 and Metal3. The order along the north and south edges is in ``constraints/pins_north.txt`` and ``constraints/pins_south.txt``, held to the final layout by ``make check-pin-order``.

Port budgets
------------

Each budget is the time used outside the block, on inputs and outputs alike. The minimum delay outside is 0 ns on every port. Inputs are driven by ``sg13g2_buf_4`` and outputs drive 10 fF.

=====================================  =========  ==================================  ====================================
Ports                                  Clock      Outside the block                   Counted from
=====================================  =========  ==================================  ====================================
``afe_rx_*``, ``afe_tx_*``             afe_clk    11 ns                               the afe_clk pin
``tx_tone_*``                          core_clk   3.3 ns                              mean clock arrival at the registers
``dmt_*``                              core_clk   4.2 ns                              mean clock arrival at the registers
``apb_p*``                             apb_clk    9 ns                                mean clock arrival at the registers
all others, and every port in shift    its clock  40% of the period (16 ns in shift)  mean clock arrival at the registers
=====================================  =========  ==================================  ====================================

The afe_clk budgets count from the pin because the AFE sources afe_clk and launches its data with it.

AFE
---

Both streams carry one sample every 8 afe_clk cycles (4.416 MS/s). ``afe_tx_data`` is the transmit sample as sent to the DAC. ``afe_tx_first`` is set on the first prefix sample of every transmit symbol, once every 1088 samples, and ``afe_tx_symbol`` carries the symbol number (modulo 16) on every sample of the symbol. A missing or misplaced ``afe_tx_first`` is a framing error and starts a gap.

The two streams have separate handshakes, and the block pairs them again after every flush. The AFE must present receive sample s no earlier than the cycle in which transmit sample s is accepted, and before transmit sample s + 1 is accepted. The receive sample may therefore trail its transmit sample by 0 to 7 afe_clk cycles.

A ready is low while its FIFO is full, flushing or in reset. A valid while the FIFO is full is an overflow, which starts a gap. When afe_clk stops and returns, the block flags the gap and resynchronizes at the next ``afe_tx_first`` without a core reset.

Transmitter
-----------

The transmitter delivers X(n) of each symbol on ``tx_tone_*`` before the symbol's first sample reaches ``afe_tx_*``. Tones come in increasing index order with ``tx_tone_last`` on the final one, and ``tx_tone_symbol`` equals the number that ``afe_tx_symbol`` carries for the symbol. The block uses X(k) only for tones TONE_LO to TONE_HI.

tx_const holds two symbols. ``tx_tone_ready`` can be low while both slots are busy, and the transmitter then holds its tone until it is taken. X(n) must start at or below TONE_LO and run without a missing index to its last tone. If X(n) is not complete when tone 0 of burst n arrives from the FFT, that burst passes unchanged and is flagged.

FFT and demapper
----------------

Corrected samples leave on ``dmt_sample_*`` with ``dmt_sample_first`` on receive position 0 and the receive symbol number on ``dmt_sample_symbol``. The FFT window is receive positions 64 to 1087. ``dmt_sample_gap`` marks samples of a receive symbol whose start was lost in a gap. The FFT should keep ``dmt_sample_ready`` high, because a long stall fills the 8-word AFE FIFOs and the overflow is a gap.

The FFT returns one burst per receive symbol, tones 0 to 511 in order with ``dmt_fft_last`` on tone 511, and the symbol number that it received on ``dmt_sample_symbol`` on ``dmt_fft_symbol``. The echo band of burst n must be accepted before the tail FIR has passed receive position 192 of symbol n + 1, which leaves about 192 sample periods (43 µs) after the last sample of symbol n. A later burst has its echo-band tones flagged and is not adapted. ``dmt_fft_ready`` can be held low at the first echo-band tone of a burst until the circular update of the previous burst has ended.

Cleaned tones leave on ``dmt_tone_*`` 8 cycles after the FFT tone is accepted, with ``dmt_tone_ready`` high. Tones outside the echo band pass unchanged. ``dmt_tone_gap`` marks a tone that must not be trusted, and its burst is not adapted.

Software
--------

After power-up software brings the block into operation as follows:

1. With the core stopped, write TONE_RANGE, OFFSET and STEP. OFFSET is the lag of the receive symbol boundary behind the transmit boundary in samples, between LANES × 24 − 65 and 512 (LANES is in ID bits 7:0).
2. Set CONTROL.RUN and wait for STATUS.RUNNING.
3. Write MEM_ADDR with SELECT 0 and WORD 0, then write the 256 sine table entries to MEM_DATA in order, T[i] = round(32767 · sin(2π(i + 0.5)/1024)) in bits 15:0. WORD advances by one after each access.
4. Clear CONTROL.RUN and wait for STATUS.RUNNING to fall.
5. Set CONTROL.CIRC_ADAPT and CONTROL.TAIL_ADAPT.
6. Set CONTROL.RUN.

The sine table is never written by the core and survives every reset, so it is loaded once. Configuration writes (TONE_RANGE, OFFSET, STEP and CONTROL bits 2:1) are accepted only while RUN and RUNNING are both clear, and otherwise end with PSLVERR. Every write must have PSTRB 1111. MEM_DATA, MEM_RDATA_HIGH, UPDATE_CYCLES and COUNTS need the running core and end with PSLVERR while it is stopped or in reset.

Taps are read back while the core runs. Write MEM_ADDR with SELECT 1 (echo_tap, words 6 to 63 in use) or SELECT 2 (tail_coef, words 0 to LANES × 24 − 1), then read MEM_DATA repeatedly. For echo_tap MEM_DATA returns Hr and MEM_RDATA_HIGH then holds Hi of the same word. Each half of an echo_tap word stands for H / 2^29, and a tail_coef word for t / 2^31. Taps are written the same way, with MEM_WDATA_HIGH written before each echo_tap word, but only while adaptation is off, because the engine's write-back overwrites a word written during its update.

STATUS and COUNTS report gaps and the presence of afe_clk, and UPDATE_CYCLES gives the update engine's time per symbol. After a gap (STATUS.GAP or a new COUNTS value) software can read GAP_CAUSE to tell a lost afe_clk, an overflow, a framing error, a stop and each reset apart, and clears the bits that it has read by writing them back. GAP_CAUSE needs no core, so it can be read while the core is stopped, in reset or without afe_clk.

Resets alone
------------

No port accepts a transfer while the logic behind it is in reset. Readies and valids of a domain in reset are low, and ``apb_pready`` is low while ``apb_rst_n`` is asserted.

=============  ==================================================================  ===========================================
Reset          Effect                                                              Software
=============  ==================================================================  ===========================================
core_rst_n     The core restarts with its lane banks, tap memories, tx_const       nothing
               slots, pending swap, counters and shadows cleared. It is a gap.
               With RUN set the core starts again by itself.
afe_rst_n      The AFE side of both FIFOs stops and its readies fall. It is a      nothing
               gap, and the taps are kept.
apb_rst_n      The registers return to their reset values and RUN falls, so the    write the configuration and CONTROL again
               core stops (a gap). Taps and shadows are kept. An indirect access
               in flight is made completely or not at all.
=============  ==================================================================  ===========================================

After a gap, both FIFOs are flushed once both clocks run and both resets have ended.

Scan
----

In shift mode (``test_mode`` 1, ``scan_en`` 1) scan_clk drives all three domains, every clock gate is open, each reset comes straight from its port and the SRAMs are disabled. ``test_mode`` is static. There are 16 chains, each inside one domain and none longer than 1,000 flip-flops. ``scan_in`` and ``scan_out`` bits 0 to 13 are the core chains, bit 14 the AFE chain and bit 15 the APB chain. In functional mode ``test_mode`` and ``scan_en`` are 0 and ``scan_out`` is not defined.

Power
-----

The block's supply pins are VDD and VSS straps on TopMetal1 across the strip (51 and 52 pin shapes). Inside the block the grid has Metal1 rails and Metal5 straps, with Metal5 crossing the SRAMs' Metal4 supply pins. The block uses no TopMetal2, which is left to the chip.

The chip must feed the block over TopMetal2 straps that run along the strip across the TopMetal1 pins:

==============================  ===============================================================
Requirement                     Value
==============================  ===============================================================
Direction                       along the strip (x), across every TopMetal1 pin
Width                           at least 10 um
Pitch, each net                 at most 100 um, VDD and VSS alternating
Connection                      TopVia2 at every crossing with a pin of the same net
IR drop, pads to crossings      at most 2.8% on each rail (33.6 mV at 1.2 V)
==============================  ===============================================================

The specification allows 3% static IR drop on each rail from the chip's supply to the cells, shared between the chip and the block since the drops add. The block's share, from the crossings to the cells, is 0.2%, and the chip's grid has the remaining 2.8% up to the crossings. The specification (Power) derives the shares and the straps' width and pitch.

At 10 um and 100 um pitch, TM2.bR is met with 40 um between the VDD and VSS straps. The position of the pattern along y is free, and an offset of half a pitch swaps VDD and VSS. The block's drop is measured at offsets of 0, 25, 50 and 75 um.

Release 1.3 draws 42.91 mW on the workload at the typical corner (sign-off's power), about 35.8 mA on each rail at 1.2 V. Its own drop is at most 0.103% (1.24 mV on VSS; VDD 0.098%), at offset 50 um, the worst of the four offsets on its layout (0.1028%, 0.1009%, 0.1030% and 0.1006% at 0, 25, 50 and 75 um; runs/34_sram_diodes.rst).

Spare cells
-----------

The base layers carry 1,368 spare cells in 114 groups of twelve, whose mix is given in the specification (Spare cells). ``flow/spares.tsv`` lists each by name, cell, clock domain, clock net and place. Inputs are tied and outputs open, the flip-flops are clocked by their domain's tree and are off every scan chain, and all spares are dont_touch in the routed database. A metal-only fix takes its cells from that list.

Hand-off views
--------------

``make views`` builds the hand-off views from the final routed database, the ECO's, into ``build/views/``. Every file comes from that one database. ``MANIFEST.txt`` lists each file with its size and SHA-256, the commit and the run that built the set.

========================================  ==========================================================================
File                                      Contents
========================================  ==========================================================================
``shiso_ec.gds``                          layout of ``shiso_ec``, with the SRAMs as the kit's cells
``shiso_ec.v``                            gate-level netlist of the routed block, with the SRAMs as instances of the kit's ``RM_IHPSG13_1P_*`` macros (fill and decap cells left out)
``shiso_ec.lef``                          abstract with the outline, every signal pin on its layer at its placed position, ``VDD`` and ``VSS`` on their TopMetal1 straps, and obstructions on Metal1 to Metal5
``shiso_ec_slow.spef``                    parasitics for the slow corner, ``*C_UNIT 1.12 PF``
``shiso_ec_fast.spef``                    parasitics for the fast corner, ``*C_UNIT 0.88 PF``
``shiso_ec_typ.spef``                     parasitics for the typical corner, ``*C_UNIT 1 PF``
``shiso_ec_slow.lib``                     timing model at 1.08 V and 125 C, on ``shiso_ec_slow.spef``
``shiso_ec_fast.lib``                     timing model at 1.32 V and -40 C (SRAMs at -55 C), on ``shiso_ec_fast.spef``
``shiso_ec_typ.lib``                      timing model at 1.20 V and 25 C, on ``shiso_ec_typ.spef``
``shiso_ec_func_slow.sdc``                functional mode with the slow corner's clock arrivals
``shiso_ec_func_fast.sdc``                functional mode with the fast corner's clock arrivals
``shiso_ec_func_typ.sdc``                 functional mode with the typical corner's clock arrivals
``shiso_ec_shift_slow.sdc``               scan shift mode with the slow corner's clock arrival
``shiso_ec_shift_fast.sdc``               scan shift mode with the fast corner's clock arrival
``shiso_ec_shift_typ.sdc``                scan shift mode with the typical corner's clock arrival
``pins_north.txt``, ``pins_south.txt``    order of the pins along the north and south edges
========================================  ==========================================================================

Parasitics
~~~~~~~~~~

The three SPEF files are one extraction, made as sign-off makes it. OpenRCX runs with the kit's ``IHP_rcx_patterns.rules`` (model index 0) after the cut resistances are set to 22 Ω for Cont, 20 Ω for Via1 to Via4, 4 Ω for TopVia1 and 2.2 Ω for TopVia2. The corners differ only in the capacitance unit, so capacitance is 1.12 times nominal at the slow corner and 0.88 times at the fast corner, and resistance is the same at all three. The flow can hand ``make views`` its own copies (``VIEW_SPEF_SLOW``, ``VIEW_SPEF_FAST`` and ``VIEW_SPEF_TYP``), and a copy whose unit line does not match its corner is refused. Without them the database is extracted in a session of its own with the same settings.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session of its own, which holds only that corner's standard-cell and SRAM libraries and that corner's SPEF. With several corners loaded in one session, the fast model would get the slow clock-to-output delays. The model is written from the corner's func SDC without its ``set_driving_cell``, because a driver on a clock port would be counted into every arc of that clock. The parent's own driver is therefore not part of the model.

Constraints
~~~~~~~~~~~

The project's SDC count most port budgets from the register nearest the mean clock arrival, which sign-off's helper finds on the layout at each corner. The hand-off copies source no script. Each has that register's early and late arrival at its corner written in as numbers (``core_clk_early``, ``core_clk_late`` and so on), and the budgets are expressed from the clock edge. An input budget adds the late arrival for ``-max`` and the early arrival for ``-min``, and an output budget subtracts them, which is how OpenSTA times a delay with a reference pin. The budgets that count from the afe_clk pin are copied unchanged. Each copy ends with ``set_propagated_clock [all_clocks]``, so it must be read with the SPEF and model of its own corner.

``make views`` reads every copy back in plain OpenSTA (``sta``) on the hand-off netlist, the SPEF and the kit's libraries of its corner, and then reads the corner's model. A warning while the netlist is linked or the SDC or model is read fails the set, as does a port whose setup or hold slack is more than 2 ps from the slack under the project's own SDC on the same layout.

Abstract
~~~~~~~~

The obstructions cover Metal1 to Metal5 over the whole die, except for a window at each signal pin. The window runs from the pin to the die edge and is one minimum spacing wider than the pin on each side, so that a wire of the parent can reach the pin and keep its spacing to the cover. Where the pin's own wire or via is wider than the pin inside the window, that metal is covered again. TopMetal1 carries only the supply pins, and TopMetal2 is left to the chip. ``make views`` checks the abstract against the GDS. Every shape on Metal1 to Metal5 must lie under an obstruction or in a pin, no pin may lie under an obstruction, each signal pin must carry the label of its port, and every TopMetal1 shape must be a supply pin.

Pin orders
~~~~~~~~~~

The pin orders are ``constraints/pins_north.txt`` and ``constraints/pins_south.txt``. ``make views`` runs ``make check-pin-order`` on the same database before it copies them, so the handed-over orders match the final layout.

``make views-fault`` runs on a finished set and shows each of these checks failing on a bad input: an SDC that names a port the block does not have, a copy whose core_clk arrival is 20 ps late, an abstract without its Metal4 obstruction, and a slow SPEF given for the fast corner.

Release 1.3
-----------

Release 1.3 is 6ae2fd4, on layout run 34. ``make signoff`` in a clean clone of 906b6fa on that layout ended SIGNOFF PASS (29 passed) with the own checks 24 of 24, and the release run on 6ae2fd4, which adds only the record of that run's figures and these documents to 906b6fa, ended SIGNOFF PASS (30 passed, record 21 of 21) (runs/34_sram_diodes.rst).

``make views`` in the clone of 906b6fa built every view from the signed-off layout and read each SDC copy back within 0.5 ps of the source SDC's port slacks. Its manifest names 906b6fa and the database's SHA-256 (ef0d6214). This is the set for integration. Each corner's timing model was written in an OpenROAD session of its own with only that corner's libraries, from the SDC without its ``set_driving_cell`` lines: the fast model's clock-to-output of ``afe_rx_ready`` reads 1.317 ns at the smallest load, against 3.363 ns in the slow one.

Its ports, constraints, outline and pin positions are those of release 1.2. Its flow puts a diode beside each SRAM input and each gate that an SRAM drives, and ``make antenna-strict``, which counts the SRAMs' own metal and gates in the GDS, passed on its GDS: no item over 220, and 8 items at 200.6 standing, all on the GATE pin of one clock gate (u_tail_fir.g_lane[0].u_lane.u_swap_gate_28.u_cell), none at an SRAM pin or at a gate that an SRAM drives.

In its slow timing model the reset ports present these loads:

==============  ======================
Port            Pin capacitance, slow
==============  ======================
``core_rst_n``  0.0077 pF
``afe_rst_n``   0.0963 pF
``apb_rst_n``   0.0201 pF
==============  ======================

``afe_rst_n`` is larger than in release 1.2 (0.0135 pF): in run 34 the port's net runs about 570 um to its first buffer (78.7 fF at the typical corner). Some data inputs present more; the largest in the slow model are ``scan_in[14]`` (0.289 pF), ``tx_tone_symbol[3]`` (0.265 pF) and ``dmt_tone_ready`` (0.214 pF). Sign-off timed every input with the SDC's driving cell (sg13g2_buf_4) against these loads, and the Liberty models carry each port's load for the top's timing.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Case
     - Release 1.2
     - Release 1.3
   * - ``dmt_tone_ready`` low
     - A tone enters the pipeline only while fewer than 8 tones lie between the pipeline's entry and the output transfer, and the tones accepted beyond them wait in the input register and a two-entry skid buffer. The update of a burst starts when its TONE_HI enters the pipeline, so a long stall after the echo band delays it.
     - ``dmt_fft_ready`` is high only while the output queue has room for every FFT tone accepted and not yet taken, and for one more. The block takes up to 10 tones beyond the last one taken and then holds ``dmt_fft_ready`` low. Every accepted tone enters the pipeline on the next cycle, so a burst whose echo band was accepted in time is adapted and its taps take effect at R(n + 2), however long ``dmt_tone_ready`` stays low (runs/31_band_stall.rst).
   * - Late echo-band tones
     - Lateness is judged once, for TONE_LO, at the address stage behind the skid buffer, and the later tones of the burst inherit it.
     - Each tone is judged on the edge that accepts it. Once one echo-band tone is late, every later one of the burst is flagged (runs/29_rtl_repairs.rst).
   * - Constellation slots
     - A slot is complete on its last tone, whatever it has received. A burst frees only a slot that was complete at its tone 0.
     - A constellation opens a slot only with a tone at or below TONE_LO and is complete only after one unbroken run of indices. A burst takes its symbol's slot at tone 0, complete or not, and frees it if it ends unadapted (runs/29_rtl_repairs.rst).
   * - Constellations across a gap or a stop
     - Slots carry the 4-bit number with a window of 8 and are kept across a stop, so a constellation from before a gap or a stop can be used after it.
     - Constellations sent before a gap or a stop are dropped, together with the rest of the constellation on ``tx_tone_*`` at that moment. Those sent after it began are kept only for the symbol at which the stream locks and the next one (runs/29_rtl_repairs.rst).
   * - A skipped or repeated symbol number
     - Samples at transmit positions below OFFSET take the next transmit symbol's number minus one, so the change also renames the end of the receive symbol before it.
     - Every sample of a receive symbol carries the number taken at its boundary, so the change renames only the receive symbols that start after it (runs/29_rtl_repairs.rst).
   * - Renumbering after a gap
     - A later receive symbol or burst can write the grad_snap half that a running update reads.
     - An update holds the half that it reads. A receive symbol or burst of that parity that meets the half held is flagged and not adapted (runs/30_grad_snap_hold.rst).

Release 1.2
-----------

Release 1.2 is e04266f, on layout run 26_attempt_1_7. ``make signoff`` in a clean clone of 824f6e9 on that layout ended SIGNOFF PASS with the own checks 22 of 22, and the release run on e04266f ended SIGNOFF PASS (runs/28_release_1_2_closing.rst).

``make views`` in that clone built every view from the signed-off layout and read each SDC copy back within 0.5 ps of the source SDC's port slacks. Its manifest names 824f6e9 and the database's SHA-256 (a9b9eb6b).

In its slow timing model the reset ports present these loads:

==============  ======================
Port            Pin capacitance, slow
==============  ======================
``core_rst_n``  0.0338 pF
``afe_rst_n``   0.0135 pF
``apb_rst_n``   0.0240 pF
==============  ======================
