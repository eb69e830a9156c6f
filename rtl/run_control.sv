// Clock selection, reset release, root clock gate and the core stop and start sequence.
module run_control (
    input  logic        core_clk,
    input  logic        afe_clk,
    input  logic        apb_clk,
    input  logic        scan_clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        core_rst_n,
    input  logic        afe_rst_n,
    input  logic        apb_rst_n,

    input  logic        run_request,     // apb_clock domain
    input  logic [2:1]  cfg_control,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [13:0] cfg_tone_range,  // reserved bits 7:6
    input  logic [9:0]  cfg_offset,
    input  logic [19:0] cfg_step,        // reserved bits 15:13 and 7:5
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic        sample_idle,
    input  logic        tone_idle,
    input  logic        engine_idle,
    input  logic        access_idle,

    output logic        core_clock,
    output logic        core_gclock,
    output logic        afe_clock,
    output logic        apb_clock,
    output logic        core_reset_n,
    output logic        afe_reset_n,
    output logic        apb_reset_n,

    output logic        core_hold,
    output logic        core_start,
    output logic        running,

    output logic [5:0]  cfg_tone_lo,
    output logic [5:0]  cfg_tone_hi,
    output logic [9:0]  cfg_offset_sh,
    output logic [4:0]  cfg_circ_shift,
    output logic [4:0]  cfg_tail_shift,
    output logic [3:0]  cfg_err_shift,
    output logic        cfg_circ_adapt,
    output logic        cfg_tail_adapt
);

    // CLOCK SELECTION
    clock_mux u_core_mux (
        .clock_a (core_clk),
        .clock_b (scan_clk),
        .select  (test_mode),
        .clock   (core_clock)
    );

    clock_mux u_afe_mux (
        .clock_a (afe_clk),
        .clock_b (scan_clk),
        .select  (test_mode),
        .clock   (afe_clock)
    );

    clock_mux u_apb_mux (
        .clock_a (apb_clk),
        .clock_b (scan_clk),
        .select  (test_mode),
        .clock   (apb_clock)
    );

    // RESET RELEASE
    reset_sync u_core_reset_sync (
        .clock          (core_clock),
        .reset_n        (core_rst_n),
        .test_mode      (test_mode),
        .synced_reset_n (core_reset_n)
    );

    reset_sync u_afe_reset_sync (
        .clock          (afe_clock),
        .reset_n        (afe_rst_n),
        .test_mode      (test_mode),
        .synced_reset_n (afe_reset_n)
    );

    reset_sync u_apb_reset_sync (
        .clock          (apb_clock),
        .reset_n        (apb_rst_n),
        .test_mode      (test_mode),
        .synced_reset_n (apb_reset_n)
    );

    // RUN REQUEST
    logic run_seen;

    bit_sync u_run_sync (
        .clock   (core_clock),
        .reset_n (core_reset_n),
        .data    (run_request),
        .synced  (run_seen)
    );

    // STOP AND START SEQUENCE
    typedef enum logic [2:0] {
        STOPPED  = 3'd0,
        OPENING  = 3'd1,
        LOADING  = 3'd2,
        STARTING = 3'd3,
        RUNNING  = 3'd4,
        DRAINING = 3'd5,
        CLOSING  = 3'd6
    } state_t;

    state_t     state;
    logic       gate_enable;
    logic       shadow_load;
    logic [1:0] quiet_count;
    logic       units_idle;

    assign units_idle = sample_idle & tone_idle & engine_idle;

    // The idle flags are checked on four edges in a row, because a unit can take an input on
    // the edge where core_hold rises and show it in its idle flag a cycle or two later.
    always_ff @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            state <= STOPPED;
            gate_enable <= 1'b0;
            shadow_load <= 1'b0;
            core_hold <= 1'b1;
            core_start <= 1'b0;
            running <= 1'b0;
            quiet_count <= 2'd0;
        end else begin
            case (state)
                STOPPED: begin
                    if (run_seen) begin
                        gate_enable <= 1'b1;
                        state <= OPENING;
                    end
                end

                OPENING: begin
                    shadow_load <= 1'b1;
                    state <= LOADING;
                end

                LOADING: begin
                    shadow_load <= 1'b0;
                    core_start <= 1'b1;
                    state <= STARTING;
                end

                STARTING: begin
                    core_start <= 1'b0;
                    core_hold <= 1'b0;
                    running <= 1'b1;
                    state <= RUNNING;
                end

                RUNNING: begin
                    if (!run_seen) begin
                        core_hold <= 1'b1;
                        quiet_count <= 2'd0;
                        state <= DRAINING;
                    end
                end

                DRAINING: begin
                    if (!units_idle) begin
                        quiet_count <= 2'd0;
                    end else if (quiet_count != 2'd3) begin
                        quiet_count <= quiet_count + 2'd1;
                    end else begin
                        running <= 1'b0;
                        state <= CLOSING;
                    end
                end

                // An indirect access that the APB side began while it still saw the core running
                // is served here before the gate closes.
                CLOSING: begin
                    if (access_idle) begin
                        gate_enable <= 1'b0;
                        state <= STOPPED;
                    end
                end

                default: begin
                    state <= STOPPED;
                end
            endcase
        end
    end

    // ROOT GATE
    clock_gate u_root_gate (
        .clock       (core_clock),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clock (core_gclock)
    );

    // CONFIGURATION SHADOWS
    logic shadow_clock;

    clock_gate u_shadow_gate (
        .clock       (core_clock),
        .enable      (shadow_load),
        .test_enable (scan_en),
        .gated_clock (shadow_clock)
    );

    // The APB registers are static here, because software may write them only while stopped.
    always_ff @(posedge shadow_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            cfg_tone_lo <= 6'd0;
            cfg_tone_hi <= 6'd0;
            cfg_offset_sh <= 10'd0;
            cfg_circ_shift <= 5'd0;
            cfg_tail_shift <= 5'd0;
            cfg_err_shift <= 4'd0;
            cfg_circ_adapt <= 1'b0;
            cfg_tail_adapt <= 1'b0;
        end else begin
            cfg_tone_lo <= cfg_tone_range[5:0];
            cfg_tone_hi <= cfg_tone_range[13:8];
            cfg_offset_sh <= cfg_offset;
            cfg_circ_shift <= cfg_step[4:0];
            cfg_tail_shift <= cfg_step[12:8];
            cfg_err_shift <= cfg_step[19:16];
            cfg_circ_adapt <= cfg_control[1];
            cfg_tail_adapt <= cfg_control[2];
        end
    end

endmodule
