// Crossing of the AFE sample streams into the core clock, with gap detection and flush.
module afe_bridge (
    input  logic        afe_clock,
    input  logic        afe_reset_n,
    input  logic        core_gclock,
    input  logic        core_reset_n,

    // AFE STREAMS
    input  logic [15:0] afe_rx_data,
    input  logic        afe_rx_valid,
    output logic        afe_rx_ready,
    input  logic [15:0] afe_tx_data,
    input  logic        afe_tx_first,
    input  logic [3:0]  afe_tx_symbol,
    input  logic        afe_tx_valid,
    output logic        afe_tx_ready,

    // CORE CONTROL
    input  logic        core_hold,
    input  logic        core_start,
    input  logic        framing_error,

    // PAIR STREAM
    output logic        pair_valid,
    input  logic        pair_ready,
    output logic [15:0] pair_tx_data,
    output logic [15:0] pair_rx_data,
    output logic        pair_first,
    output logic [3:0]  pair_symbol,
    output logic        pair_resync,

    // STATUS
    output logic        gap_event,
    output logic        gap_active,
    output logic        afe_clock_present,
    output logic        overflow_seen,
    output logic        afe_alive_seen
);

    localparam logic [2:0] AFE_WAIT = 3'd0;   // stopped until the next flush
    localparam logic [2:0] AFE_FLUSH = 3'd1;
    localparam logic [2:0] AFE_HUNT = 3'd2;   // dropping transmit samples up to afe_tx_first
    localparam logic [2:0] AFE_RUN = 3'd3;
    localparam logic [2:0] AFE_HALT = 3'd4;   // overflow seen, stopped until the flush

    localparam logic [2:0] CORE_WAIT = 3'd0;
    localparam logic [2:0] CORE_REQUEST = 3'd1;
    localparam logic [2:0] CORE_CLEAR = 3'd2;
    localparam logic [2:0] CORE_RELEASE = 3'd3;
    localparam logic [2:0] CORE_RUN = 3'd4;

    localparam int TX_BITS = 21;

    // AFE DOMAIN
    logic              core_alive_seen;
    logic              request_seen;
    logic [2:0]        afe_state;
    logic [2:0]        afe_state_next;
    logic              afe_alive;
    logic              afe_toggle;
    logic              flush_ack;
    logic              overflow_flag;
    logic              rx_take;
    logic              tx_take;
    logic              afe_writing;
    logic              afe_overflow;
    logic              rx_write;
    logic              tx_write;
    logic              rx_room;
    logic              tx_room;
    logic              fifo_write_clear;

    // CORE DOMAIN
    logic              ack_seen;
    logic              toggle_seen;
    logic              toggle_last;
    logic [4:0]        quiet_count;
    logic [4:0]        quiet_next;
    logic [1:0]        change_count;
    logic              toggle_change;
    logic              core_alive;
    logic [2:0]        core_state;
    logic [2:0]        core_state_next;
    logic              flush_request;
    logic              flush_again;
    logic              resync_pending;
    logic              cause_level;
    logic              cause_pulse;
    logic              flush_allowed;
    logic              fifo_read_clear;
    logic              rx_empty;
    logic              tx_empty;
    logic              pop;
    logic [15:0]       rx_word;
    logic [TX_BITS-1:0] tx_word;

    // RESET AND CONTROL CROSSINGS INTO THE AFE DOMAIN
    bit_sync u_core_alive_sync (
        .clock   (afe_clock),
        .reset_n (afe_reset_n),
        .data    (core_alive),
        .synced  (core_alive_seen)
    );

    bit_sync u_request_sync (
        .clock   (afe_clock),
        .reset_n (afe_reset_n),
        .data    (flush_request),
        .synced  (request_seen)
    );

    // AFE STATE
    assign tx_take = afe_tx_valid & afe_tx_ready;
    assign rx_take = afe_rx_valid & afe_rx_ready;
    assign afe_writing = (afe_state == AFE_HUNT) | (afe_state == AFE_RUN);
    assign afe_overflow = afe_writing & ((afe_rx_valid & ~afe_rx_ready) | (afe_tx_valid & ~afe_tx_ready));

    // Pairing restarts at afe_tx_first, with the receive sample taken in the same cycle or later.
    assign tx_write = (afe_state == AFE_RUN) ? tx_take : ((afe_state == AFE_HUNT) & tx_take & afe_tx_first);
    assign rx_write = (afe_state == AFE_RUN) ? rx_take : ((afe_state == AFE_HUNT) & rx_take & tx_take & afe_tx_first);
    assign fifo_write_clear = afe_state == AFE_FLUSH;

    always_comb begin
        afe_state_next = afe_state;
        if (!core_alive_seen) begin
            afe_state_next = AFE_WAIT;
        end else if (request_seen) begin
            afe_state_next = AFE_FLUSH;
        end else begin
            case (afe_state)
                AFE_FLUSH: afe_state_next = AFE_HUNT;
                AFE_HUNT: begin
                    if (afe_overflow) begin
                        afe_state_next = AFE_HALT;
                    end else if (tx_take & afe_tx_first) begin
                        afe_state_next = AFE_RUN;
                    end
                end
                AFE_RUN: begin
                    if (afe_overflow) begin
                        afe_state_next = AFE_HALT;
                    end
                end
                default: afe_state_next = afe_state;
            endcase
        end
    end

    always_ff @(posedge afe_clock or negedge afe_reset_n) begin
        if (!afe_reset_n) begin
            afe_state <= AFE_WAIT;
            flush_ack <= 1'b0;
            overflow_flag <= 1'b0;
            afe_rx_ready <= 1'b0;
            afe_tx_ready <= 1'b0;
            afe_alive <= 1'b0;
            afe_toggle <= 1'b0;
        end else begin
            afe_state <= afe_state_next;
            flush_ack <= afe_state_next == AFE_FLUSH;
            overflow_flag <= afe_state_next == AFE_HALT;
            afe_rx_ready <= ((afe_state_next == AFE_HUNT) | (afe_state_next == AFE_RUN)) & rx_room;
            afe_tx_ready <= ((afe_state_next == AFE_HUNT) | (afe_state_next == AFE_RUN)) & tx_room;
            afe_alive <= 1'b1;
            afe_toggle <= ~afe_toggle;
        end
    end

    // SAMPLE FIFOS
    sample_fifo #(
        .WIDTH (16)
    ) u_rx_fifo (
        .write_clock   (afe_clock),
        .write_reset_n (afe_reset_n),
        .write_clear   (fifo_write_clear),
        .write_enable  (rx_write),
        .write_data    (afe_rx_data),
        .write_room    (rx_room),
        .read_clock    (core_gclock),
        .read_reset_n  (core_reset_n),
        .read_clear    (fifo_read_clear),
        .read_enable   (pop),
        .read_data     (rx_word),
        .read_empty    (rx_empty)
    );

    sample_fifo #(
        .WIDTH (TX_BITS)
    ) u_tx_fifo (
        .write_clock   (afe_clock),
        .write_reset_n (afe_reset_n),
        .write_clear   (fifo_write_clear),
        .write_enable  (tx_write),
        .write_data    ({afe_tx_symbol, afe_tx_first, afe_tx_data}),
        .write_room    (tx_room),
        .read_clock    (core_gclock),
        .read_reset_n  (core_reset_n),
        .read_clear    (fifo_read_clear),
        .read_enable   (pop),
        .read_data     (tx_word),
        .read_empty    (tx_empty)
    );

    // AFE STATUS CROSSINGS INTO THE CORE DOMAIN
    bit_sync u_afe_alive_sync (
        .clock   (core_gclock),
        .reset_n (core_reset_n),
        .data    (afe_alive),
        .synced  (afe_alive_seen)
    );

    bit_sync u_ack_sync (
        .clock   (core_gclock),
        .reset_n (core_reset_n),
        .data    (flush_ack),
        .synced  (ack_seen)
    );

    bit_sync u_overflow_sync (
        .clock   (core_gclock),
        .reset_n (core_reset_n),
        .data    (overflow_flag),
        .synced  (overflow_seen)
    );

    bit_sync u_toggle_sync (
        .clock   (core_gclock),
        .reset_n (core_reset_n),
        .data    (afe_toggle),
        .synced  (toggle_seen)
    );

    logic afe_in_reset;

    assign afe_in_reset = ~afe_alive_seen;

    // CLOCK PRESENCE
    assign toggle_change = toggle_seen ^ toggle_last;
    assign quiet_next = toggle_change ? 5'd0 : ((quiet_count == 5'd16) ? quiet_count : quiet_count + 5'd1);

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            toggle_last <= 1'b0;
            quiet_count <= 5'd0;
            change_count <= 2'd0;
            afe_clock_present <= 1'b0;
        end else begin
            toggle_last <= toggle_seen;
            quiet_count <= quiet_next;
            if (quiet_next == 5'd16) begin
                afe_clock_present <= 1'b0;
                change_count <= 2'd0;
            end else if (!afe_clock_present && toggle_change) begin
                change_count <= change_count + 2'd1;
                if (change_count == 2'd3) begin
                    afe_clock_present <= 1'b1;
                end
            end
        end
    end

    // FLUSH HANDSHAKE
    // The read pointer is cleared one cycle before the request falls, so that the AFE side
    // sees the cleared pointer no later than the end of the request.
    assign cause_level = core_hold | ~afe_clock_present | afe_in_reset;
    assign cause_pulse = framing_error | core_start;
    assign flush_allowed = ~core_hold & afe_clock_present & ~afe_in_reset & ~ack_seen;
    assign fifo_read_clear = (core_state == CORE_CLEAR) | (core_state == CORE_RELEASE) | ((core_state == CORE_REQUEST) & ack_seen);

    always_comb begin
        core_state_next = core_state;
        case (core_state)
            CORE_WAIT: begin
                if (flush_allowed) begin
                    core_state_next = CORE_REQUEST;
                end
            end
            CORE_REQUEST: begin
                if (ack_seen) begin
                    core_state_next = CORE_CLEAR;
                end
            end
            CORE_CLEAR: core_state_next = CORE_RELEASE;
            CORE_RELEASE: begin
                if (!ack_seen) begin
                    core_state_next = (flush_again | cause_level | cause_pulse | overflow_seen) ? CORE_WAIT : CORE_RUN;
                end
            end
            default: begin
                if (cause_level | cause_pulse | overflow_seen) begin
                    core_state_next = CORE_WAIT;
                end
            end
        endcase
    end

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_state <= CORE_WAIT;
            core_alive <= 1'b0;
            flush_request <= 1'b0;
            flush_again <= 1'b0;
            resync_pending <= 1'b0;
            gap_active <= 1'b1;
            gap_event <= 1'b0;
        end else begin
            core_state <= core_state_next;
            core_alive <= 1'b1;
            flush_request <= (core_state_next == CORE_REQUEST) | (core_state_next == CORE_CLEAR);
            gap_active <= core_state_next != CORE_RUN;
            gap_event <= (core_state == CORE_RUN) & (core_state_next != CORE_RUN);

            // An overflow level seen before the AFE side has acknowledged belongs to this gap.
            if (core_state == CORE_WAIT) begin
                flush_again <= 1'b0;
            end else if (cause_level | cause_pulse | ((core_state == CORE_RELEASE) & overflow_seen)) begin
                flush_again <= 1'b1;
            end

            if ((core_state == CORE_RELEASE) & (core_state_next == CORE_RUN)) begin
                resync_pending <= 1'b1;
            end else if (pop) begin
                resync_pending <= 1'b0;
            end
        end
    end

    // PAIR OUTPUT
    // A pair popped in the cycle that a gap starts is dropped with pair_valid, which loses
    // nothing, since the flush that ends the gap empties both FIFOs.
    assign pop = ~gap_active & ~rx_empty & ~tx_empty & (~pair_valid | pair_ready);

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            pair_valid <= 1'b0;
        end else if (core_state_next != CORE_RUN) begin
            pair_valid <= 1'b0;
        end else if (pop) begin
            pair_valid <= 1'b1;
        end else if (pair_ready) begin
            pair_valid <= 1'b0;
        end
    end

    always_ff @(posedge core_gclock) begin
        if (pop) begin
            pair_tx_data <= tx_word[15:0];
            pair_first <= tx_word[16];
            pair_symbol <= tx_word[20:17];
            pair_rx_data <= rx_word;
            pair_resync <= resync_pending;
        end
    end

endmodule
