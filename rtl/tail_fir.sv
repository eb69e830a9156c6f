// Tail FIR that removes the intersymbol echo from each receive sample.
module tail_fir #(
    parameter int LANES = 4
) (
    input  logic        core_gclock,
    input  logic        core_reset_n,
    input  logic        scan_en,

    // PAIR STREAM
    input  logic        pair_valid,
    output logic        pair_ready,
    input  logic [15:0] pair_tx_data,
    input  logic [15:0] pair_rx_data,
    input  logic        pair_first,
    input  logic [3:0]  pair_symbol,
    input  logic        pair_resync,

    // CORRECTED SAMPLES
    output logic [15:0] dmt_sample_data,
    output logic        dmt_sample_first,
    output logic [3:0]  dmt_sample_symbol,
    output logic        dmt_sample_gap,
    output logic        dmt_sample_valid,
    input  logic        dmt_sample_ready,

    // CONTROL
    input  logic        core_hold,
    input  logic        gap_active,
    input  logic [9:0]  cfg_offset_sh,
    output logic        framing_error,
    output logic        sample_idle,

    // COEFFICIENT BROADCAST AND SWAP
    input  logic        bcast_valid,
    input  logic [7:0]  bcast_index,
    input  logic [15:0] bcast_coef,
    input  logic        swap_pending,
    input  logic [3:0]  swap_symbol,
    output logic        swap_done,

    // GRADIENT WINDOW
    output logic        dwin_valid,
    output logic [8:0]  dwin_address,
    output logic [31:0] dwin_data,
    input  logic [1:0]  snap_held,         // grad_snap halves held by the update engine

    // RECEIVE STATUS
    output logic [3:0]  rx_symbol,
    output logic [10:6] rx_position,      // receive position in steps of 64
    output logic        rx_locked,
    output logic [15:0] complete_mask,
    output logic [3:0]  complete_symbol,      // last receive symbol completed without a gap
    output logic [3:0]  resync_symbol         // transmit symbol of the last resynchronizing sample
);

    localparam int TAPS = LANES * 24;
    localparam int WINDOW_START = 960 - TAPS;
    localparam int SYMBOL_LENGTH = 1088;
    localparam int ISSUE_CYCLES = 25;          // one load and swap cycle, then 24 taps
    localparam int SUM_BITS = 42;
    localparam int META_BITS = 22;

    // ACCEPT STAGE
    logic [10:0]        position;              // transmit position of the next pair
    logic [10:0]        receive_position;      // receive position of the next pair
    logic               position_late;         // next pair at or past the receive boundary
    logic [10:0]        resync_receive;        // receive position of transmit position 0
    logic               resync_late;
    logic [10:0]        write_end;             // first transmit position past the ring writes
    logic               accept_ready;          // pair_ready apart from core_hold
    logic               locked;
    logic               gap_flagged;           // resynchronized inside a receive symbol
    logic               symbol_whole;          // current receive symbol seen from position 0
    logic               symbol_blocked;        // current receive symbol met its grad_snap half held
    logic [3:0]         last_symbol;
    logic               last_end;
    logic               gap_seen;
    logic               gap_start;
    logic [1:0]         credits;               // samples accepted and not yet delivered
    logic [4:0]         issue_wait;
    logic               take;
    logic               framing_bad;
    logic               admit;
    logic [10:0]        position_now;
    logic               late;
    logic [10:0]        receive_now;
    logic [3:0]         symbol_now;
    logic               boundary_now;
    logic               flagged_now;
    logic               blocked_now;
    logic               deliver;

    // SEQUENCER
    logic               step_read;
    logic               step_write;
    logic               step_capture;
    logic               step_difference;
    logic               step_issue;
    logic [15:0]        sample_tx;
    logic [15:0]        sample_rx;
    logic [10:0]        sample_position;
    logic [10:0]        sample_receive;
    logic [3:0]         sample_symbol;
    logic               sample_first;
    logic               sample_flagged;
    logic               sample_swap;
    logic               sample_read;
    logic               sample_write;
    logic               sample_window;

    // TRANSMIT RING
    logic               ring_enable;
    logic               ring_write;
    logic [7:0]         ring_address;
    logic [15:0]        ring_data;
    logic               ring_mask_high;
    logic               ring_mask_low;
    logic [31:0]        ring_read_data;
    logic [31:0]        ring_captured;
    logic [8:0]         write_entry;
    logic [15:0]        ring_old;
    logic [16:0]        difference;
    logic [16:0]        difference_round;
    logic [15:0]        difference_half;
    logic [15:0]        window_even;
    logic [8:0]         window_offset;

    // BROADCAST
    logic [LANES-1:0]   load_write;
    logic [4:0]         load_word;
    logic [15:0]        load_coef;
    logic [LANES-1:0]   bcast_hit;
    logic [4:0]         bcast_word;

    // LANE ARRAY
    logic [LANES:0]     west_start;
    logic [LANES:0]     west_first;
    logic [LANES:0]     west_swap;
    logic [LANES:0]     east_start;
    logic [LANES:0]     east_swap;
    logic [16:0]        lane_sample [LANES+1];
    logic [SUM_BITS-1:0] lane_sum [LANES+1];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LANES:0]     east_first;            // lane 0's copy goes nowhere
    logic [2:0]         first_tap [LANES+1];   // the west lane's flags go nowhere
    logic [LANES:0]     lane_full;             // the west lane's goes nowhere
    logic [LANES-1:0]   lane_sum_valid;        // only lane 0's marks the total
    /* verilator lint_on UNUSEDSIGNAL */

    // RESULT
    logic [META_BITS-1:0] meta [3];
    logic [1:0]         meta_write_slot;
    logic [1:0]         meta_read_slot;
    logic               round_valid;
    logic [26:0]        round_value;
    logic [META_BITS-1:0] round_meta;
    logic [26:0]        sum_rounded;
    logic [20:0]        total_low;             // lower half of the lane total, held for the upper half
    logic               total_upper_valid;
    logic [27:0]        correction;
    logic [15:0]        corrected;
    logic               spare_valid;
    logic [15:0]        spare_data;
    logic               spare_first;
    logic [3:0]         spare_symbol;
    logic               spare_gap;
    logic               result_waiting;        // result held in the round registers behind the spare
    logic               result_ready;
    logic               head_load;
    logic               head_fill;
    logic               spare_load;

    // OFFSET DERIVED VALUES
    // The offset is static while the core runs, so these follow it one cycle late.
    always_ff @(posedge core_gclock) begin
        resync_late <= cfg_offset_sh == 10'd0;
        resync_receive <= (cfg_offset_sh == 10'd0) ? 11'd0 : 11'(SYMBOL_LENGTH) - {1'b0, cfg_offset_sh};
        write_end <= {1'b0, cfg_offset_sh} + 11'd64;
    end

    // POSITION BOOKKEEPING
    // The receive position and the boundary side of the next pair are kept beside its
    // transmit position, so that a pair is accepted without a subtraction.
    assign take = pair_valid & pair_ready;
    assign position_now = pair_resync ? 11'd0 : position;
    assign framing_bad = locked & ~pair_resync & (pair_first ^ (position == 11'd0));
    assign admit = take & (pair_resync | (locked & ~framing_bad));
    assign late = pair_resync ? resync_late : position_late;
    assign receive_now = pair_resync ? resync_receive : receive_position;
    // A receive symbol keeps the number taken at its boundary, so a renumbered transmit symbol
    // renames only the receive symbols that start after it.
    assign symbol_now = (boundary_now | pair_resync) ? (late ? pair_symbol : pair_symbol - 4'd1) : last_symbol;
    assign boundary_now = receive_now == 11'd0;
    assign flagged_now = ~boundary_now & (pair_resync | gap_flagged);
    // A receive symbol whose window meets its grad_snap half held by an update writes no more d'
    // and is not complete, so its burst is not adapted.
    assign blocked_now = ((boundary_now | pair_resync) ? 1'b0 : symbol_blocked)
                       | (snap_held[symbol_now[0]] & (receive_now >= 11'(WINDOW_START)));
    assign gap_start = gap_active & ~gap_seen;
    assign deliver = dmt_sample_valid & dmt_sample_ready;

    assign pair_ready = ~core_hold & accept_ready;

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            position <= 11'd0;
            receive_position <= 11'd0;
            position_late <= 1'b0;
            locked <= 1'b0;
            gap_flagged <= 1'b0;
            symbol_whole <= 1'b0;
            symbol_blocked <= 1'b0;
            last_symbol <= 4'd0;
            last_end <= 1'b0;
            gap_seen <= 1'b1;
            framing_error <= 1'b0;
            complete_mask <= 16'd0;
            complete_symbol <= 4'd0;
            resync_symbol <= 4'd0;
        end else begin
            gap_seen <= gap_active;
            framing_error <= take & framing_bad;

            if (admit) begin
                position <= (position_now == 11'(SYMBOL_LENGTH - 1)) ? 11'd0 : position_now + 11'd1;
                receive_position <= (receive_now == 11'(SYMBOL_LENGTH - 1)) ? 11'd0 : receive_now + 11'd1;
                position_late <= (receive_now == 11'(SYMBOL_LENGTH - 1)) | (late & (position_now != 11'(SYMBOL_LENGTH - 1)));
                locked <= 1'b1;
                if (pair_resync) begin
                    resync_symbol <= pair_symbol;
                end
                gap_flagged <= flagged_now;
                symbol_whole <= boundary_now | (symbol_whole & ~pair_resync);
                symbol_blocked <= blocked_now;
                last_symbol <= symbol_now;
                last_end <= receive_now == 11'(SYMBOL_LENGTH - 1);
                if (boundary_now | pair_resync) begin
                    complete_mask[symbol_now] <= 1'b0;
                end else if (receive_now == 11'(SYMBOL_LENGTH - 1) && symbol_whole && !blocked_now) begin
                    complete_mask[symbol_now] <= 1'b1;
                    complete_symbol <= symbol_now;
                end
            end else if (take & framing_bad) begin
                locked <= 1'b0;
                symbol_whole <= 1'b0;
                if (!last_end) begin
                    complete_mask[last_symbol] <= 1'b0;
                end
            end else if (gap_start) begin
                locked <= 1'b0;
                symbol_whole <= 1'b0;
                if (!last_end) begin
                    complete_mask[last_symbol] <= 1'b0;
                end
            end
        end
    end

    assign rx_locked = locked;

    // ISSUE PACING
    // The next sample's token may leave no sooner than ISSUE_CYCLES after the last one, and at
    // most two samples are held. accept_ready is that condition for the next cycle.
    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            issue_wait <= 5'd0;
            credits <= 2'd0;
            accept_ready <= 1'b0;
        end else begin
            accept_ready <= ~(admit | step_read | step_write | step_capture | step_difference | step_issue) & (issue_wait <= 5'd1) & (deliver | ~(credits == 2'd3 | (credits == 2'd2 & admit)));
            if (step_issue) begin
                issue_wait <= 5'(ISSUE_CYCLES - 6);
            end else if (issue_wait != 5'd0) begin
                issue_wait <= issue_wait - 5'd1;
            end

            if (admit & ~deliver) begin
                credits <= credits + 2'd1;
            end else if (deliver & ~admit) begin
                credits <= credits - 2'd1;
            end
        end
    end

    assign sample_idle = credits == 2'd0;

    // SEQUENCER
    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            step_read <= 1'b0;
            step_write <= 1'b0;
            step_capture <= 1'b0;
            step_difference <= 1'b0;
            step_issue <= 1'b0;
        end else begin
            step_read <= admit;
            step_write <= step_read;
            step_capture <= step_write;
            step_difference <= step_capture;
            step_issue <= step_difference;
        end
    end

    always_ff @(posedge core_gclock) begin
        if (admit) begin
            sample_tx <= pair_tx_data;
            sample_rx <= pair_rx_data;
            sample_position <= position_now;
            sample_receive <= receive_now;
            sample_symbol <= symbol_now;
            sample_first <= boundary_now;
            sample_flagged <= flagged_now;
            sample_swap <= boundary_now & swap_pending & ~(4'(symbol_now - swap_symbol) >= 4'd8);
            sample_read <= ~late & ~flagged_now;
            sample_write <= (position_now >= 11'd64) & (position_now < write_end);
            // Flagged samples, which lie before the first boundary after a resynchronization, and
            // those of a blocked symbol write no d'.
            sample_window <= (receive_now >= 11'(WINDOW_START)) & ~flagged_now & ~blocked_now;
        end
    end

    // TRANSMIT RING
    // Ring entry p is read at position p and rewritten at position p + 64, one symbol later.
    assign write_entry = 9'(sample_position - 11'd64);
    assign ring_write = step_capture;          // the cycle after step_write, with the address and data

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            ring_enable <= 1'b0;
        end else begin
            ring_enable <= (step_read & sample_read) | (step_write & sample_write);
        end
    end

    always_ff @(posedge core_gclock) begin
        if (step_read) begin
            ring_address <= sample_position[8:1];
        end else if (step_write) begin
            ring_address <= write_entry[8:1];
        end
        if (step_write) begin
            ring_data <= sample_tx;
            ring_mask_high <= write_entry[0];
            ring_mask_low <= ~write_entry[0];
        end
        ring_captured <= ring_read_data;
    end

    sram_1p #(
        .WORDS (256),
        .BITS  (32)
    ) u_tx_ring (
        .clock      (core_gclock),
        .enable     (ring_enable),
        .write      (ring_write),
        .address    (ring_address),
        .write_data ({ring_data, ring_data}),
        .write_mask ({{16{ring_mask_high}}, {16{ring_mask_low}}}),
        .read_data  (ring_read_data),
        .scan_en    (scan_en)
    );

    // TRANSMIT DIFFERENCE
    assign ring_old = sample_position[0] ? ring_captured[31:16] : ring_captured[15:0];

    always_ff @(posedge core_gclock) begin
        if (step_difference) begin
            difference <= sample_read ? {sample_tx[15], sample_tx} - {ring_old[15], ring_old} : 17'd0;
        end
    end

    // GRADIENT WINDOW
    // The even sample is held and written with the odd one, so each word is written once.
    assign difference_round = {difference[16], difference[16:1]} + {16'd0, difference[0]};
    assign difference_half = (difference_round[16:15] == 2'b01) ? 16'h7fff : difference_round[15:0];
    assign window_offset = 9'(sample_receive - 11'(WINDOW_START));

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            dwin_valid <= 1'b0;
        end else begin
            dwin_valid <= step_issue & sample_window & window_offset[0];
        end
    end

    always_ff @(posedge core_gclock) begin
        if (step_issue & sample_window) begin
            if (window_offset[0]) begin
                dwin_address <= {sample_symbol[0], 8'd64 + window_offset[8:1]};
                dwin_data <= {difference_half, window_even};
            end else begin
                window_even <= difference_half;
            end
        end
    end

    // RECEIVE STATUS
    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            rx_symbol <= 4'd0;
            rx_position <= 5'd0;
        end else if (step_issue) begin
            rx_symbol <= sample_symbol;
            rx_position <= sample_receive[10:6];
        end
    end

    // BROADCAST
    // Registered once after decoding, so that it reaches both ends of the lane row in a cycle.
    always_comb begin
        bcast_word = 5'd0;
        for (int l = 0; l < LANES; l++) begin
            bcast_hit[l] = (bcast_index >= 8'(24 * l)) && (bcast_index < 8'(24 * l + 24));
            if (bcast_hit[l]) begin
                bcast_word = 5'(bcast_index - 8'(24 * l));
            end
        end
    end

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            load_write <= '0;
        end else begin
            load_write <= bcast_valid ? bcast_hit : '0;
        end
    end

    always_ff @(posedge core_gclock) begin
        load_word <= bcast_word;
        load_coef <= bcast_coef;
    end

    // LANE ARRAY
    assign west_start[0] = step_issue;
    assign west_first[0] = sample_first;
    assign west_swap[0] = sample_swap;
    assign east_start[LANES] = west_start[LANES];
    assign east_first[LANES] = west_first[LANES];
    assign east_swap[LANES] = west_swap[LANES];
    assign lane_sample[0] = difference;
    assign lane_full[0] = 1'b1;
    assign lane_sum[LANES] = '0;
    assign first_tap[0] = 3'd0;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        fir_lane #(
            .HEAD (l == 0)
        ) u_lane (
            .clock            (core_gclock),
            .reset_n          (core_reset_n),
            .scan_en          (scan_en),
            .load_write       (load_write[l]),
            .load_word        (load_word),
            .load_coef        (load_coef),
            .west_start_in    (west_start[l]),
            .west_first_in    (west_first[l]),
            .west_swap_in     (west_swap[l]),
            .west_start_out   (west_start[l + 1]),
            .west_first_out   (west_first[l + 1]),
            .west_swap_out    (west_swap[l + 1]),
            .east_start_in    (east_start[l + 1]),
            .east_first_in    (east_first[l + 1]),
            .east_swap_in     (east_swap[l + 1]),
            .east_start_out   (east_start[l]),
            .east_first_out   (east_first[l]),
            .east_swap_out    (east_swap[l]),
            .first_tap_in     (first_tap[l]),
            .first_tap_out    (first_tap[l + 1]),
            .sample_in        (lane_sample[l]),
            .sample_in_valid  (lane_full[l]),
            .sample_out       (lane_sample[l + 1]),
            .sample_out_valid (lane_full[l + 1]),
            .sum_in           (lane_sum[l + 1]),
            .sum_out          (lane_sum[l]),
            .sum_valid        (lane_sum_valid[l])
        );
    end

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            swap_done <= 1'b0;
        end else begin
            swap_done <= east_start[0] & east_swap[0];
        end
    end

    // RESULT QUEUE
    // At most three samples are in flight, as the credit count allows.
    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            meta_write_slot <= 2'd0;
            meta_read_slot <= 2'd0;
            total_upper_valid <= 1'b0;
            round_valid <= 1'b0;
        end else begin
            if (step_issue) begin
                meta_write_slot <= (meta_write_slot == 2'd2) ? 2'd0 : meta_write_slot + 2'd1;
            end
            if (total_upper_valid) begin
                meta_read_slot <= (meta_read_slot == 2'd2) ? 2'd0 : meta_read_slot + 2'd1;
            end
            total_upper_valid <= lane_sum_valid[0];
            round_valid <= total_upper_valid;
        end
    end

    always_ff @(posedge core_gclock) begin
        if (step_issue) begin
            meta[meta_write_slot] <= {sample_rx, sample_first, sample_symbol, sample_flagged};
        end
    end

    // CORRECTION
    // Rounding half up by 15 bits adds bit 14 to the truncated value.
    assign sum_rounded = {lane_sum[0][SUM_BITS-1:21], total_low[20:15]} + {26'd0, total_low[14]};

    always_ff @(posedge core_gclock) begin
        if (lane_sum_valid[0]) begin
            total_low <= lane_sum[0][20:0];
        end
        if (total_upper_valid) begin
            round_value <= sum_rounded;
            round_meta <= meta[meta_read_slot];
        end
    end

    assign correction = {{12{round_meta[21]}}, round_meta[21:6]} - {round_value[26], round_value};

    always_comb begin
        if (!correction[27] && correction[26:15] != 12'd0) begin
            corrected = 16'h7fff;
        end else if (correction[27] && correction[26:15] != 12'hfff) begin
            corrected = 16'h8000;
        end else begin
            corrected = correction[15:0];
        end
    end

    // OUTPUT REGISTER AND SKID
    // The head register drives the pins, and the spare register and then the round registers
    // hold the results behind it. With all three full the credit count has stopped the lanes.
    assign head_load = ~dmt_sample_valid | dmt_sample_ready;
    assign result_ready = round_valid | result_waiting;
    assign head_fill = head_load & (spare_valid | result_ready);
    assign spare_load = result_ready & (head_load ? spare_valid : ~spare_valid);

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            dmt_sample_valid <= 1'b0;
            dmt_sample_first <= 1'b0;
            dmt_sample_symbol <= 4'd0;
            dmt_sample_gap <= 1'b0;
            spare_valid <= 1'b0;
            result_waiting <= 1'b0;
        end else begin
            dmt_sample_valid <= spare_valid | result_ready | ~head_load;
            spare_valid <= head_load ? (spare_valid & result_ready) : (spare_valid | result_ready);
            result_waiting <= result_ready & spare_valid & ~head_load;
            if (head_fill) begin
                dmt_sample_first <= spare_valid ? spare_first : round_meta[5];
                dmt_sample_symbol <= spare_valid ? spare_symbol : round_meta[4:1];
                dmt_sample_gap <= spare_valid ? spare_gap : round_meta[0];
            end
        end
    end

    always_ff @(posedge core_gclock) begin
        if (head_fill) begin
            dmt_sample_data <= spare_valid ? spare_data : corrected;
        end
        if (spare_load) begin
            spare_data <= corrected;
            spare_first <= round_meta[5];
            spare_symbol <= round_meta[4:1];
            spare_gap <= round_meta[0];
        end
    end

endmodule
