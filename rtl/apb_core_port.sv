// Core side of the APB indirect access crossing, with the status counters.
module apb_core_port (
    input  logic        core_gclock,
    input  logic        core_reset_n,

    input  logic        request,          // apb_clock domain level
    input  logic        apb_running,      // apb_clock domain view of running
    input  logic [1:0]  hold_kind,        // apb_clock domain, held while request is high
    input  logic        hold_write,
    input  logic [1:0]  hold_select,
    input  logic [9:0]  hold_address,
    input  logic [63:0] hold_wdata,
    output logic        busy,
    output logic        done,
    output logic [63:0] answer,           // held while done is high

    output logic        acc_valid,
    input  logic        acc_ready,
    output logic        acc_write,
    output logic [1:0]  acc_select,
    output logic [9:0]  acc_address,
    output logic [63:0] acc_wdata,
    input  logic        acc_rvalid,
    input  logic [63:0] acc_rdata,

    input  logic        gap_event,
    input  logic        update_done,
    input  logic [15:0] update_cycles,
    input  logic        adapted,

    output logic        access_idle
);

    localparam logic [1:0] KIND_MEMORY = 2'd0;
    localparam logic [1:0] KIND_UPDATE_CYCLES = 2'd1;

    // REQUEST CROSSING
    logic request_seen;
    logic apb_running_seen;

    bit_sync u_request_sync (
        .clock   (core_gclock),
        .reset_n (core_reset_n),
        .data    (request),
        .synced  (request_seen)
    );

    bit_sync u_running_sync (
        .clock   (core_gclock),
        .reset_n (core_reset_n),
        .data    (apb_running),
        .synced  (apb_running_seen)
    );

    // STATUS COUNTERS
    logic [15:0] update_cycles_largest;
    logic [15:0] update_cycles_last;
    logic [15:0] gap_count;
    logic [15:0] adapted_count;

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            update_cycles_largest <= 16'd0;
            update_cycles_last <= 16'd0;
        end else if (update_done) begin
            update_cycles_last <= update_cycles;
            if (update_cycles > update_cycles_largest) begin
                update_cycles_largest <= update_cycles;
            end
        end
    end

    // Both event counters stop at their largest value.
    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            gap_count <= 16'd0;
        end else if (gap_event && gap_count != 16'hffff) begin
            gap_count <= gap_count + 16'd1;
        end
    end

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            adapted_count <= 16'd0;
        end else if (adapted && adapted_count != 16'hffff) begin
            adapted_count <= adapted_count + 16'd1;
        end
    end

    // ACCESS SEQUENCE
    typedef enum logic [1:0] {
        IDLE    = 2'd0,
        ISSUE   = 2'd1,
        READING = 2'd2,
        ANSWER  = 2'd3
    } state_t;

    state_t     state;
    logic [1:0] kind;

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b0;
            acc_valid <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_seen) begin
                        busy <= 1'b1;
                        acc_valid <= (hold_kind == KIND_MEMORY);
                        state <= ISSUE;
                    end
                end

                ISSUE: begin
                    if (kind != KIND_MEMORY) begin
                        done <= 1'b1;
                        state <= ANSWER;
                    end else if (acc_ready) begin
                        acc_valid <= 1'b0;
                        if (acc_write) begin
                            done <= 1'b1;
                            state <= ANSWER;
                        end else begin
                            state <= READING;
                        end
                    end
                end

                READING: begin
                    if (acc_rvalid) begin
                        done <= 1'b1;
                        state <= ANSWER;
                    end
                end

                ANSWER: begin
                    if (!request_seen) begin
                        busy <= 1'b0;
                        done <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // The copies and the answer have no reset. An APB reset leaves the held values alone, and
    // a core reset must not change an answer that the APB side may be taking.
    always_ff @(posedge core_gclock) begin
        if (state == IDLE && request_seen) begin
            kind <= hold_kind;
            acc_write <= hold_write;
            acc_select <= hold_select;
            acc_address <= hold_address;
            acc_wdata <= hold_wdata;
        end
    end

    always_ff @(posedge core_gclock) begin
        if (state == READING && acc_rvalid) begin
            answer <= acc_rdata;
        end else if (state == ISSUE && kind == KIND_UPDATE_CYCLES) begin
            answer <= {32'd0, update_cycles_last, update_cycles_largest};
        end else if (state == ISSUE && kind != KIND_MEMORY) begin
            answer <= {32'd0, adapted_count, gap_count};
        end
    end

    // IDLE FOR A STOP
    // The APB side may raise a request on the same edge that its view of running falls, and the
    // two cross through separate synchronizers, so the quiet state must last two edges.
    logic quiet;
    logic quiet_before;

    assign quiet = ~busy & ~request_seen & ~apb_running_seen;

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            quiet_before <= 1'b0;
        end else begin
            quiet_before <= quiet;
        end
    end

    assign access_idle = quiet & quiet_before;

endmodule
