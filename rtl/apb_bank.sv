// APB register bank with the indirect memory access and the status crossing.
module apb_bank #(
    parameter int LANES = 4
) (
    input  logic        apb_clock,
    input  logic        apb_reset_n,
    input  logic        core_gclock,
    input  logic        core_reset_n,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] apb_paddr,       // bits 1:0 ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic        run_request,
    output logic [2:1]  cfg_control,
    output logic [13:0] cfg_tone_range,
    output logic [9:0]  cfg_offset,
    output logic [19:0] cfg_step,

    output logic        acc_valid,
    input  logic        acc_ready,
    output logic        acc_write,
    output logic [1:0]  acc_select,
    output logic [9:0]  acc_address,
    output logic [63:0] acc_wdata,
    input  logic        acc_rvalid,
    input  logic [63:0] acc_rdata,

    input  logic        running,
    input  logic        gap_active,
    input  logic        afe_clock_present,
    input  logic        afe_alive_seen,
    input  logic        gap_event,
    input  logic        update_done,
    input  logic [15:0] update_cycles,
    input  logic        adapted,

    output logic        access_idle
);

    localparam int OFFSET_LOWEST = LANES * 24 - 65;
    localparam int OFFSET_HIGHEST = 512;

    localparam logic [9:0] INDEX_ID = 10'd0;
    localparam logic [9:0] INDEX_CONTROL = 10'd1;
    localparam logic [9:0] INDEX_STATUS = 10'd2;
    localparam logic [9:0] INDEX_TONE_RANGE = 10'd3;
    localparam logic [9:0] INDEX_OFFSET = 10'd4;
    localparam logic [9:0] INDEX_STEP = 10'd5;
    localparam logic [9:0] INDEX_UPDATE_CYCLES = 10'd6;
    localparam logic [9:0] INDEX_COUNTS = 10'd7;
    localparam logic [9:0] INDEX_MEM_ADDR = 10'd8;
    localparam logic [9:0] INDEX_MEM_WDATA_HIGH = 10'd9;
    localparam logic [9:0] INDEX_MEM_DATA = 10'd10;
    localparam logic [9:0] INDEX_MEM_RDATA_HIGH = 10'd11;

    localparam logic [1:0] KIND_MEMORY = 2'd0;
    localparam logic [1:0] KIND_UPDATE_CYCLES = 2'd1;
    localparam logic [1:0] KIND_COUNTS = 2'd2;

    localparam logic [1:0] SELECT_SINE_TAB = 2'd0;
    localparam logic [1:0] SELECT_ECHO_TAP = 2'd1;
    localparam logic [1:0] SELECT_TAIL_COEF = 2'd2;

    // STATUS SYNCHRONIZERS
    logic running_seen;
    logic core_reset_seen;
    logic core_released_seen;
    logic afe_reset_seen;
    logic afe_alive_synced;
    logic gap_seen;
    logic afe_clock_seen;
    logic busy_seen;
    logic done_seen;
    logic core_busy;
    logic core_done;

    bit_sync u_running_sync (
        .clock   (apb_clock),
        .reset_n (apb_reset_n),
        .data    (running),
        .synced  (running_seen)
    );

    // The reset levels cross as they are and are inverted behind the second stage, so that
    // each first stage sees a register output alone.
    bit_sync #(
        .RESET_VALUE (1'b1)
    ) u_core_reset_sync (
        .clock   (apb_clock),
        .reset_n (apb_reset_n),
        .data    (core_reset_n),
        .synced  (core_released_seen)
    );

    bit_sync #(
        .RESET_VALUE (1'b1)
    ) u_afe_reset_sync (
        .clock   (apb_clock),
        .reset_n (apb_reset_n),
        .data    (afe_alive_seen),
        .synced  (afe_alive_synced)
    );

    assign core_reset_seen = ~core_released_seen;
    assign afe_reset_seen = ~afe_alive_synced;

    bit_sync u_gap_sync (
        .clock   (apb_clock),
        .reset_n (apb_reset_n),
        .data    (gap_active),
        .synced  (gap_seen)
    );

    bit_sync u_afe_clock_sync (
        .clock   (apb_clock),
        .reset_n (apb_reset_n),
        .data    (afe_clock_present),
        .synced  (afe_clock_seen)
    );

    // Busy reads as set until the synchronizer has seen the core, so that after an APB reset no
    // new request can meet an answer that the core is still giving to the one the reset cut off.
    bit_sync #(
        .RESET_VALUE (1'b1)
    ) u_busy_sync (
        .clock   (apb_clock),
        .reset_n (apb_reset_n),
        .data    (core_busy),
        .synced  (busy_seen)
    );

    bit_sync u_done_sync (
        .clock   (apb_clock),
        .reset_n (apb_reset_n),
        .data    (core_done),
        .synced  (done_seen)
    );

    // ADDRESS DECODE
    logic [9:0]  index;
    logic        setup;
    logic        mapped;
    logic        read_only;
    logic        needs_core;
    logic        strobe_error;
    logic        configuring;
    logic        value_error;
    logic        local_error;
    logic [31:0] local_rdata;
    logic [1:0]  kind;

    logic        run;
    logic [2:1]  adapt;
    logic [5:0]  tone_lo;
    logic [5:0]  tone_hi;
    logic [9:0]  offset;
    logic [4:0]  circ_shift;
    logic [4:0]  tail_shift;
    logic [3:0]  err_shift;
    logic [9:0]  mem_word;
    logic [1:0]  mem_select;
    logic [31:0] mem_wdata_high;
    logic [31:0] mem_rdata_high;
    logic [9:0]  mem_word_next;

    assign index = apb_paddr[11:2];
    // A transfer is taken in IDLE on PSEL alone, so that one whose setup cycle fell inside the reset is still answered.
    assign setup = apb_psel;
    assign mapped = (index <= INDEX_MEM_RDATA_HIGH);
    assign read_only = (index == INDEX_ID) | (index == INDEX_STATUS) | (index == INDEX_UPDATE_CYCLES)
                     | (index == INDEX_COUNTS) | (index == INDEX_MEM_RDATA_HIGH);
    assign needs_core = (index == INDEX_UPDATE_CYCLES) | (index == INDEX_COUNTS) | (index == INDEX_MEM_DATA);
    assign strobe_error = apb_pwrite & (apb_pstrb != 4'b1111);
    assign configuring = run | running_seen;

    assign kind = (index == INDEX_UPDATE_CYCLES) ? KIND_UPDATE_CYCLES
                : (index == INDEX_COUNTS) ? KIND_COUNTS
                : KIND_MEMORY;

    // FIELD RULES
    always_comb begin
        value_error = 1'b0;
        case (index)
            INDEX_CONTROL: begin
                value_error = configuring & (apb_pwdata[2:1] != adapt);
            end

            INDEX_TONE_RANGE: begin
                value_error = configuring
                            | (apb_pwdata[5:0] < 6'd6)
                            | (apb_pwdata[5:0] > apb_pwdata[13:8]);
            end

            INDEX_OFFSET: begin
                value_error = configuring
                            | (apb_pwdata[9:0] < 10'(OFFSET_LOWEST))
                            | (apb_pwdata[9:0] > 10'(OFFSET_HIGHEST));
            end

            INDEX_STEP: begin
                value_error = configuring;
            end

            INDEX_MEM_ADDR: begin
                value_error = (apb_pwdata[13:12] > SELECT_TAIL_COEF)
                            | ((apb_pwdata[13:12] == SELECT_ECHO_TAP) & (apb_pwdata[9:6] != 4'd0))
                            | ((apb_pwdata[13:12] != SELECT_ECHO_TAP) & (apb_pwdata[9:8] != 2'd0));
            end

            default: begin
                value_error = 1'b0;
            end
        endcase
    end

    assign local_error = ~mapped | (apb_pwrite & (read_only | strobe_error | value_error));

    always_comb begin
        case (index)
            INDEX_ID:             local_rdata = {24'h5EC000, 8'(LANES)};
            INDEX_CONTROL:        local_rdata = {29'd0, adapt, run};
            INDEX_STATUS:         local_rdata = {27'd0, afe_clock_seen, gap_seen, afe_reset_seen, core_reset_seen, running_seen};
            INDEX_TONE_RANGE:     local_rdata = {18'd0, tone_hi, 2'd0, tone_lo};
            INDEX_OFFSET:         local_rdata = {22'd0, offset};
            INDEX_STEP:           local_rdata = {12'd0, err_shift, 3'd0, tail_shift, 3'd0, circ_shift};
            INDEX_MEM_ADDR:       local_rdata = {18'd0, mem_select, 2'd0, mem_word};
            INDEX_MEM_WDATA_HIGH: local_rdata = mem_wdata_high;
            INDEX_MEM_RDATA_HIGH: local_rdata = mem_rdata_high;
            default:              local_rdata = 32'd0;
        endcase
    end

    always_comb begin
        case (mem_select)
            SELECT_ECHO_TAP: mem_word_next = {4'd0, mem_word[5:0] + 6'd1};
            default:         mem_word_next = {2'd0, mem_word[7:0] + 8'd1};
        endcase
    end

    // TRANSFER SEQUENCE
    typedef enum logic [1:0] {
        IDLE      = 2'd0,
        RESPOND   = 2'd1,
        WAIT_FREE = 2'd2,
        WAIT_DONE = 2'd3
    } state_t;

    logic [1:0]  hold_kind;
    logic        hold_write;
    logic [1:0]  hold_select;
    logic [9:0]  hold_address;
    logic [63:0] hold_wdata;

    state_t state;
    logic   request;
    logic   core_free;
    logic   start_core;
    logic   finish_core;
    logic   abort_core;
    logic   write_local;
    logic   [63:0] core_answer;

    logic [31:0] answer_low;

    assign answer_low = (hold_kind == KIND_MEMORY && hold_select == SELECT_SINE_TAB) ? {16'd0, core_answer[15:0]}
                      : core_answer[31:0];

    assign core_free = ~busy_seen & ~done_seen;
    assign start_core = (setup & (state == IDLE) & needs_core & ~local_error & running_seen & ~core_reset_seen & core_free)
                      | ((state == WAIT_FREE) & ~core_reset_seen & core_free);
    assign finish_core = (state == WAIT_DONE) & done_seen;
    assign abort_core = ((state == WAIT_DONE) | (state == WAIT_FREE)) & ~done_seen & core_reset_seen;
    assign write_local = setup & (state == IDLE) & apb_pwrite & ~needs_core & ~local_error;

    always_ff @(posedge apb_clock or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            state <= IDLE;
            request <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (setup) begin
                        if (needs_core & ~local_error & running_seen & ~core_reset_seen) begin
                            if (core_free) begin
                                request <= 1'b1;
                                state <= WAIT_DONE;
                            end else begin
                                state <= WAIT_FREE;
                            end
                        end else begin
                            apb_pready <= 1'b1;
                            apb_pslverr <= local_error | needs_core;
                            apb_prdata <= (local_error | apb_pwrite | needs_core) ? 32'd0 : local_rdata;
                            state <= RESPOND;
                        end
                    end
                end

                RESPOND: begin
                    apb_pready <= 1'b0;
                    apb_pslverr <= 1'b0;
                    apb_prdata <= 32'd0;
                    state <= IDLE;
                end

                WAIT_FREE: begin
                    if (abort_core) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        state <= RESPOND;
                    end else if (start_core) begin
                        request <= 1'b1;
                        state <= WAIT_DONE;
                    end
                end

                WAIT_DONE: begin
                    if (finish_core) begin
                        request <= 1'b0;
                        apb_pready <= 1'b1;
                        apb_prdata <= apb_pwrite ? 32'd0 : answer_low;
                        state <= RESPOND;
                    end else if (abort_core) begin
                        request <= 1'b0;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        state <= RESPOND;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // HOLDING REGISTERS
    // No reset here: an APB reset alone drops the request but leaves these values for a core
    // side that has already seen it, so the access is made entirely or not at all.
    always_ff @(posedge apb_clock) begin
        if (start_core) begin
            hold_kind <= kind;
            hold_write <= apb_pwrite;
            hold_select <= mem_select;
            hold_address <= mem_word;
            hold_wdata <= {mem_wdata_high, apb_pwdata};
        end
    end

    // REGISTERS
    always_ff @(posedge apb_clock or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            run <= 1'b0;
            adapt <= 2'b00;
            tone_lo <= 6'd6;
            tone_hi <= 6'd63;
            offset <= 10'd256;
            circ_shift <= 5'd12;
            tail_shift <= 5'd16;
            err_shift <= 4'd4;
            mem_word <= 10'd0;
            mem_select <= SELECT_SINE_TAB;
            mem_wdata_high <= 32'd0;
            mem_rdata_high <= 32'd0;
        end else begin
            if (write_local) begin
                case (index)
                    INDEX_CONTROL: begin
                        run <= apb_pwdata[0];
                        adapt <= apb_pwdata[2:1];
                    end

                    INDEX_TONE_RANGE: begin
                        tone_lo <= apb_pwdata[5:0];
                        tone_hi <= apb_pwdata[13:8];
                    end

                    INDEX_OFFSET: begin
                        offset <= apb_pwdata[9:0];
                    end

                    INDEX_STEP: begin
                        circ_shift <= apb_pwdata[4:0];
                        tail_shift <= apb_pwdata[12:8];
                        err_shift <= apb_pwdata[19:16];
                    end

                    INDEX_MEM_ADDR: begin
                        mem_word <= apb_pwdata[9:0];
                        mem_select <= apb_pwdata[13:12];
                    end

                    INDEX_MEM_WDATA_HIGH: begin
                        mem_wdata_high <= apb_pwdata;
                    end

                    default: begin
                    end
                endcase
            end

            if (finish_core && hold_kind == KIND_MEMORY) begin
                mem_word <= mem_word_next;
                if (!hold_write && hold_select == SELECT_ECHO_TAP) begin
                    mem_rdata_high <= core_answer[63:32];
                end
            end
        end
    end

    assign run_request = run;
    assign cfg_control = adapt;
    assign cfg_tone_range = {tone_hi, 2'd0, tone_lo};
    assign cfg_offset = offset;
    assign cfg_step = {err_shift, 3'd0, tail_shift, 3'd0, circ_shift};

    // CORE SIDE
    apb_core_port u_core_port (
        .core_gclock   (core_gclock),
        .core_reset_n  (core_reset_n),
        .request       (request),
        .apb_running   (running_seen),
        .hold_kind     (hold_kind),
        .hold_write    (hold_write),
        .hold_select   (hold_select),
        .hold_address  (hold_address),
        .hold_wdata    (hold_wdata),
        .busy          (core_busy),
        .done          (core_done),
        .answer        (core_answer),
        .acc_valid     (acc_valid),
        .acc_ready     (acc_ready),
        .acc_write     (acc_write),
        .acc_select    (acc_select),
        .acc_address   (acc_address),
        .acc_wdata     (acc_wdata),
        .acc_rvalid    (acc_rvalid),
        .acc_rdata     (acc_rdata),
        .gap_event     (gap_event),
        .update_done   (update_done),
        .update_cycles (update_cycles),
        .adapted       (adapted),
        .access_idle   (access_idle)
    );

endmodule
