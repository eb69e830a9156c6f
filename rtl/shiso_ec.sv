// Echo canceller for the overlapped-spectrum receive path of a DMT modem.
module shiso_ec #(
    parameter int LANES = 4
) (
    // NORTH EDGE
    input  logic        afe_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        afe_rst_n,     // also sampled as GAP_CAUSE.AFE_RESET
    /* verilator lint_on SYNCASYNCNET */
    input  logic [15:0] afe_rx_data,
    input  logic        afe_rx_valid,
    output logic        afe_rx_ready,
    input  logic [15:0] afe_tx_data,
    input  logic        afe_tx_first,
    input  logic [3:0]  afe_tx_symbol,
    input  logic        afe_tx_valid,
    output logic        afe_tx_ready,
    input  logic [31:0] tx_tone_data,
    input  logic [5:0]  tx_tone_index,
    input  logic [3:0]  tx_tone_symbol,
    input  logic        tx_tone_last,
    input  logic        tx_tone_valid,
    output logic        tx_tone_ready,

    // SOUTH EDGE
    input  logic        core_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        core_rst_n,    // also sampled as GAP_CAUSE.CORE_RESET
    /* verilator lint_on SYNCASYNCNET */
    output logic [15:0] dmt_sample_data,
    output logic        dmt_sample_first,
    output logic [3:0]  dmt_sample_symbol,
    output logic        dmt_sample_gap,
    output logic        dmt_sample_valid,
    input  logic        dmt_sample_ready,
    input  logic [31:0] dmt_fft_data,
    input  logic [8:0]  dmt_fft_index,
    input  logic [3:0]  dmt_fft_symbol,
    input  logic        dmt_fft_last,
    input  logic        dmt_fft_valid,
    output logic        dmt_fft_ready,
    output logic [31:0] dmt_tone_data,
    output logic [8:0]  dmt_tone_index,
    output logic [3:0]  dmt_tone_symbol,
    output logic        dmt_tone_last,
    output logic        dmt_tone_gap,
    output logic        dmt_tone_valid,
    input  logic        dmt_tone_ready,

    // WEST EDGE
    input  logic        apb_clk,
    input  logic        apb_rst_n,
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        scan_clk,
    input  logic        test_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,   // chains are stitched after synthesis
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out
);

    // CLOCKS AND RESETS
    /* verilator lint_off UNUSEDSIGNAL */
    logic core_clock;              // run_control alone uses it
    /* verilator lint_on UNUSEDSIGNAL */
    logic core_gclock;
    logic afe_clock;
    logic apb_clock;
    /* verilator lint_off SYNCASYNCNET */
    logic core_reset_n;            // also read as STATUS.CORE_RESET
    /* verilator lint_on SYNCASYNCNET */
    logic afe_reset_n;
    logic apb_reset_n;

    // RUN CONTROL
    logic        run_request;
    logic [2:1]  cfg_control;
    logic [13:0] cfg_tone_range;
    logic [9:0]  cfg_offset;
    logic [19:0] cfg_step;
    logic        sample_idle;
    logic        tone_idle;
    logic        engine_idle;
    logic        access_idle;
    logic        core_hold;
    logic        core_start;
    logic        running;
    logic [5:0]  cfg_tone_lo;
    logic [5:0]  cfg_tone_hi;
    logic [9:0]  cfg_offset_sh;
    logic [4:0]  cfg_circ_shift;
    logic [4:0]  cfg_tail_shift;
    logic [3:0]  cfg_err_shift;
    logic        cfg_circ_adapt;
    logic        cfg_tail_adapt;

    // INDIRECT ACCESS AND STATUS
    logic        acc_valid;
    logic        acc_ready;
    logic        acc_write;
    logic [1:0]  acc_select;
    logic [9:0]  acc_address;
    logic [63:0] acc_wdata;
    logic        acc_rvalid;
    logic [63:0] acc_rdata;
    logic        gap_event;
    logic        gap_active;
    logic        afe_clock_present;
    logic        update_done;
    logic [15:0] update_cycles;
    logic        adapted;

    // GAP CAUSE
    logic [31:0] bank_prdata;
    logic        bank_pslverr;
    logic        overflow_seen;
    logic        afe_alive_seen;

    // SAMPLE PATH
    logic        framing_error;
    logic        pair_valid;
    logic        pair_ready;
    logic [15:0] pair_tx_data;
    logic [15:0] pair_rx_data;
    logic        pair_first;
    logic [3:0]  pair_symbol;
    logic        pair_resync;
    logic        bcast_valid;
    logic [7:0]  bcast_index;
    logic [15:0] bcast_coef;
    logic        swap_pending;
    logic [3:0]  swap_symbol;
    logic        swap_done;
    logic        dwin_valid;
    logic [8:0]  dwin_address;
    logic [31:0] dwin_data;
    logic [3:0]  rx_symbol;
    logic [10:6] rx_position;
    logic        rx_locked;
    logic [15:0] complete_mask;
    logic [3:0]  complete_symbol;
    logic [3:0]  resync_symbol;

    // SYNTHESIZER AND ENGINE
    logic        burst_valid;
    logic [3:0]  burst_symbol;
    logic        burst_slot;
    logic        circ_done;
    logic        clear_done;
    logic        error_valid;
    logic [8:0]  error_address;
    logic [31:0] error_data;
    logic        error_grant;
    logic [1:0]  snap_held;
    logic        tap_free;
    logic        tap_valid;
    logic        tap_write;
    logic [5:0]  tap_address;
    logic [63:0] tap_wdata;
    logic [63:0] tap_rdata;
    logic        const_free;
    logic        const_valid;
    logic [5:0]  const_address;
    logic [63:0] const_rdata;

    run_control u_run_control (
        .core_clk       (core_clk),
        .afe_clk        (afe_clk),
        .apb_clk        (apb_clk),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .core_rst_n     (core_rst_n),
        .afe_rst_n      (afe_rst_n),
        .apb_rst_n      (apb_rst_n),
        .run_request    (run_request),
        .cfg_control    (cfg_control),
        .cfg_tone_range (cfg_tone_range),
        .cfg_offset     (cfg_offset),
        .cfg_step       (cfg_step),
        .sample_idle    (sample_idle),
        .tone_idle      (tone_idle),
        .engine_idle    (engine_idle),
        .access_idle    (access_idle),
        .core_clock     (core_clock),
        .core_gclock    (core_gclock),
        .afe_clock      (afe_clock),
        .apb_clock      (apb_clock),
        .core_reset_n   (core_reset_n),
        .afe_reset_n    (afe_reset_n),
        .apb_reset_n    (apb_reset_n),
        .core_hold      (core_hold),
        .core_start     (core_start),
        .running        (running),
        .cfg_tone_lo    (cfg_tone_lo),
        .cfg_tone_hi    (cfg_tone_hi),
        .cfg_offset_sh  (cfg_offset_sh),
        .cfg_circ_shift (cfg_circ_shift),
        .cfg_tail_shift (cfg_tail_shift),
        .cfg_err_shift  (cfg_err_shift),
        .cfg_circ_adapt (cfg_circ_adapt),
        .cfg_tail_adapt (cfg_tail_adapt)
    );

    apb_bank #(
        .LANES (LANES)
    ) u_apb_bank (
        .apb_clock         (apb_clock),
        .apb_reset_n       (apb_reset_n),
        .core_gclock       (core_gclock),
        .core_reset_n      (core_reset_n),
        .apb_paddr         (apb_paddr),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_pwdata        (apb_pwdata),
        .apb_pstrb         (apb_pstrb),
        .apb_prdata        (bank_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (bank_pslverr),
        .run_request       (run_request),
        .cfg_control       (cfg_control),
        .cfg_tone_range    (cfg_tone_range),
        .cfg_offset        (cfg_offset),
        .cfg_step          (cfg_step),
        .acc_valid         (acc_valid),
        .acc_ready         (acc_ready),
        .acc_write         (acc_write),
        .acc_select        (acc_select),
        .acc_address       (acc_address),
        .acc_wdata         (acc_wdata),
        .acc_rvalid        (acc_rvalid),
        .acc_rdata         (acc_rdata),
        .running           (running),
        .gap_active        (gap_active),
        .afe_clock_present (afe_clock_present),
        .afe_alive_seen    (afe_alive_seen),
        .gap_event         (gap_event),
        .update_done       (update_done),
        .update_cycles     (update_cycles),
        .adapted           (adapted),
        .access_idle       (access_idle)
    );

    afe_bridge u_afe_bridge (
        .afe_clock         (afe_clock),
        .afe_reset_n       (afe_reset_n),
        .core_gclock       (core_gclock),
        .core_reset_n      (core_reset_n),
        .afe_rx_data       (afe_rx_data),
        .afe_rx_valid      (afe_rx_valid),
        .afe_rx_ready      (afe_rx_ready),
        .afe_tx_data       (afe_tx_data),
        .afe_tx_first      (afe_tx_first),
        .afe_tx_symbol     (afe_tx_symbol),
        .afe_tx_valid      (afe_tx_valid),
        .afe_tx_ready      (afe_tx_ready),
        .core_hold         (core_hold),
        .core_start        (core_start),
        .framing_error     (framing_error),
        .pair_valid        (pair_valid),
        .pair_ready        (pair_ready),
        .pair_tx_data      (pair_tx_data),
        .pair_rx_data      (pair_rx_data),
        .pair_first        (pair_first),
        .pair_symbol       (pair_symbol),
        .pair_resync       (pair_resync),
        .gap_event         (gap_event),
        .gap_active        (gap_active),
        .afe_clock_present (afe_clock_present),
        .overflow_seen     (overflow_seen),
        .afe_alive_seen    (afe_alive_seen)
    );

    gap_cause u_gap_cause (
        .apb_clock         (apb_clock),
        .apb_reset_n       (apb_reset_n),
        .core_gclock       (core_gclock),
        .core_reset_n      (core_reset_n),
        .core_rst_n        (core_rst_n),
        .afe_rst_n         (afe_rst_n),
        .apb_psel          (apb_psel),
        .apb_paddr         (apb_paddr[11:2]),
        .apb_pwrite        (apb_pwrite),
        .apb_pwdata        (apb_pwdata[5:0]),
        .apb_pstrb         (apb_pstrb),
        .apb_pready        (apb_pready),
        .run               (run_request),
        .bank_prdata       (bank_prdata[5:0]),
        .bank_pslverr      (bank_pslverr),
        .prdata            (apb_prdata[5:0]),
        .pslverr           (apb_pslverr),
        .gap_active        (gap_active),
        .overflow_seen     (overflow_seen),
        .framing_error     (framing_error),
        .afe_clock_present (afe_clock_present),
        .afe_alive_seen    (afe_alive_seen)
    );

    assign apb_prdata[31:6] = bank_prdata[31:6];

    tail_fir #(
        .LANES (LANES)
    ) u_tail_fir (
        .core_gclock       (core_gclock),
        .core_reset_n      (core_reset_n),
        .scan_en           (scan_en),
        .pair_valid        (pair_valid),
        .pair_ready        (pair_ready),
        .pair_tx_data      (pair_tx_data),
        .pair_rx_data      (pair_rx_data),
        .pair_first        (pair_first),
        .pair_symbol       (pair_symbol),
        .pair_resync       (pair_resync),
        .dmt_sample_data   (dmt_sample_data),
        .dmt_sample_first  (dmt_sample_first),
        .dmt_sample_symbol (dmt_sample_symbol),
        .dmt_sample_gap    (dmt_sample_gap),
        .dmt_sample_valid  (dmt_sample_valid),
        .dmt_sample_ready  (dmt_sample_ready),
        .core_hold         (core_hold),
        .gap_active        (gap_active),
        .cfg_offset_sh     (cfg_offset_sh),
        .framing_error     (framing_error),
        .sample_idle       (sample_idle),
        .bcast_valid       (bcast_valid),
        .bcast_index       (bcast_index),
        .bcast_coef        (bcast_coef),
        .swap_pending      (swap_pending),
        .swap_symbol       (swap_symbol),
        .swap_done         (swap_done),
        .dwin_valid        (dwin_valid),
        .snap_held         (snap_held),
        .dwin_address      (dwin_address),
        .dwin_data         (dwin_data),
        .rx_symbol         (rx_symbol),
        .rx_position       (rx_position),
        .rx_locked         (rx_locked),
        .complete_mask     (complete_mask),
        .complete_symbol   (complete_symbol),
        .resync_symbol     (resync_symbol)
    );

    // TONE PATH
    synthesizer u_synthesizer (
        .core_gclock     (core_gclock),
        .core_reset_n    (core_reset_n),
        .scan_en         (scan_en),
        .dmt_fft_data    (dmt_fft_data),
        .dmt_fft_index   (dmt_fft_index),
        .dmt_fft_symbol  (dmt_fft_symbol),
        .dmt_fft_last    (dmt_fft_last),
        .dmt_fft_valid   (dmt_fft_valid),
        .dmt_fft_ready   (dmt_fft_ready),
        .dmt_tone_data   (dmt_tone_data),
        .dmt_tone_index  (dmt_tone_index),
        .dmt_tone_symbol (dmt_tone_symbol),
        .dmt_tone_last   (dmt_tone_last),
        .dmt_tone_gap    (dmt_tone_gap),
        .dmt_tone_valid  (dmt_tone_valid),
        .dmt_tone_ready  (dmt_tone_ready),
        .tx_tone_data    (tx_tone_data),
        .tx_tone_index   (tx_tone_index),
        .tx_tone_symbol  (tx_tone_symbol),
        .tx_tone_last    (tx_tone_last),
        .tx_tone_valid   (tx_tone_valid),
        .tx_tone_ready   (tx_tone_ready),
        .core_hold       (core_hold),
        .core_start      (core_start),
        .cfg_tone_lo     (cfg_tone_lo),
        .cfg_tone_hi     (cfg_tone_hi),
        .complete_mask   (complete_mask),
        .complete_symbol (complete_symbol),
        .resync_symbol   (resync_symbol),
        .rx_symbol       (rx_symbol),
        .rx_position     (rx_position),
        .rx_locked       (rx_locked),
        .burst_valid     (burst_valid),
        .burst_symbol    (burst_symbol),
        .burst_slot      (burst_slot),
        .circ_done       (circ_done),
        .clear_done      (clear_done),
        .error_valid     (error_valid),
        .error_address   (error_address),
        .error_data      (error_data),
        .error_grant     (error_grant),
        .snap_held       (snap_held),
        .tap_free        (tap_free),
        .tap_valid       (tap_valid),
        .tap_write       (tap_write),
        .tap_address     (tap_address),
        .tap_wdata       (tap_wdata),
        .tap_rdata       (tap_rdata),
        .const_free      (const_free),
        .const_valid     (const_valid),
        .const_address   (const_address),
        .const_rdata     (const_rdata),
        .tone_idle       (tone_idle)
    );

    update_engine #(
        .LANES (LANES)
    ) u_update_engine (
        .core_gclock    (core_gclock),
        .core_reset_n   (core_reset_n),
        .scan_en        (scan_en),
        .cfg_tone_lo    (cfg_tone_lo),
        .cfg_tone_hi    (cfg_tone_hi),
        .cfg_circ_shift (cfg_circ_shift),
        .cfg_tail_shift (cfg_tail_shift),
        .cfg_err_shift  (cfg_err_shift),
        .cfg_circ_adapt (cfg_circ_adapt),
        .cfg_tail_adapt (cfg_tail_adapt),
        .dwin_valid     (dwin_valid),
        .dwin_address   (dwin_address),
        .dwin_data      (dwin_data),
        .bcast_valid    (bcast_valid),
        .bcast_index    (bcast_index),
        .bcast_coef     (bcast_coef),
        .swap_pending   (swap_pending),
        .swap_symbol    (swap_symbol),
        .swap_done      (swap_done),
        .acc_valid      (acc_valid),
        .acc_ready      (acc_ready),
        .acc_write      (acc_write),
        .acc_select     (acc_select),
        .acc_address    (acc_address),
        .acc_wdata      (acc_wdata),
        .acc_rvalid     (acc_rvalid),
        .acc_rdata      (acc_rdata),
        .engine_idle    (engine_idle),
        .update_done    (update_done),
        .update_cycles  (update_cycles),
        .adapted        (adapted),
        .burst_valid    (burst_valid),
        .burst_symbol   (burst_symbol),
        .burst_slot     (burst_slot),
        .circ_done      (circ_done),
        .clear_done     (clear_done),
        .error_valid    (error_valid),
        .error_address  (error_address),
        .error_data     (error_data),
        .error_grant    (error_grant),
        .snap_held      (snap_held),
        .tap_free       (tap_free),
        .tap_valid      (tap_valid),
        .tap_write      (tap_write),
        .tap_address    (tap_address),
        .tap_wdata      (tap_wdata),
        .tap_rdata      (tap_rdata),
        .const_free     (const_free),
        .const_valid    (const_valid),
        .const_address  (const_address),
        .const_rdata    (const_rdata)
    );

    // SCAN
    assign scan_out = 16'd0;

endmodule
