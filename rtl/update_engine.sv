// LMS update engine for the circular taps and the tail taps.
module update_engine #(
    parameter int LANES = 4
) (
    input  logic        core_gclock,
    input  logic        core_reset_n,
    input  logic        scan_en,

    // CONFIGURATION
    input  logic [5:0]  cfg_tone_lo,
    input  logic [5:0]  cfg_tone_hi,
    input  logic [4:0]  cfg_circ_shift,
    input  logic [4:0]  cfg_tail_shift,
    input  logic [3:0]  cfg_err_shift,
    input  logic        cfg_circ_adapt,
    input  logic        cfg_tail_adapt,

    // TAIL FIR
    input  logic        dwin_valid,
    input  logic [8:0]  dwin_address,
    input  logic [31:0] dwin_data,
    output logic        bcast_valid,
    output logic [7:0]  bcast_index,
    output logic [15:0] bcast_coef,
    output logic        swap_pending,
    output logic [3:0]  swap_symbol,
    input  logic        swap_done,

    // INDIRECT MEMORY ACCESS
    input  logic        acc_valid,
    output logic        acc_ready,
    input  logic        acc_write,
    input  logic [1:0]  acc_select,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]  acc_address,    // every engine memory has 256 words or fewer
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [63:0] acc_wdata,
    output logic        acc_rvalid,
    output logic [63:0] acc_rdata,

    // STATUS
    output logic        engine_idle,
    output logic        update_done,
    output logic [15:0] update_cycles,
    output logic        adapted,

    // SYNTHESIZER
    input  logic        burst_valid,
    input  logic [3:0]  burst_symbol,
    input  logic        burst_slot,
    output logic        circ_done,
    output logic        clear_done,
    input  logic        error_valid,
    input  logic [8:0]  error_address,
    input  logic [31:0] error_data,
    output logic        error_grant,
    output logic [1:0]  snap_held,      // grad_snap halves that an adapted burst's update will read or reads
    input  logic        tap_free,
    output logic        tap_valid,
    output logic        tap_write,
    output logic [5:0]  tap_address,
    output logic [63:0] tap_wdata,
    input  logic [63:0] tap_rdata,
    input  logic        const_free,
    output logic        const_valid,
    output logic [5:0]  const_address,
    input  logic [63:0] const_rdata
);

    localparam int TAPS = LANES * 24;

    typedef enum logic [3:0] {
        CLEAR,
        IDLE,
        CIRC,
        IDFT,
        GRADIENT,
        TAIL_READ,
        TAIL_WRITE,
        BROADCAST
    } phase_t;

    phase_t phase;

    // APB REQUESTS
    logic apb_sine;
    logic apb_tap;
    logic apb_tail;
    logic tap_ok;
    logic sine_free;
    logic tail_free;
    logic grad_free;

    assign apb_sine = acc_valid & (acc_select == 2'd0);
    assign apb_tap = acc_valid & (acc_select == 2'd1);
    assign apb_tail = acc_valid & (acc_select == 2'd2);
    assign acc_ready = acc_valid & (~apb_tap | tap_free);
    assign tap_ok = tap_free & ~apb_tap;
    assign sine_free = ~apb_sine;
    assign tail_free = ~apb_tail;
    assign grad_free = ~dwin_valid & ~error_valid;
    assign error_grant = error_valid & ~dwin_valid;

    // ENGINE REQUESTS
    // Each phase raises at most one request per memory and issues only when
    // every memory that the step needs is free.
    logic        grad_request;
    logic [8:0]  grad_request_address;
    logic        sine_request;
    logic [7:0]  sine_request_address;
    logic        tail_request;
    logic        tail_request_write;
    logic [7:0]  tail_request_address;
    logic [31:0] tail_request_wdata;
    logic        tap_request;
    logic        tap_request_write;
    logic [5:0]  tap_request_address;
    logic [63:0] tap_request_wdata;
    logic        window_request;
    logic        window_request_write;
    logic [7:0]  window_request_address;
    logic [15:0] window_request_wdata;

    // GRAD_SNAP
    logic        grad_enable_q;
    logic        grad_write_q;
    logic [8:0]  grad_address_q;
    logic [31:0] grad_wdata_q;
    logic        grad_read_q;
    logic [31:0] grad_read_data;
    logic [31:0] grad_rdata_q;

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            grad_enable_q <= 1'b0;
            grad_read_q <= 1'b0;
        end else begin
            grad_enable_q <= dwin_valid | error_valid | grad_request;
            grad_read_q <= grad_enable_q & ~grad_write_q;
        end
    end

    always_ff @(posedge core_gclock) begin
        if (dwin_valid || error_valid || grad_request) begin
            grad_write_q <= dwin_valid | error_valid;
            if (dwin_valid) begin
                grad_address_q <= dwin_address;
            end else if (error_valid) begin
                grad_address_q <= error_address;
            end else begin
                grad_address_q <= grad_request_address;
            end
            grad_wdata_q <= dwin_valid ? dwin_data : error_data;
        end
        if (grad_read_q) begin
            grad_rdata_q <= grad_read_data;
        end
    end

    sram_1p #(
        .WORDS (512),
        .BITS  (32)
    ) u_grad_snap (
        .clock      (core_gclock),
        .enable     (grad_enable_q),
        .write      (grad_write_q),
        .address    (grad_address_q),
        .write_data (grad_wdata_q),
        .write_mask ({32{1'b1}}),
        .read_data  (grad_read_data),
        .scan_en    (scan_en)
    );

    // ERR_WIN
    logic        window_enable_q;
    logic        window_write_q;
    logic [7:0]  window_address_q;
    logic [15:0] window_wdata_q;
    logic        window_read_q;
    logic [15:0] window_read_data;
    logic [15:0] window_rdata_q;

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            window_enable_q <= 1'b0;
            window_read_q <= 1'b0;
        end else begin
            window_enable_q <= window_request;
            window_read_q <= window_enable_q & ~window_write_q;
        end
    end

    always_ff @(posedge core_gclock) begin
        if (window_request) begin
            window_write_q <= window_request_write;
            window_address_q <= window_request_address;
            window_wdata_q <= window_request_wdata;
        end
        if (window_read_q) begin
            window_rdata_q <= window_read_data;
        end
    end

    sram_1p #(
        .WORDS (256),
        .BITS  (16)
    ) u_err_win (
        .clock      (core_gclock),
        .enable     (window_enable_q),
        .write      (window_write_q),
        .address    (window_address_q),
        .write_data (window_wdata_q),
        .write_mask ({16{1'b1}}),
        .read_data  (window_read_data),
        .scan_en    (scan_en)
    );

    // SINE_TAB
    logic        sine_enable_q;
    logic        sine_write_q;
    logic [7:0]  sine_address_q;
    logic [15:0] sine_wdata_q;
    logic        sine_read_q;
    logic [15:0] sine_read_data;
    logic [15:0] sine_rdata_q;

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            sine_enable_q <= 1'b0;
            sine_read_q <= 1'b0;
            sine_rdata_q <= '0;
        end else begin
            if (sine_read_q) begin
                sine_rdata_q <= sine_read_data;
            end
            sine_enable_q <= apb_sine | sine_request;
            sine_read_q <= sine_enable_q & ~sine_write_q;
        end
    end

    always_ff @(posedge core_gclock) begin
        if (apb_sine || sine_request) begin
            sine_write_q <= apb_sine & acc_write;
            sine_address_q <= apb_sine ? acc_address[7:0] : sine_request_address;
            sine_wdata_q <= acc_wdata[15:0];
        end
    end

    sram_1p #(
        .WORDS (256),
        .BITS  (16)
    ) u_sine_tab (
        .clock      (core_gclock),
        .enable     (sine_enable_q),
        .write      (sine_write_q),
        .address    (sine_address_q),
        .write_data (sine_wdata_q),
        .write_mask ({16{1'b1}}),
        .read_data  (sine_read_data),
        .scan_en    (scan_en)
    );

    // TAIL_COEF
    logic        tail_enable_q;
    logic        tail_write_q;
    logic [7:0]  tail_address_q;
    logic [31:0] tail_wdata_q;
    logic        tail_read_q;
    logic [31:0] tail_read_data;
    logic [31:0] tail_rdata_q;

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            tail_enable_q <= 1'b0;
            tail_read_q <= 1'b0;
            tail_rdata_q <= '0;
        end else begin
            if (tail_read_q) begin
                tail_rdata_q <= tail_read_data;
            end
            tail_enable_q <= apb_tail | tail_request;
            tail_read_q <= tail_enable_q & ~tail_write_q;
        end
    end

    always_ff @(posedge core_gclock) begin
        if (apb_tail || tail_request) begin
            tail_write_q <= apb_tail ? acc_write : tail_request_write;
            tail_address_q <= apb_tail ? acc_address[7:0] : tail_request_address;
            tail_wdata_q <= apb_tail ? acc_wdata[31:0] : tail_request_wdata;
        end
    end

    sram_1p #(
        .WORDS (256),
        .BITS  (32)
    ) u_tail_coef (
        .clock      (core_gclock),
        .enable     (tail_enable_q),
        .write      (tail_write_q),
        .address    (tail_address_q),
        .write_data (tail_wdata_q),
        .write_mask ({32{1'b1}}),
        .read_data  (tail_read_data),
        .scan_en    (scan_en)
    );

    // ECHO_TAP AND TX_CONST THROUGH THE SYNTHESIZER
    assign tap_valid = (apb_tap & tap_free) | tap_request;
    assign tap_write = apb_tap ? acc_write : tap_request_write;
    assign tap_address = apb_tap ? acc_address[5:0] : tap_request_address;
    assign tap_wdata = apb_tap ? acc_wdata : tap_request_wdata;

    // APB READ RETURN
    logic       apb_read_1;
    logic       apb_read_2;
    logic       apb_read_3;
    logic [1:0] apb_select_1;
    logic [1:0] apb_select_2;
    logic [1:0] apb_select_3;

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            apb_read_1 <= 1'b0;
            apb_read_2 <= 1'b0;
            apb_read_3 <= 1'b0;
            apb_select_1 <= 2'd0;
            apb_select_2 <= 2'd0;
            apb_select_3 <= 2'd0;
        end else begin
            apb_read_1 <= acc_ready & ~acc_write;
            apb_read_2 <= apb_read_1;
            apb_read_3 <= apb_read_2;
            apb_select_1 <= acc_select;
            apb_select_2 <= apb_select_1;
            apb_select_3 <= apb_select_2;
        end
    end

    assign acc_rvalid = apb_read_3;
    assign acc_rdata = apb_select_3[1] ? {32'd0, tail_rdata_q} : (apb_select_3[0] ? tap_rdata : {48'd0, sine_rdata_q});

    // STEP TAGS
    // A tag follows each engine step through the memory address register
    // (stage 1), the macro (2), the memory output register (3) and the three
    // multiplier stages (operands 4, partial products 5, sums 6).
    typedef struct packed {
        logic       valid;
        logic       error_term;  // error sum: a term of the IDFT
        logic       negate;      // error sum: subtract the product
        logic       first;       // first product of a sum
        logic       last;        // last product of an error sum
        logic       imaginary;   // error sum: multiply the imaginary part of Z
        logic       word;        // gradient: a grad_snap word arrives
        logic       word_high;   // gradient: take its upper sample
        logic       mac;         // gradient: accumulate
        logic       coef;        // tail write-back: a tap arrives
        logic [7:0] index;
    } tag_t;

    tag_t issue_tag;
    tag_t tag_1;
    tag_t tag_2;
    tag_t tag_3;
    tag_t tag_4;
    tag_t tag_5;
    /* verilator lint_off UNUSEDSIGNAL */
    tag_t tag_6;
    /* verilator lint_on UNUSEDSIGNAL */
    logic issue;

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            tag_1 <= '0;
            tag_2 <= '0;
            tag_3 <= '0;
            tag_4 <= '0;
            tag_5 <= '0;
            tag_6 <= '0;
        end else begin
            tag_1 <= issue ? issue_tag : '0;
            tag_2 <= tag_1;
            tag_3 <= tag_2;
            tag_4 <= tag_3;
            tag_5 <= tag_4;
            tag_6 <= tag_5;
        end
    end

    logic pipe_empty;

    assign pipe_empty = ~tag_1.valid & ~tag_2.valid & ~tag_3.valid & ~tag_4.valid & ~tag_5.valid & ~tag_6.valid;

    // SEQUENCER STATE
    logic [6:0]  clear_tap_count;
    logic [7:0]  clear_tail_count;
    logic        start_pending;
    logic [3:0]  start_symbol;
    logic        start_slot;
    logic [3:0]  run_symbol;
    logic        run_slot;
    logic        circ_done_q;
    logic        clear_done_q;
    logic        update_done_q;
    logic        adapted_q;
    logic [15:0] cycle_count;
    logic [15:0] update_cycles_q;
    logic        swap_pending_q;
    logic [3:0]  swap_symbol_q;

    // circular update
    logic [5:0]  circ_issue_tone;
    logic        circ_issue_done;
    logic [5:0]  circ_write_tone;
    logic [1:0]  circ_in_flight;
    logic [1:0]  result_count;
    logic        circ_read;
    logic        circ_write;

    // error sum
    logic [6:0]  idft_sample;
    logic [5:0]  idft_tone;
    logic        idft_second;
    logic        idft_issue_done;
    logic [9:0]  angle;
    logic [9:0]  angle_base;
    logic [9:0]  cosine_angle;
    logic        error_sum_valid;
    logic        error_sum_busy;
    logic [6:0]  error_sum_sample;

    // gradient and write-back
    logic [7:0]  group_tap;
    logic [7:0]  grad_step;
    logic [7:0]  grad_word;
    logic [2:0]  tail_count;
    logic [7:0]  broadcast_tap;
    logic        step_word;

    logic [63:0] result_head;
    logic [31:0] tail_result;
    logic [15:0] error_sample;
    logic        last_group;
    logic        run_start;
    logic        run_finish;

    assign cosine_angle = angle + 10'd256;
    assign step_word = (grad_step == 8'd0) | grad_step[0];
    assign last_group = group_tap == 8'(TAPS - 4);
    assign circ_write = (phase == CIRC) & (result_count != 2'd0) & tap_ok;
    assign circ_read = (phase == CIRC) & ~circ_issue_done & (circ_in_flight != 2'd2)
                     & (result_count == 2'd0) & tap_ok & const_free & grad_free;
    assign run_start = (phase == IDLE) & start_pending & (cfg_circ_adapt | cfg_tail_adapt);

    // STEP ISSUE
    always_comb begin
        issue = 1'b0;
        issue_tag = '0;
        issue_tag.valid = 1'b1;
        grad_request = 1'b0;
        grad_request_address = {run_symbol[0], 8'd0};
        sine_request = 1'b0;
        sine_request_address = 8'd0;
        tail_request = 1'b0;
        tail_request_write = 1'b0;
        tail_request_address = 8'd0;
        tail_request_wdata = 32'd0;
        tap_request = 1'b0;
        tap_request_write = 1'b0;
        tap_request_address = circ_write_tone;
        tap_request_wdata = 64'd0;
        const_valid = 1'b0;
        const_address = circ_issue_tone;
        window_request = 1'b0;
        window_request_write = 1'b0;
        window_request_address = {run_symbol[0], 7'd0};
        window_request_wdata = 16'd0;

        case (phase)
            CLEAR: begin
                tap_request = tap_ok & ~clear_tap_count[6];
                tap_request_write = 1'b1;
                tap_request_address = clear_tap_count[5:0];
                tail_request = tail_free & (clear_tail_count != 8'(TAPS));
                tail_request_write = 1'b1;
                tail_request_address = clear_tail_count;
            end

            CIRC: begin
                tap_request = circ_write | circ_read;
                tap_request_write = circ_write;
                tap_request_address = circ_write ? circ_write_tone : circ_issue_tone;
                tap_request_wdata = result_head;
                const_valid = circ_read;
                grad_request = circ_read;
                grad_request_address = {run_symbol[0], 2'd0, circ_issue_tone};
                issue = circ_read;
            end

            IDFT: begin
                // The first read of a term takes Z(k) and C(a), the second S(a).
                issue = ~idft_issue_done & sine_free & (idft_second | grad_free);
                sine_request = issue;
                grad_request = issue & ~idft_second;
                grad_request_address = {run_symbol[0], 2'd0, idft_tone};
                if (idft_second) begin
                    sine_request_address = angle[8] ? ~angle[7:0] : angle[7:0];
                    issue_tag.negate = ~angle[9];
                end else begin
                    sine_request_address = cosine_angle[8] ? ~cosine_angle[7:0] : cosine_angle[7:0];
                    issue_tag.negate = cosine_angle[9];
                end
                issue_tag.error_term = 1'b1;
                issue_tag.imaginary = idft_second;
                issue_tag.first = ~idft_second & (idft_tone == cfg_tone_lo);
                issue_tag.last = idft_second & (idft_tone == cfg_tone_hi);
                issue_tag.index = {1'b0, idft_sample};
            end

            GRADIENT: begin
                issue = (grad_step <= 8'd130) & (~step_word | grad_free);
                grad_request = issue & step_word;
                grad_request_address = {run_symbol[0], grad_word};
                window_request = issue & (grad_step >= 8'd3);
                window_request_address = {run_symbol[0], 7'(grad_step - 8'd3)};
                issue_tag.word = step_word;
                issue_tag.word_high = grad_step == 8'd0;
                issue_tag.mac = grad_step >= 8'd3;
                issue_tag.first = grad_step == 8'd3;
            end

            TAIL_READ: begin
                issue = ~tail_count[2] & tail_free;
                tail_request = issue;
                tail_request_address = group_tap + 8'(tail_count);
                issue_tag.coef = 1'b1;
                issue_tag.index = 8'(tail_count);
            end

            TAIL_WRITE: begin
                tail_request = ~tail_count[2] & tail_free;
                tail_request_write = 1'b1;
                tail_request_address = group_tap + 8'(tail_count);
                tail_request_wdata = tail_result;
            end

            BROADCAST: begin
                issue = (broadcast_tap != 8'(TAPS)) & tail_free;
                tail_request = issue;
                tail_request_address = broadcast_tap;
                issue_tag.index = broadcast_tap;
            end

            default: begin
            end
        endcase

        if (error_sum_valid) begin
            window_request = 1'b1;
            window_request_write = 1'b1;
            window_request_address = {run_symbol[0], error_sum_sample};
            window_request_wdata = error_sample;
        end
    end

    // SEQUENCER
    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            phase <= CLEAR;
            clear_tap_count <= 7'd0;
            clear_tail_count <= 8'd0;
            start_pending <= 1'b0;
            start_symbol <= 4'd0;
            start_slot <= 1'b0;
            run_symbol <= 4'd0;
            run_slot <= 1'b0;
            circ_done_q <= 1'b0;
            clear_done_q <= 1'b0;
            update_done_q <= 1'b0;
            adapted_q <= 1'b0;
            cycle_count <= 16'd0;
            update_cycles_q <= 16'd0;
            swap_pending_q <= 1'b0;
            swap_symbol_q <= 4'd0;
            circ_issue_tone <= 6'd0;
            circ_issue_done <= 1'b0;
            circ_write_tone <= 6'd0;
            circ_in_flight <= 2'd0;
            idft_sample <= 7'd0;
            idft_tone <= 6'd0;
            idft_second <= 1'b0;
            idft_issue_done <= 1'b0;
            angle <= 10'd0;
            angle_base <= 10'd0;
            group_tap <= 8'd0;
            grad_step <= 8'd0;
            grad_word <= 8'd0;
            tail_count <= 3'd0;
            broadcast_tap <= 8'd0;
        end else begin
            circ_done_q <= 1'b0;
            update_done_q <= 1'b0;
            adapted_q <= 1'b0;

            if (burst_valid) begin
                start_pending <= 1'b1;
                start_symbol <= burst_symbol;
                start_slot <= burst_slot;
            end

            if (swap_done) begin
                swap_pending_q <= 1'b0;
            end

            if (phase != IDLE && phase != CLEAR && cycle_count != 16'hffff) begin
                cycle_count <= cycle_count + 16'd1;
            end

            unique case (phase)
                CLEAR: begin
                    if (tap_request) begin
                        clear_tap_count <= clear_tap_count + 7'd1;
                    end
                    if (tail_request) begin
                        clear_tail_count <= clear_tail_count + 8'd1;
                    end
                    if (clear_tap_count[6] && clear_tail_count == 8'(TAPS)) begin
                        phase <= IDLE;
                        clear_done_q <= 1'b1;
                    end
                end

                IDLE: begin
                    if (start_pending) begin
                        start_pending <= burst_valid;
                        run_symbol <= start_symbol;
                        run_slot <= start_slot;
                        circ_issue_tone <= cfg_tone_lo;
                        circ_issue_done <= 1'b0;
                        circ_write_tone <= cfg_tone_lo;
                        cycle_count <= 16'd1;
                        adapted_q <= run_start;
                        if (cfg_circ_adapt) begin
                            phase <= CIRC;
                        end else begin
                            circ_done_q <= 1'b1;
                            if (cfg_tail_adapt) begin
                                phase <= IDFT;
                            end
                        end
                        idft_sample <= 7'd0;
                        idft_tone <= cfg_tone_lo;
                        idft_second <= 1'b0;
                        idft_issue_done <= 1'b0;
                        angle <= {3'(-cfg_tone_lo[2:0]), 7'd0};
                        angle_base <= {3'(-cfg_tone_lo[2:0]), 7'd0};
                    end
                end

                CIRC: begin
                    if (circ_read) begin
                        circ_issue_tone <= circ_issue_tone + 6'd1;
                        circ_issue_done <= circ_issue_tone == cfg_tone_hi;
                    end
                    if (circ_write) begin
                        circ_write_tone <= circ_write_tone + 6'd1;
                    end
                    circ_in_flight <= circ_in_flight + {1'b0, circ_read} - {1'b0, circ_write};
                    if (circ_issue_done && circ_in_flight == 2'd0) begin
                        circ_done_q <= 1'b1;
                        if (cfg_tail_adapt) begin
                            phase <= IDFT;
                        end else begin
                            phase <= IDLE;
                        end
                    end
                end

                IDFT: begin
                    if (issue) begin
                        idft_second <= ~idft_second;
                    end
                    if (issue && idft_second) begin
                        if (idft_tone == cfg_tone_hi) begin
                            idft_tone <= cfg_tone_lo;
                            idft_sample <= idft_sample + 7'd1;
                            idft_issue_done <= idft_sample == 7'd127;
                            angle_base <= angle_base + {4'd0, cfg_tone_lo};
                            angle <= angle_base + {4'd0, cfg_tone_lo};
                        end else begin
                            idft_tone <= idft_tone + 6'd1;
                            angle <= angle + {3'b111, idft_sample};
                        end
                    end
                    if (idft_issue_done && pipe_empty && !error_sum_busy && !window_enable_q) begin
                        phase <= GRADIENT;
                        group_tap <= 8'd0;
                        grad_step <= 8'd0;
                        grad_word <= 8'(62 + TAPS / 2);
                    end
                end

                GRADIENT: begin
                    if (issue) begin
                        grad_step <= grad_step + 8'd1;
                    end
                    if (grad_request) begin
                        grad_word <= grad_word + 8'd1;
                    end
                    // The tail reads may start while the last products are in the
                    // multiplier, because the accumulators are shifted for the
                    // write-back only after the last accumulation.
                    if (grad_step == 8'd131 && !tag_1.valid && !tag_2.valid && !tag_3.valid) begin
                        phase <= TAIL_READ;
                        tail_count <= 3'd0;
                    end
                end

                TAIL_READ: begin
                    if (issue) begin
                        tail_count <= tail_count + 3'd1;
                    end
                    // Write r comes at least r + 1 cycles after read 3, so the
                    // updated tap r is back in its accumulator by then.
                    if (tail_count[2]) begin
                        phase <= TAIL_WRITE;
                        tail_count <= 3'd0;
                    end
                end

                TAIL_WRITE: begin
                    if (tail_request) begin
                        tail_count <= tail_count + 3'd1;
                    end
                    if (tail_count[2]) begin
                        if (last_group) begin
                            phase <= BROADCAST;
                            broadcast_tap <= 8'd0;
                        end else begin
                            phase <= GRADIENT;
                            group_tap <= group_tap + 8'd4;
                            grad_step <= 8'd0;
                            grad_word <= 8'(62 + TAPS / 2) - {1'b0, group_tap[7:1]} - 8'd2;
                        end
                    end
                end

                BROADCAST: begin
                    if (issue) begin
                        broadcast_tap <= broadcast_tap + 8'd1;
                    end
                    if (broadcast_tap == 8'(TAPS) && pipe_empty) begin
                        phase <= IDLE;
                        swap_pending_q <= 1'b1;
                        swap_symbol_q <= run_symbol + 4'd2;
                    end
                end

            endcase

            if (run_finish) begin
                update_done_q <= 1'b1;
                update_cycles_q <= cycle_count;
            end
        end
    end

    // HELD HALVES
    // A grad_snap half is held from the adapted burst's hand-over to the end of the last tail group,
    // the last step that reads it. A receive symbol or burst of that parity that begins meanwhile
    // writes nothing to grad_snap and is not adapted (tail FIR and synthesizer).
    logic [1:0] snap_held_q;
    logic       reading;

    assign reading = (phase == CIRC) | (phase == IDFT) | (phase == GRADIENT)
                   | (phase == TAIL_READ) | (phase == TAIL_WRITE);

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            snap_held_q <= 2'b00;
        end else begin
            for (int h = 0; h < 2; h++) begin
                snap_held_q[h] <= (burst_valid & (burst_symbol[0] == h[0]))
                                | (start_pending & (start_symbol[0] == h[0]))
                                | (reading & (run_symbol[0] == h[0]));
            end
        end
    end

    assign snap_held = snap_held_q;

    assign run_finish = ((phase == CIRC) & circ_issue_done & (circ_in_flight == 2'd0) & ~cfg_tail_adapt)
                      | ((phase == BROADCAST) & (broadcast_tap == 8'(TAPS)) & pipe_empty);

    assign circ_done = circ_done_q;
    assign clear_done = clear_done_q;
    assign update_done = update_done_q;
    assign update_cycles = update_cycles_q;
    assign adapted = adapted_q;
    assign swap_pending = swap_pending_q;
    assign swap_symbol = swap_symbol_q;

    // DATAPATH CLOCK GATE
    logic datapath_clock;

    clock_gate u_datapath_gate (
        .clock       (core_gclock),
        .enable      ((phase != IDLE) & (phase != CLEAR)),
        .test_enable (scan_en),
        .gated_clock (datapath_clock)
    );

    // MULTIPLIER OPERANDS
    logic [15:0] z_real;
    logic [15:0] z_imag;
    logic [31:0] const_point;
    logic [15:0] x_real;
    logic [15:0] x_imag;
    logic [15:0] new_sample;
    logic [15:0] window [4];
    logic [15:0] window_next [4];
    logic [15:0] held_sample;
    logic [15:0] error_value;
    logic [47:0] multiplicand;
    logic [63:0] multiplier;
    logic [33:0] circ_round_q;
    logic [33:0] result_0;
    logic [33:0] result_1;
    logic [31:0] result_2;
    logic [31:0] result_3;

    assign z_real = grad_rdata_q[15:0];
    assign z_imag = grad_rdata_q[31:16];
    assign const_point = run_slot ? const_rdata[63:32] : const_rdata[31:0];
    assign x_real = const_point[15:0];
    assign x_imag = const_point[31:16];
    assign error_value = window_rdata_q;

    always_comb begin
        if (!tag_3.word) begin
            new_sample = held_sample;
        end else if (tag_3.word_high) begin
            new_sample = grad_rdata_q[31:16];
        end else begin
            new_sample = grad_rdata_q[15:0];
        end
        window_next[0] = new_sample;
        window_next[1] = window[0];
        window_next[2] = window[1];
        window_next[3] = window[2];
    end

    always_comb begin
        if (phase == CIRC) begin
            multiplicand = {z_real, z_imag, z_real};
            multiplier = {x_imag, x_real, x_imag, x_real};
        end else if (phase == IDFT) begin
            multiplicand = {32'd0, tag_3.imaginary ? z_imag : z_real};
            multiplier = {48'd0, sine_rdata_q};
        end else begin
            multiplicand = {3{error_value}};
            multiplier = {window_next[3], window_next[2], window_next[1], window_next[0]};
        end
    end


    engine_multiplier u_multiplier (
        .clock        (datapath_clock),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .combine      (phase == CIRC),
        .round_const  (circ_round_q),
        .result_0     (result_0),
        .result_1     (result_1),
        .result_2     (result_2),
        .result_3     (result_3)
    );

    // GRADIENT WINDOW
    always_ff @(posedge datapath_clock) begin
        if (tag_3.valid && phase == GRADIENT) begin
            for (int i = 0; i < 4; i++) begin
                window[i] <= window_next[i];
            end
            if (tag_3.word && !tag_3.word_high) begin
                held_sample <= grad_rdata_q[31:16];
            end
        end
    end

    // ROUNDING CONSTANTS
    // The shifts are static while the core runs, so their rounding constants
    // come from registers.
    logic signed [38:0] tail_round_q;
    logic signed [38:0] error_round_q;
    logic [4:0]         error_shift;

    assign error_shift = 5'd15 + {1'b0, cfg_err_shift};

    always_ff @(posedge datapath_clock) begin
        circ_round_q <= (cfg_circ_shift == 5'd0) ? 34'd0 : (34'd1 << (cfg_circ_shift - 5'd1));
        tail_round_q <= (cfg_tail_shift == 5'd0) ? 39'sd0 : (39'sd1 <<< (cfg_tail_shift - 5'd1));
        error_round_q <= 39'sd1 <<< (error_shift - 5'd1);
    end

    // CIRCULAR UPDATE RESULT
    // H(k) follows its products through the multiplier and the shift stage.
    logic [63:0] tap_stage [4:7];
    logic        circ_shift_valid;
    logic [33:0] circ_shift_real;
    logic [33:0] circ_shift_imag;
    logic [31:0] circ_real;
    logic [31:0] circ_imag;
    logic [63:0] result_queue [2];
    logic        result_push;

    assign circ_real = saturate_32(40'($signed(add_39(39'($signed(tap_stage[7][31:0])), 39'($signed(circ_shift_real)), 1'b0))));
    assign circ_imag = saturate_32(40'($signed(add_39(39'($signed(tap_stage[7][63:32])), 39'($signed(circ_shift_imag)), 1'b0))));
    assign result_push = circ_shift_valid & (phase == CIRC);
    assign result_head = result_queue[0];

    always_ff @(posedge datapath_clock) begin
        tap_stage[4] <= tap_rdata;
        tap_stage[5] <= tap_stage[4];
        tap_stage[6] <= tap_stage[5];
        tap_stage[7] <= tap_stage[6];
        circ_shift_real <= 34'($signed(result_0) >>> cfg_circ_shift);
        circ_shift_imag <= 34'($signed(result_1) >>> cfg_circ_shift);
        if (circ_write) begin
            result_queue[0] <= result_queue[1];
        end
        if (result_push && (result_count == 2'd0 || (result_count == 2'd1 && circ_write))) begin
            result_queue[0] <= {circ_imag, circ_real};
        end
        if (result_push && result_count != 2'd0 && !circ_write) begin
            result_queue[1] <= {circ_imag, circ_real};
        end
    end

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            result_count <= 2'd0;
            circ_shift_valid <= 1'b0;
        end else begin
            result_count <= result_count + {1'b0, result_push} - {1'b0, circ_write};
            circ_shift_valid <= tag_6.valid & (phase == CIRC);
        end
    end

    // ACCUMULATORS
    // The four adders serve the gradient and, through adder 0, the error sum.
    // A gradient sum starts from the rounding constant of its final shift.
    // Accumulator 1 receives each finished error sum.
    logic signed [38:0] accumulator [4];
    logic signed [38:0] sum [4];
    logic signed [38:0] start_value;
    logic signed [38:0] tail_shifted;
    logic signed [38:0] tail_updated;
    logic               subtract;

    assign start_value = tag_6.mac ? tail_round_q : 39'sd0;
    assign subtract = tag_6.negate;

    always_comb begin
        sum[0] = add_39(tag_6.first ? start_value : accumulator[0],
                        subtract ? ~39'($signed(result_0)) : 39'($signed(result_0)), subtract);
        sum[1] = add_39(tag_6.first ? start_value : accumulator[1], 39'($signed(result_1)), 1'b0);
        sum[2] = add_39(tag_6.first ? start_value : accumulator[2], 39'($signed(result_2)), 1'b0);
        sum[3] = add_39(tag_6.first ? start_value : accumulator[3], 39'($signed(result_3)), 1'b0);
    end

    // Tail write-back: the gradient is shifted while its tap is read, added
    // when the tap arrives and saturated into its accumulator one cycle later.
    assign tail_result = accumulator[tail_count[1:0]][31:0];

    always_ff @(posedge datapath_clock) begin
        tail_shifted <= accumulator[tag_2.index[1:0]] >>> cfg_tail_shift;
        tail_updated <= add_39(39'($signed(tail_rdata_q)), tail_shifted, 1'b0);
        if (tag_6.valid && tag_6.mac) begin
            for (int i = 0; i < 4; i++) begin
                accumulator[i] <= sum[i];
            end
        end
        if (tag_6.valid && tag_6.error_term) begin
            accumulator[0] <= sum[0];
        end
        if (tag_6.valid && tag_6.last) begin
            accumulator[1] <= sum[0];
        end
        if (tag_4.valid && tag_4.coef) begin
            accumulator[tag_4.index[1:0]] <= 39'($signed(saturate_32(40'(tail_updated))));
        end
    end

    // ERROR SAMPLE
    // A finished error sum is rounded in one stage and shifted and saturated
    // in the next, then written to err_win. The shift is at least 15, so
    // only bits 38 to 15 of the rounded sum are kept.
    logic               error_round_valid;
    logic               error_shift_valid;
    logic [6:0]         error_round_index;
    logic [6:0]         error_shift_index;
    logic signed [23:0] error_rounded;

    always_ff @(posedge datapath_clock) begin
        error_rounded <= 24'(add_39(accumulator[1], error_round_q, 1'b0) >> 15);
        error_sample <= saturate_16(39'(error_rounded) >>> cfg_err_shift);
    end

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            error_round_valid <= 1'b0;
            error_shift_valid <= 1'b0;
            error_sum_valid <= 1'b0;
            error_round_index <= 7'd0;
            error_shift_index <= 7'd0;
            error_sum_sample <= 7'd0;
        end else begin
            error_round_valid <= tag_6.valid & tag_6.last;
            error_shift_valid <= error_round_valid;
            error_sum_valid <= error_shift_valid;
            error_round_index <= tag_6.index[6:0];
            error_shift_index <= error_round_index;
            error_sum_sample <= error_shift_index;
        end
    end

    assign error_sum_busy = error_round_valid | error_shift_valid | error_sum_valid;

    // BROADCAST
    assign bcast_valid = tag_3.valid & (phase == BROADCAST);
    assign bcast_index = tag_3.index;
    assign bcast_coef = tail_rdata_q[31:16];

    // IDLE
    assign engine_idle = (phase == IDLE) & ~start_pending & pipe_empty
                       & ~grad_enable_q & ~grad_read_q & ~window_enable_q & ~window_read_q
                       & ~sine_enable_q & ~sine_read_q & ~tail_enable_q & ~tail_read_q
                       & ~apb_read_1 & ~apb_read_2 & ~apb_read_3;

    // Adders are mapped as ripple-carry chains, so the wide ones are split in
    // three sections with the upper two computed for both carries. The carry
    // of one goes in below an extra low bit, so that synthesis keeps the two
    // sums apart instead of incrementing one.
    function automatic logic [38:0] add_39(input logic [38:0] a, input logic [38:0] b, input logic carry);
        logic [13:0] low;
        logic [13:0] middle_0;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [14:0] middle_1;
        logic [13:0] high_1;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [13:0] middle;
        logic [12:0] high_0;
        low = {1'b0, a[12:0]} + {1'b0, b[12:0]} + {13'd0, carry};
        middle_0 = {1'b0, a[25:13]} + {1'b0, b[25:13]};
        middle_1 = {1'b0, a[25:13], 1'b1} + {1'b0, b[25:13], 1'b1};
        middle = low[13] ? middle_1[14:1] : middle_0;
        high_0 = a[38:26] + b[38:26];
        high_1 = {a[38:26], 1'b1} + {b[38:26], 1'b1};
        return {middle[13] ? high_1[13:1] : high_0, middle[12:0], low[12:0]};
    endfunction

    function automatic logic [31:0] saturate_32(input logic signed [39:0] value);
        if (value > 40'sh007fffffff) begin
            return 32'h7fffffff;
        end else if (value < -40'sh0080000000) begin
            return 32'h80000000;
        end
        return value[31:0];
    endfunction

    function automatic logic [15:0] saturate_16(input logic signed [38:0] value);
        if (value > 39'sd32767) begin
            return 16'h7fff;
        end else if (value < -39'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

endmodule
