// Circular echo synthesizer on the FFT tone stream, with the transmit constellation store.
module synthesizer (
    input  logic        core_gclock,
    input  logic        core_reset_n,
    input  logic        scan_en,

    // FFT TONES IN
    input  logic [31:0] dmt_fft_data,
    input  logic [8:0]  dmt_fft_index,
    input  logic [3:0]  dmt_fft_symbol,
    input  logic        dmt_fft_last,
    input  logic        dmt_fft_valid,
    output logic        dmt_fft_ready,

    // CLEANED TONES OUT
    output logic [31:0] dmt_tone_data,
    output logic [8:0]  dmt_tone_index,
    output logic [3:0]  dmt_tone_symbol,
    output logic        dmt_tone_last,
    output logic        dmt_tone_gap,
    output logic        dmt_tone_valid,
    input  logic        dmt_tone_ready,

    // TRANSMIT CONSTELLATIONS
    input  logic [31:0] tx_tone_data,
    input  logic [5:0]  tx_tone_index,
    input  logic [3:0]  tx_tone_symbol,
    input  logic        tx_tone_last,
    input  logic        tx_tone_valid,
    output logic        tx_tone_ready,

    // RUN CONTROL AND CONFIGURATION
    input  logic        core_hold,
    input  logic        core_start,
    input  logic [5:0]  cfg_tone_lo,
    input  logic [5:0]  cfg_tone_hi,
    output logic        tone_idle,

    // RECEIVE STATUS
    input  logic [15:0] complete_mask,
    input  logic [3:0]  complete_symbol,
    input  logic [3:0]  resync_symbol,
    input  logic [3:0]  rx_symbol,
    input  logic [10:6] rx_position,
    input  logic        rx_locked,

    // UPDATE ENGINE
    output logic        burst_valid,    // adapted burst, after its last echo-band error is queued
    output logic [3:0]  burst_symbol,
    output logic        burst_slot,
    input  logic        circ_done,
    input  logic        clear_done,
    output logic        error_valid,
    output logic [8:0]  error_address,
    output logic [31:0] error_data,
    input  logic        error_grant,
    input  logic [1:0]  snap_held,      // grad_snap halves held by the update engine
    output logic        tap_free,
    input  logic        tap_valid,
    input  logic        tap_write,
    input  logic [5:0]  tap_address,
    input  logic [63:0] tap_wdata,
    output logic [63:0] tap_rdata,
    output logic        const_free,
    input  logic        const_valid,
    input  logic [5:0]  const_address,
    output logic [63:0] const_rdata
);

    localparam int QUEUE_DEPTH = 9;        // behind the output register
    localparam int CREDITS = 10;           // tones between the input register and the output transfer

    // STAGE 1 INPUT REGISTER
    // A tone is {last, symbol, index, data}. The port goes straight into the
    // input register, so the entry and memory arbitration see registers only.
    // Every accepted tone enters the pipeline on the next cycle: the port is
    // ready only while the output queue has room for every tone accepted and
    // not yet taken, and for one more. So a tone never waits between its
    // acceptance and the pipeline, and the adaptation decision, the grad_snap
    // hold and the update engine's start follow TONE_HI's acceptance by a
    // fixed number of cycles, whatever dmt_tone_ready does.
    logic        fft_ready_q;
    logic        fft_in_valid;
    logic [45:0] fft_in_tone;
    logic [3:0]  accept_rx_symbol;      // tail FIR state on the tone's acceptance
    logic        accept_rx_early;
    logic        fft_in_late;
    logic [46:0] fft_in_word;
    logic [46:0] head_tone;
    logic        port_take;
    logic        enter;
    logic        port_room;
    logic [3:0]  pipe_count;            // tones entered and not yet taken at the output

    assign port_take = dmt_fft_valid & fft_ready_q;
    assign head_tone = fft_in_word;
    assign enter = fft_in_valid;

    // A tone is late when, on the edge that accepts it, the tail FIR has left the first 192
    // positions of the receive symbol after the tone's own. The verdict travels with the tone,
    // so a stall behind the port cannot change it.
    assign fft_in_late = ~(accept_rx_early & (accept_rx_symbol == fft_in_tone[44:41] + 4'd1));
    assign fft_in_word = {fft_in_late, fft_in_tone};

    always_ff @(posedge core_gclock) begin
        if (fft_ready_q) begin
            fft_in_tone <= {dmt_fft_last, dmt_fft_symbol, dmt_fft_index, dmt_fft_data};
            accept_rx_symbol <= rx_symbol;
            accept_rx_early <= rx_locked & (rx_position < 5'd3);
        end
    end

    // The first echo-band tone of a burst waits at the port while the circular
    // update of the previous burst runs, so its latency starts after the update.
    // The port position is counted from the input register rather than from
    // the port, so that the port reaches only the ready and valid registers.
    logic [8:0] seen_position;          // tones taken before the input register
    logic [8:0] seen_position_plus;     // seen_position + 1
    logic       in_first;
    logic [8:0] port_position;
    logic [8:0] port_position_plus;
    logic       port_at_lo;
    logic       port_before_lo;
    logic       port_first;
    logic       port_hold;
    logic       circ_pending;

    assign in_first = fft_in_tone[40:32] == 9'd0;
    assign port_position = !fft_in_valid ? seen_position : in_first ? 9'd1 : seen_position_plus;
    assign port_position_plus = !fft_in_valid ? seen_position_plus : in_first ? 9'd2 : seen_position_plus + 9'd1;
    assign port_at_lo = port_position == {3'd0, cfg_tone_lo};
    assign port_before_lo = port_position_plus == {3'd0, cfg_tone_lo};

    assign port_first = dmt_fft_index == 9'd0;
    assign port_hold = port_take ? (~port_first & port_before_lo) : port_at_lo;

    // Ready is decided before the port transfer is known, so it assumes that a
    // ready cycle brings a tone, and it counts no tone leaving the output.
    // pipe_count and the input register then never hold more than CREDITS tones,
    // and the queue with the output register holds them all.
    assign port_room = ({1'b0, pipe_count} + {4'd0, fft_in_valid} + {4'd0, fft_ready_q}) < 5'(CREDITS);

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            fft_in_valid <= 1'b0;
            fft_ready_q <= 1'b0;
            seen_position <= 9'd0;
            seen_position_plus <= 9'd1;
        end else begin
            fft_in_valid <= port_take;
            seen_position <= port_position;
            seen_position_plus <= port_position_plus;
            fft_ready_q <= ~core_hold & clear_done & port_room & ~(circ_pending & port_hold);
        end
    end

    assign dmt_fft_ready = fft_ready_q;

    // ENTRY CONTROL
    // The echo-band decision at entry uses the predicted position, so that no
    // tone field reaches the memory arbitration through a comparator. A tone
    // whose index differs from its position is flagged later.
    logic [8:0] next_position;
    logic [3:0] pipe_count_more;
    logic [3:0] pipe_count_less;
    logic       next_in_band;
    logic       synth_read;
    logic       take;

    assign next_in_band = (next_position[8:6] == 3'd0)
                        & (next_position[5:0] >= cfg_tone_lo)
                        & (next_position[5:0] <= cfg_tone_hi);
    assign synth_read = enter & next_in_band;
    assign pipe_count_more = pipe_count + {3'd0, enter};
    assign pipe_count_less = pipe_count_more - 4'd1;

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            next_position <= 9'd0;
            pipe_count <= 4'd0;
        end else begin
            if (enter) begin
                next_position <= (head_tone[40:32] == 9'd0) ? 9'd1 : next_position + 9'd1;
            end
            pipe_count <= take ? pipe_count_less : pipe_count_more;
        end
    end

    // PIPELINE CLOCK GATE
    logic s1_valid;
    logic s2_valid;
    logic s3_valid;
    logic s4_valid;
    logic s5_valid;
    logic s6_valid;
    logic pipe_clock;

    clock_gate u_pipe_gate (
        .clock       (core_gclock),
        .enable      (enter | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid),
        .test_enable (scan_en),
        .gated_clock (pipe_clock)
    );

    // STAGE 2 ADDRESS REGISTER
    logic [45:0] s1_tone;
    logic        s1_late;
    logic        s1_read;

    always_ff @(posedge pipe_clock) begin
        s1_tone <= head_tone[45:0];
        s1_late <= head_tone[46];
        s1_read <= next_in_band;
    end

    // TRANSMIT TONE INPUT REGISTER AND SKID BUFFER
    // A transmit tone is {last, symbol, index, data}.
    logic        tx_ready_q;
    logic        tx_in_valid;
    logic [42:0] tx_in_tone;
    logic [1:0]  tx_count;
    logic [42:0] tx_first;
    logic [42:0] tx_second;
    logic [42:0] tx_head;
    logic        tx_head_valid;
    logic        tx_pop;
    logic        tx_push;
    logic        tx_land;
    logic [1:0]  tx_count_next;
    logic        tx_store;
    logic        tx_drop;
    logic        tx_write;
    logic        tx_consume;
    logic        tx_flush;
    logic        tx_stale;
    logic        stale_active;          // tones of stale_symbol offered before the last flush
    logic [3:0]  stale_symbol;
    logic        locked_last;
    logic        unlocking;
    logic        locking;

    // When the stream unlocks and at a start, the tones taken so far are dropped, and so is the rest
    // of the constellation offered at that moment, since the symbol numbers may move meanwhile.
    assign unlocking = locked_last & ~rx_locked;
    assign locking = ~locked_last & rx_locked;
    assign tx_flush = unlocking | core_start;

    assign tx_head_valid = (tx_count != 2'd0) | tx_in_valid;
    assign tx_head = (tx_count != 2'd0) ? tx_first : tx_in_tone;
    assign tx_pop = tx_consume & (tx_count != 2'd0);
    assign tx_push = tx_in_valid & ~(tx_consume & (tx_count == 2'd0));
    assign tx_land = (tx_count - {1'b0, tx_pop}) != 2'd0;
    assign tx_count_next = tx_count + {1'b0, tx_push} - {1'b0, tx_pop};

    always_ff @(posedge core_gclock) begin
        if (tx_ready_q) begin
            tx_in_tone <= {tx_tone_last, tx_tone_symbol, tx_tone_index, tx_tone_data};
        end
        if (tx_pop && tx_count == 2'd2) begin
            tx_first <= tx_second;
        end
        if (tx_push && !tx_land) begin
            tx_first <= tx_in_tone;
        end
        if (tx_push && tx_land) begin
            tx_second <= tx_in_tone;
        end
    end

    // Ready assumes, like the FFT port, that a ready cycle brings a tone, so a
    // blocked symbol holds at most the two buffered tones.
    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            tx_in_valid <= 1'b0;
            tx_count <= 2'd0;
            tx_ready_q <= 1'b0;
            stale_active <= 1'b0;
            stale_symbol <= 4'd0;
        end else if (tx_flush) begin
            tx_in_valid <= 1'b0;
            tx_count <= 2'd0;
            tx_ready_q <= ~core_hold;
            stale_active <= tx_tone_valid;
            stale_symbol <= tx_tone_symbol;
        end else begin
            tx_in_valid <= tx_tone_valid & tx_ready_q;
            tx_count <= tx_count_next;
            tx_ready_q <= ~core_hold & ((tx_count_next == 2'd0) | ((tx_count_next == 2'd1) & ~tx_ready_q));
            if (tx_head_valid && !tx_stale) begin
                stale_active <= 1'b0;
            end
        end
    end

    assign tx_tone_ready = tx_ready_q;

    // TRANSMIT SLOTS
    // A constellation opens a slot with a tone at or below TONE_LO and fills it in one unbroken run
    // of indices up to its last tone. A slot taken by a burst is never written again, and a tone
    // that has no open slot of its symbol is dropped, so a full slot holds a whole echo band.
    logic [1:0] slot_used;
    logic [1:0] slot_full;
    logic [1:0] slot_taken;             // by a burst, until the burst ends or its update has read it
    logic [1:0] slot_lock;
    logic [1:0] slot_recent;            // opened while the stream was unlocked
    logic [3:0] slot_tag [2];
    logic       last_full;              // slot completed most recently
    logic [5:0] fill_index;             // last index written to the open slot
    logic       fill_whole;             // no index missed since the slot was opened
    logic [1:0] slot_open;
    logic [5:0] tx_index;
    logic       tx_open_hit;
    logic       tx_opens;
    logic       tx_in_order;
    logic       tx_slot;
    logic [3:0] tx_symbol;

    assign tx_symbol = tx_head[41:38];
    assign tx_index = tx_head[37:32];
    assign slot_open = slot_used & ~slot_full & ~slot_taken;
    assign tx_open_hit = (slot_open[0] & (slot_tag[0] == tx_symbol)) | (slot_open[1] & (slot_tag[1] == tx_symbol));
    assign tx_opens = (~tx_open_hit | (tx_index <= fill_index)) & (tx_index <= cfg_tone_lo);
    assign tx_in_order = fill_whole & (tx_index == fill_index + 6'd1);
    assign tx_slot = (slot_open != 2'd0) ? slot_open[1] : slot_used[0];

    // An opening tone waits for a slot, and every other tone is taken at once.
    assign tx_stale = stale_active & (tx_symbol == stale_symbol);
    assign tx_store = tx_head_valid & ~tx_flush & ~tx_stale
                    & (tx_opens ? ((slot_open != 2'd0) | (slot_used != 2'b11)) : tx_open_hit);
    assign tx_drop = tx_head_valid & ~tx_store & (~tx_opens | tx_stale);
    assign tx_write = tx_store & ~synth_read;
    assign tx_consume = tx_write | tx_drop;

    // ECHO TAP MEMORY
    logic        tap_enable_q;
    logic        tap_write_q;
    logic [5:0]  tap_address_q;
    logic [63:0] tap_wdata_q;
    logic        tap_read_q;
    logic [63:0] tap_read_data;
    logic [63:0] tap_rdata_q;

    assign tap_free = ~synth_read;

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            tap_enable_q <= 1'b0;
            tap_read_q <= 1'b0;
            tap_rdata_q <= '0;
        end else begin
            tap_enable_q <= synth_read | tap_valid;
            tap_read_q <= tap_enable_q & ~tap_write_q;
            if (tap_read_q) begin
                tap_rdata_q <= tap_read_data;
            end
        end
    end

    always_ff @(posedge core_gclock) begin
        if (synth_read || tap_valid) begin
            tap_write_q <= ~synth_read & tap_write;
            tap_address_q <= synth_read ? next_position[5:0] : tap_address;
            tap_wdata_q <= tap_wdata;
        end
    end

    sram_1p #(
        .WORDS (64),
        .BITS  (64)
    ) u_echo_tap (
        .clock      (core_gclock),
        .enable     (tap_enable_q),
        .write      (tap_write_q),
        .address    (tap_address_q),
        .write_data (tap_wdata_q),
        .write_mask ({64{1'b1}}),
        .read_data  (tap_read_data),
        .scan_en    (scan_en)
    );

    assign tap_rdata = tap_rdata_q;

    // TRANSMIT CONSTELLATION MEMORY
    logic        const_enable_q;
    logic        const_write_q;
    logic [5:0]  const_address_q;
    logic [31:0] const_wdata_q;
    logic        const_upper_q;
    logic        const_lower_q;
    logic        const_read_q;
    logic [63:0] const_read_data;
    logic [63:0] const_rdata_q;

    assign const_free = ~synth_read & ~tx_store;

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            const_enable_q <= 1'b0;
            const_read_q <= 1'b0;
        end else begin
            const_enable_q <= synth_read | tx_write | const_valid;
            const_read_q <= const_enable_q & ~const_write_q;
        end
    end

    always_ff @(posedge core_gclock) begin
        if (synth_read || tx_write || const_valid) begin
            const_write_q <= ~synth_read & tx_write;
            if (synth_read) begin
                const_address_q <= next_position[5:0];
            end else if (tx_write) begin
                const_address_q <= tx_head[37:32];
            end else begin
                const_address_q <= const_address;
            end
            const_wdata_q <= tx_head[31:0];
            const_upper_q <= tx_slot;
            const_lower_q <= ~tx_slot;
        end
        if (const_read_q) begin
            const_rdata_q <= const_read_data;
        end
    end

    sram_1p #(
        .WORDS (64),
        .BITS  (64)
    ) u_tx_const (
        .clock      (core_gclock),
        .enable     (const_enable_q),
        .write      (const_write_q),
        .address    (const_address_q),
        .write_data ({const_wdata_q, const_wdata_q}),
        .write_mask ({{32{const_upper_q}}, {32{const_lower_q}}}),
        .read_data  (const_read_data),
        .scan_en    (scan_en)
    );

    assign const_rdata = const_rdata_q;

    // BURST TRACKING AND TONE FLAGS
    logic [8:0] s1_index;
    logic [3:0] s1_symbol;
    logic       s1_last;
    logic       s1_first;
    logic       s1_in_band;
    logic       s1_seq_ok;
    logic       s1_at_hi;
    logic [1:0] s1_match;
    logic       s1_pick;
    logic       present_now;
    logic       slot_now;
    logic       complete_now;
    logic       snap_block;
    logic       adapt_hold;
    logic       adapt_half;
    logic       s1_store;
    logic       late_now;
    logic       s1_gap;
    logic       s1_compute;
    logic       s1_adapt;
    logic       release_slot;

    logic       burst_live;
    logic [8:0] burst_expect;
    logic       burst_complete;
    logic       burst_present;
    logic       burst_owns_slot;
    logic       burst_slot_q;
    logic       burst_late;
    logic       burst_echo_flagged;

    assign s1_index = s1_tone[40:32];
    assign s1_symbol = s1_tone[44:41];
    assign s1_last = s1_tone[45];
    assign s1_first = s1_index == 9'd0;
    assign s1_in_band = (s1_index[8:6] == 3'd0) & (s1_index[5:0] >= cfg_tone_lo) & (s1_index[5:0] <= cfg_tone_hi);
    assign s1_seq_ok = s1_first | (burst_live & (s1_index == burst_expect));
    assign s1_at_hi = s1_in_band & (s1_index[5:0] == cfg_tone_hi) & s1_seq_ok;

    // The burst takes the older slot of its symbol, whole or not, so that it frees that slot when
    // it ends. Of two whole slots the older is the one not completed last.
    assign s1_match[0] = slot_used[0] & ~slot_taken[0] & (slot_tag[0] == s1_symbol);
    assign s1_match[1] = slot_used[1] & ~slot_taken[1] & (slot_tag[1] == s1_symbol);
    assign s1_pick = (s1_match != 2'b11) ? s1_match[1]
                   : (slot_full == 2'b11) ? ~last_full : slot_full[1];
    assign present_now = s1_first ? ((s1_match != 2'd0) & slot_full[s1_pick]) : burst_present;
    assign slot_now = s1_first ? s1_pick : burst_slot_q;
    // A burst whose tone 0 meets its grad_snap half held by an update, or by an adapted burst on its
    // way to the engine, counts as incomplete: it is flagged, not adapted, and writes no E.
    assign snap_block = snap_held[s1_symbol[0]] | (adapt_hold & (adapt_half == s1_symbol[0]));
    assign complete_now = s1_first ? complete_mask[s1_symbol] & ~snap_block : burst_complete;
    assign late_now = s1_late | (~s1_first & burst_late);

    assign s1_gap = ~s1_seq_ok | ~complete_now | ~present_now | (s1_in_band & (late_now | ~s1_read));
    assign s1_compute = s1_in_band & s1_read & present_now;
    assign s1_store = s1_compute & complete_now;
    assign s1_adapt = s1_at_hi & ~burst_echo_flagged & ~s1_gap;

    // A burst gives up its slot when it ends without adaptation, breaks, is cut by the next
    // burst's tone 0 or by a restart.
    assign release_slot = burst_owns_slot
                        & (core_start | (s1_valid & (s1_first | ~s1_seq_ok | (s1_at_hi & ~s1_adapt))));

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            burst_live <= 1'b0;
            burst_expect <= 9'd0;
            burst_complete <= 1'b0;
            burst_present <= 1'b0;
            burst_owns_slot <= 1'b0;
            burst_slot_q <= 1'b0;
            burst_late <= 1'b0;
            burst_echo_flagged <= 1'b0;
        end else begin
            if (s1_valid) begin
                if (s1_first) begin
                    burst_live <= 1'b1;
                    burst_expect <= 9'd1;
                    burst_complete <= complete_now;
                    burst_present <= present_now;
                    burst_owns_slot <= s1_match != 2'd0;
                    burst_slot_q <= slot_now;
                    burst_late <= s1_in_band & s1_late;
                    burst_echo_flagged <= 1'b0;
                end else if (s1_seq_ok) begin
                    burst_expect <= burst_expect + 9'd1;
                    if (s1_in_band) begin
                        burst_echo_flagged <= burst_echo_flagged | s1_gap;
                        burst_late <= late_now;
                    end
                    if (s1_at_hi) begin
                        burst_owns_slot <= 1'b0;
                    end
                end else begin
                    burst_live <= 1'b0;
                    burst_owns_slot <= 1'b0;
                end
                if (s1_last) begin
                    burst_live <= 1'b0;
                end
            end
            if (core_start) begin
                burst_live <= 1'b0;
                burst_owns_slot <= 1'b0;
            end
        end
    end

    // An adapted burst holds its half from its last echo-band tone until the engine's snap_held
    // takes over, the cycle after the burst reaches the engine.
    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            adapt_hold <= 1'b0;
            adapt_half <= 1'b0;
        end else begin
            if (s1_valid & s1_adapt) begin
                adapt_hold <= 1'b1;
                adapt_half <= s1_symbol[0];
            end else if (burst_valid) begin
                adapt_hold <= 1'b0;
            end
        end
    end

    // SLOT STATE
    // The symbol numbers may move by any amount during a gap or a stop, so slots that no burst has
    // taken are freed when the stream unlocks, when it locks again and at a start. The first keeps
    // the slot of the last completed receive symbol for its burst, and the second keeps slots
    // opened meanwhile for the symbol at which the stream locks and the one after it.
    logic [3:0] stale_distance [2];
    logic [1:0] stale;
    logic [1:0] claim;
    logic [3:0] resync_distance [2];
    logic [1:0] keep;
    logic [1:0] gap_free;
    logic [1:0] free;

    assign stale_distance[0] = s1_symbol - slot_tag[0];
    assign stale_distance[1] = s1_symbol - slot_tag[1];
    assign stale[0] = s1_valid & s1_first & slot_used[0] & ~slot_taken[0]
                    & (stale_distance[0] != 4'd0) & (stale_distance[0] <= 4'd8);
    assign stale[1] = s1_valid & s1_first & slot_used[1] & ~slot_taken[1]
                    & (stale_distance[1] != 4'd0) & (stale_distance[1] <= 4'd8);
    assign claim[0] = s1_valid & s1_first & s1_match[0] & ~s1_pick;
    assign claim[1] = s1_valid & s1_first & s1_match[1] & s1_pick;
    assign resync_distance[0] = slot_tag[0] - resync_symbol;
    assign resync_distance[1] = slot_tag[1] - resync_symbol;
    assign keep[0] = unlocking ? (slot_tag[0] == complete_symbol) : (slot_recent[0] & (resync_distance[0] <= 4'd1));
    assign keep[1] = unlocking ? (slot_tag[1] == complete_symbol) : (slot_recent[1] & (resync_distance[1] <= 4'd1));
    assign gap_free = ({2{unlocking | locking}} & slot_used & ~slot_taken & ~claim & ~keep)
                    | ({2{core_start}} & slot_used & ~slot_lock);

    always_comb begin
        free = stale | gap_free;
        if (circ_done) begin
            free = free | slot_lock;
        end
        if (release_slot) begin
            free[burst_slot_q] = 1'b1;
        end
    end

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            slot_used <= 2'd0;
            slot_full <= 2'd0;
            slot_taken <= 2'd0;
            slot_lock <= 2'd0;
            slot_recent <= 2'd0;
            slot_tag[0] <= 4'd0;
            slot_tag[1] <= 4'd0;
            last_full <= 1'b0;
            fill_index <= 6'd0;
            fill_whole <= 1'b0;
            locked_last <= 1'b0;
            circ_pending <= 1'b0;
        end else begin
            locked_last <= rx_locked;
            // intake
            if (tx_write) begin
                slot_used[tx_slot] <= 1'b1;
                slot_tag[tx_slot] <= tx_symbol;
                slot_full[tx_slot] <= tx_head[42] & (tx_opens | tx_in_order);
                if (tx_opens) begin
                    slot_recent[tx_slot] <= ~rx_locked;
                end
                fill_index <= tx_index;
                fill_whole <= tx_opens | tx_in_order;
                if (tx_head[42] && (tx_opens || tx_in_order)) begin
                    last_full <= tx_slot;
                end
            end

            // taken by a burst, then handed to the circular update
            slot_taken <= slot_taken | claim;
            if (s1_valid && s1_adapt) begin
                slot_lock[burst_slot_q] <= 1'b1;
                circ_pending <= 1'b1;
            end
            if (circ_done) begin
                slot_lock <= 2'd0;
                circ_pending <= 1'b0;
            end

            // freeing
            for (int i = 0; i < 2; i++) begin
                if (free[i]) begin
                    slot_used[i] <= 1'b0;
                    slot_taken[i] <= 1'b0;
                end
            end
        end
    end

    // STAGES 3 AND 4 MEMORY READ
    logic [45:0] s2_tone;
    logic        s2_gap;
    logic        s2_compute;
    logic        s2_store;
    logic        s2_slot;
    logic        s2_adapt;
    logic [45:0] s3_tone;
    logic        s3_gap;
    logic        s3_compute;
    logic        s3_store;
    logic        s3_adapt;
    logic [7:0]  s3_slot_copy;     // one per partial product

    always_ff @(posedge pipe_clock) begin
        s2_tone <= s1_tone;
        s2_gap <= s1_gap;
        s2_compute <= s1_compute;
        s2_store <= s1_store;
        s2_slot <= slot_now;
        s2_adapt <= s1_adapt;
        s3_tone <= s2_tone;
        s3_gap <= s2_gap;
        s3_compute <= s2_compute;
        s3_store <= s2_store;
        s3_adapt <= s2_adapt;
    end

    // Each copy is a separate register with the keep attribute, because
    // synthesis otherwise merges registers that have the same input. The
    // first copy also carries the slot down the pipeline.
    for (genvar p = 0; p < 8; p++) begin : g_slot_copy
        (* keep *)
        always_ff @(posedge pipe_clock) begin
            s3_slot_copy[p] <= s2_slot;
        end
    end

    // STAGE 5 PARTIAL PRODUCTS
    // Each constellation part is split into bytes, the upper one signed and
    // the lower one unsigned, so that no stage holds a full 18x16 multiply.
    // Every product selects its own constellation byte with its own copy of
    // the slot register, because one select driving all eight operand muxes
    // needs a buffer tree longer than the multiply allows.
    logic signed [17:0] tap_real;
    logic signed [17:0] tap_imag;
    logic [7:0]         rr_high_byte;
    logic [7:0]         rr_low_byte;
    logic [7:0]         ii_high_byte;
    logic [7:0]         ii_low_byte;
    logic [7:0]         ri_high_byte;
    logic [7:0]         ri_low_byte;
    logic [7:0]         ir_high_byte;
    logic [7:0]         ir_low_byte;
    logic signed [25:0] rr_high;
    logic signed [25:0] rr_low;
    logic signed [25:0] ii_high;
    logic signed [25:0] ii_low;
    logic signed [25:0] ri_high;
    logic signed [25:0] ri_low;
    logic signed [25:0] ir_high;
    logic signed [25:0] ir_low;
    logic [45:0]        s4_tone;
    logic               s4_gap;
    logic               s4_compute;
    logic               s4_store;
    logic               s4_adapt;
    logic               s4_slot;

    assign tap_real = tap_rdata_q[31:14];
    assign tap_imag = tap_rdata_q[63:46];

    // byte selection
    assign rr_high_byte = s3_slot_copy[0] ? const_rdata_q[47:40] : const_rdata_q[15:8];
    assign rr_low_byte = s3_slot_copy[1] ? const_rdata_q[39:32] : const_rdata_q[7:0];
    assign ii_high_byte = s3_slot_copy[2] ? const_rdata_q[63:56] : const_rdata_q[31:24];
    assign ii_low_byte = s3_slot_copy[3] ? const_rdata_q[55:48] : const_rdata_q[23:16];
    assign ri_high_byte = s3_slot_copy[4] ? const_rdata_q[63:56] : const_rdata_q[31:24];
    assign ri_low_byte = s3_slot_copy[5] ? const_rdata_q[55:48] : const_rdata_q[23:16];
    assign ir_high_byte = s3_slot_copy[6] ? const_rdata_q[47:40] : const_rdata_q[15:8];
    assign ir_low_byte = s3_slot_copy[7] ? const_rdata_q[39:32] : const_rdata_q[7:0];

    always_ff @(posedge pipe_clock) begin
        rr_high <= 26'(tap_real * $signed(rr_high_byte));
        rr_low <= 26'(tap_real * $signed({1'b0, rr_low_byte}));
        ii_high <= 26'(tap_imag * $signed(ii_high_byte));
        ii_low <= 26'(tap_imag * $signed({1'b0, ii_low_byte}));
        ri_high <= 26'(tap_real * $signed(ri_high_byte));
        ri_low <= 26'(tap_real * $signed({1'b0, ri_low_byte}));
        ir_high <= 26'(tap_imag * $signed(ir_high_byte));
        ir_low <= 26'(tap_imag * $signed({1'b0, ir_low_byte}));
        s4_tone <= s3_tone;
        s4_gap <= s3_gap;
        s4_compute <= s3_compute;
        s4_store <= s3_store;
        s4_adapt <= s3_adapt;
        s4_slot <= s3_slot_copy[0];
    end

    // STAGE 6 PRODUCT SUMS
    // The rounding constant of the following shift by 15 is added here.
    logic signed [34:0] s5_real;
    logic signed [34:0] s5_imag;
    logic [45:0]        s5_tone;
    logic               s5_gap;
    logic               s5_compute;
    logic               s5_store;
    logic               s5_adapt;
    logic               s5_slot;

    always_ff @(posedge pipe_clock) begin
        s5_real <= (35'(rr_high) <<< 8) + 35'(rr_low) - (35'(ii_high) <<< 8) - 35'(ii_low) + 35'sd16384;
        s5_imag <= (35'(ri_high) <<< 8) + 35'(ri_low) + (35'(ir_high) <<< 8) + 35'(ir_low) + 35'sd16384;
        s5_tone <= s4_tone;
        s5_gap <= s4_gap;
        s5_compute <= s4_compute;
        s5_store <= s4_store;
        s5_adapt <= s4_adapt;
        s5_slot <= s4_slot;
    end

    // STAGE 7 SUBTRACT, ROUND AND SATURATE
    logic signed [20:0] clean_real;
    logic signed [20:0] clean_imag;
    logic [15:0]        sat_real;
    logic [15:0]        sat_imag;
    logic [31:0]        s6_data;
    logic [8:0]         s6_index;
    logic [3:0]         s6_symbol;
    logic               s6_last;
    logic               s6_gap;
    logic               s6_store;
    logic               s6_adapt;
    logic               s6_slot;

    assign clean_real = 21'($signed(s5_tone[15:0])) - 21'(s5_real >>> 15);
    assign clean_imag = 21'($signed(s5_tone[31:16])) - 21'(s5_imag >>> 15);
    assign sat_real = saturate(clean_real);
    assign sat_imag = saturate(clean_imag);

    always_ff @(posedge pipe_clock) begin
        s6_data <= s5_compute ? {sat_imag, sat_real} : s5_tone[31:0];
        s6_index <= s5_tone[40:32];
        s6_symbol <= s5_tone[44:41];
        s6_last <= s5_tone[45];
        s6_gap <= s5_gap;
        s6_store <= s5_store;
        s6_adapt <= s5_adapt;
        s6_slot <= s5_slot;
    end

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            s6_valid <= 1'b0;
        end else begin
            s1_valid <= enter;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
            s6_valid <= s5_valid;
        end
    end

    // BURST NOTIFICATION
    assign burst_valid = s6_valid & s6_adapt;
    assign burst_symbol = s6_symbol;
    assign burst_slot = s6_slot;

    // STAGE 8 OUTPUT REGISTER AND QUEUE
    // The pipeline never stalls, so the queue holds every tone that the port's
    // credit count lets in while dmt_tone_ready is low. Every tone is written
    // at the write pointer, and the output register loads the oldest one not
    // yet loaded, so dmt_tone_ready reaches only the pointers and the output
    // register.
    logic [46:0] s6_out;
    logic [46:0] next_out;
    logic [46:0] out_q;
    logic        out_valid_q;
    logic [46:0] queue [QUEUE_DEPTH];
    logic [3:0]  queue_read;
    logic [3:0]  queue_read_next;
    logic [3:0]  queue_write;
    logic [3:0]  queue_count;
    logic [3:0]  queue_count_more;
    logic        queue_waiting;
    logic        head_free;
    logic        load;

    assign s6_out = {s6_gap, s6_last, s6_symbol, s6_index, s6_data};
    assign queue_waiting = queue_count != 4'd0;
    assign next_out = queue_waiting ? queue[queue_read] : s6_out;
    assign queue_read_next = (queue_read == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_read + 4'd1;
    assign queue_count_more = queue_count + {3'd0, s6_valid};
    assign take = out_valid_q & dmt_tone_ready;
    assign head_free = ~out_valid_q | dmt_tone_ready;
    assign load = head_free & (queue_waiting | s6_valid);

    always_ff @(posedge core_gclock) begin
        if (s6_valid) begin
            queue[queue_write] <= s6_out;
        end
    end

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            out_q <= '0;
            out_valid_q <= 1'b0;
            queue_read <= 4'd0;
            queue_write <= 4'd0;
            queue_count <= 4'd0;
        end else begin
            if (head_free) begin
                out_valid_q <= queue_waiting | s6_valid;
            end
            if (load) begin
                out_q <= next_out;
                queue_read <= queue_read_next;
            end
            if (s6_valid) begin
                queue_write <= (queue_write == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_write + 4'd1;
            end
            queue_count <= load ? queue_count_more - 4'd1 : queue_count_more;
        end
    end

    assign dmt_tone_data = out_q[31:0];
    assign dmt_tone_index = out_q[40:32];
    assign dmt_tone_symbol = out_q[44:41];
    assign dmt_tone_last = out_q[45];
    assign dmt_tone_gap = out_q[46];
    assign dmt_tone_valid = out_valid_q;

    // ERROR WRITE BUFFER
    // Two entries cover one tail FIR window write, which takes grad_snap first.
    logic [40:0] error_first;
    logic [40:0] error_second;
    logic [40:0] error_new;
    logic [1:0]  error_count;
    logic        error_push;
    logic        error_land;

    assign error_new = {s6_symbol[0], 2'd0, s6_index[5:0], s6_data};
    assign error_push = s6_valid & s6_store;
    assign error_land = (error_count - {1'b0, error_grant}) != 2'd0;

    always_ff @(posedge core_gclock) begin
        if (error_grant && error_count == 2'd2) begin
            error_first <= error_second;
        end
        if (error_push && !error_land) begin
            error_first <= error_new;
        end
        if (error_push && error_land) begin
            error_second <= error_new;
        end
    end

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            error_count <= 2'd0;
        end else begin
            error_count <= error_count + {1'b0, error_push} - {1'b0, error_grant};
        end
    end

    assign error_valid = error_count != 2'd0;
    assign error_address = error_first[40:32];
    assign error_data = error_first[31:0];

    // IDLE
    assign tone_idle = ~fft_in_valid & (pipe_count == 4'd0) & (error_count == 2'd0)
                     & ~tap_enable_q & ~tap_read_q & ~const_enable_q & ~const_read_q;

    // ASSERTIONS
    always @(posedge core_gclock) begin
        assert (!(error_push && error_count == 2'd2 && !error_grant));
        assert (!(s6_valid && queue_count == 4'(QUEUE_DEPTH) && !load));
    end

    function automatic logic [15:0] saturate(input logic signed [20:0] value);
        if (value > 21'sd32767) begin
            return 16'h7fff;
        end else if (value < -21'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

endmodule
