// Stop and restart bench for the root clock gate.
`timescale 1ns/1ps

`ifndef GATED_CLOCK
`define GATED_CLOCK dut.u_run_control.core_gclock
`endif

module stop_restart_tb;

    localparam real CORE_PERIOD = 8.333;
    localparam real AFE_PERIOD = 28.306;
    localparam real APB_PERIOD = 20.0;
    localparam real LIMIT_PCT = 45.0;
    localparam int RESTARTS = 24;

    localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
    localparam logic [11:0] ADDRESS_STATUS = 12'h008;
    localparam logic [11:0] ADDRESS_COUNTS = 12'h01C;
    localparam logic [11:0] ADDRESS_MEM_ADDR = 12'h020;
    localparam logic [11:0] ADDRESS_MEM_DATA = 12'h028;

    // PORTS
    logic        afe_clk = 1'b0;
    logic        afe_rst_n = 1'b0;
    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        apb_clk = 1'b0;
    logic        apb_rst_n = 1'b0;
    logic [11:0] apb_paddr = 12'd0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = 32'd0;
    logic [3:0]  apb_pstrb = 4'd0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [15:0] scan_out;

    logic        afe_rx_ready;
    logic        afe_tx_ready;
    logic        tx_tone_ready;
    logic [15:0] dmt_sample_data;
    logic        dmt_sample_first;
    logic [3:0]  dmt_sample_symbol;
    logic        dmt_sample_gap;
    logic        dmt_sample_valid;
    logic        dmt_fft_ready;
    logic [31:0] dmt_tone_data;
    logic [8:0]  dmt_tone_index;
    logic [3:0]  dmt_tone_symbol;
    logic        dmt_tone_last;
    logic        dmt_tone_gap;
    logic        dmt_tone_valid;

    shiso_ec dut (
        .afe_clk           (afe_clk),
        .afe_rst_n         (afe_rst_n),
        .afe_rx_data       (16'd0),
        .afe_rx_valid      (1'b0),
        .afe_rx_ready      (afe_rx_ready),
        .afe_tx_data       (16'd0),
        .afe_tx_first      (1'b0),
        .afe_tx_symbol     (4'd0),
        .afe_tx_valid      (1'b0),
        .afe_tx_ready      (afe_tx_ready),
        .tx_tone_data      (32'd0),
        .tx_tone_index     (6'd0),
        .tx_tone_symbol    (4'd0),
        .tx_tone_last      (1'b0),
        .tx_tone_valid     (1'b0),
        .tx_tone_ready     (tx_tone_ready),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .dmt_sample_data   (dmt_sample_data),
        .dmt_sample_first  (dmt_sample_first),
        .dmt_sample_symbol (dmt_sample_symbol),
        .dmt_sample_gap    (dmt_sample_gap),
        .dmt_sample_valid  (dmt_sample_valid),
        .dmt_sample_ready  (1'b1),
        .dmt_fft_data      (32'd0),
        .dmt_fft_index     (9'd0),
        .dmt_fft_symbol    (4'd0),
        .dmt_fft_last      (1'b0),
        .dmt_fft_valid     (1'b0),
        .dmt_fft_ready     (dmt_fft_ready),
        .dmt_tone_data     (dmt_tone_data),
        .dmt_tone_index    (dmt_tone_index),
        .dmt_tone_symbol   (dmt_tone_symbol),
        .dmt_tone_last     (dmt_tone_last),
        .dmt_tone_gap      (dmt_tone_gap),
        .dmt_tone_valid    (dmt_tone_valid),
        .dmt_tone_ready    (1'b1),
        .apb_clk           (apb_clk),
        .apb_rst_n         (apb_rst_n),
        .apb_paddr         (apb_paddr),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_pwdata        (apb_pwdata),
        .apb_pstrb         (apb_pstrb),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .scan_clk          (1'b0),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (16'd0),
        .scan_out          (scan_out)
    );

    // CLOCKS
    // The APB clock starts off the core grid, so RUN changes at many core clock phases.
    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(AFE_PERIOD / 2.0) afe_clk = ~afe_clk;

    initial begin
        #3.1;
        forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
    end

    // NETLIST PROBES
`ifdef NETLIST_PROBES
    wire gated_probe;
    wire core_probe;

    // The generated include assigns both probes from the netlist's escaped net names.
    `include "stop_restart_netlist_probes.svh"

    realtime last_core_rise = -1.0;
    realtime shortest_core_period = 1.0e9;
    realtime longest_core_period = 0.0;

    always @(posedge core_probe) begin
        if (last_core_rise >= 0.0 && $realtime - last_core_rise < shortest_core_period) begin
            shortest_core_period = $realtime - last_core_rise;
        end
        if (last_core_rise >= 0.0 && $realtime - last_core_rise > longest_core_period) begin
            longest_core_period = $realtime - last_core_rise;
        end
        last_core_rise = $realtime;
    end
`endif

    // GATED CLOCK PHASES
    realtime last_rise = -1.0;
    realtime last_fall = -1.0;
    realtime shortest_high = 1.0e9;
    realtime shortest_low = 1.0e9;
    int      gated_rises = 0;
    int      unknown_edges = 0;

    always @(`GATED_CLOCK) begin
        if (`GATED_CLOCK === 1'b1) begin
            gated_rises = gated_rises + 1;
            if (last_fall >= 0.0 && $realtime - last_fall < shortest_low) begin
                shortest_low = $realtime - last_fall;
            end
            last_rise = $realtime;
        end else if (`GATED_CLOCK === 1'b0) begin
            if (last_rise >= 0.0 && $realtime - last_rise < shortest_high) begin
                shortest_high = $realtime - last_rise;
            end
            last_fall = $realtime;
        end else if (core_rst_n === 1'b1) begin
            unknown_edges = unknown_edges + 1;
        end
    end

    // APB ACCESSES
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
        @(posedge apb_clk);
        #1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = wdata;
        apb_pstrb = write ? 4'hf : 4'h0;
        @(posedge apb_clk);
        #1;
        apb_penable = 1'b1;
        @(negedge apb_clk);
        while (apb_pready !== 1'b1) begin
            @(negedge apb_clk);
        end
        rdata = apb_prdata;
        error = apb_pslverr;
        @(posedge apb_clk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    int failures = 0;

    task automatic expect_ok(input logic error, input string what);
        if (error !== 1'b0) begin
            $display("stop_restart: unexpected PSLVERR on %s", what);
            failures = failures + 1;
        end
    endtask

    task automatic wait_running(input logic level, output int polls);
        logic [31:0] status;
        logic        error;
        polls = 0;
        do begin
            apb_access(1'b0, ADDRESS_STATUS, 32'd0, status, error);
            polls = polls + 1;
        end while (status[0] !== level && polls < 2000);
        if (status[0] !== level) begin
            $display("stop_restart: STATUS.RUNNING stayed at %b", status[0]);
            failures = failures + 1;
        end
    endtask

    // SEQUENCE
    int restarts = 0;

    initial begin
        logic [31:0] rdata;
        logic        error;
        int          polls;
        int          pause;

        #200;
        core_rst_n = 1'b1;
        afe_rst_n = 1'b1;
        apb_rst_n = 1'b1;
        $display("stop_restart: resets released");
        repeat (10) @(posedge apb_clk);

        for (int cycle = 0; cycle < RESTARTS; cycle++) begin
            apb_access(1'b1, ADDRESS_CONTROL, 32'h1, rdata, error);
            expect_ok(error, "RUN set");
            wait_running(1'b1, polls);
            if (polls < 2000) begin
                restarts = restarts + 1;
            end

            // An indirect access while running, and one on the heels of the stop
            apb_access(1'b1, ADDRESS_MEM_ADDR, {18'd0, 2'd0, 2'd0, 10'(cycle)}, rdata, error);
            expect_ok(error, "MEM_ADDR write");
            apb_access(1'b1, ADDRESS_MEM_DATA, 32'(cycle * 3 + 1), rdata, error);
            expect_ok(error, "MEM_DATA write");
            apb_access(1'b1, ADDRESS_MEM_ADDR, {18'd0, 2'd0, 2'd0, 10'(cycle)}, rdata, error);
            expect_ok(error, "MEM_ADDR write");
            apb_access(1'b0, ADDRESS_MEM_DATA, 32'd0, rdata, error);
            expect_ok(error, "MEM_DATA read");
            if (rdata !== 32'(cycle * 3 + 1)) begin
                $display("stop_restart: sine_tab word %0d read %h", cycle, rdata);
                failures = failures + 1;
            end

            pause = $urandom_range(1, 40);
            repeat (pause) @(posedge apb_clk);

            apb_access(1'b1, ADDRESS_CONTROL, 32'h0, rdata, error);
            expect_ok(error, "RUN clear");
            apb_access(1'b0, ADDRESS_COUNTS, 32'd0, rdata, error);
            expect_ok(error, "COUNTS read while stopping");
            wait_running(1'b0, polls);

            apb_access(1'b0, ADDRESS_COUNTS, 32'd0, rdata, error);
            if (error !== 1'b1) begin
                $display("stop_restart: COUNTS read while stopped ended without PSLVERR");
                failures = failures + 1;
            end

            pause = $urandom_range(1, 40);
            repeat (pause) @(posedge apb_clk);
        end

        repeat (20) @(posedge apb_clk);

        begin
            real high_pct;
            real low_pct;
            real shortest_pct;
            high_pct = 100.0 * shortest_high / CORE_PERIOD;
            low_pct = 100.0 * shortest_low / CORE_PERIOD;
            shortest_pct = (high_pct < low_pct) ? high_pct : low_pct;
            $display("stop_restart: %0d restarts, %0d gated edges, shortest high %.1f%%, shortest low %.1f%%",
                     restarts, gated_rises, high_pct, low_pct);
            $display("FIGURE gated_pulse_pct %.1f", shortest_pct);
            if (shortest_pct < LIMIT_PCT) begin
                $display("stop_restart: gated clock phase under %.0f%% of the period", LIMIT_PCT);
                failures = failures + 1;
            end
        end

`ifdef NETLIST_PROBES
        $display("stop_restart: core clock period %.3f to %.3f ns at the core clock mux",
                 shortest_core_period, longest_core_period);
        if (shortest_core_period < 0.999 * CORE_PERIOD || shortest_core_period > 1.001 * CORE_PERIOD
            || longest_core_period < 0.999 * CORE_PERIOD || longest_core_period > 1.001 * CORE_PERIOD) begin
            $display("stop_restart: core clock period differs from %.3f ns", CORE_PERIOD);
            failures = failures + 1;
        end
`endif

        if (restarts < 20) begin
            $display("stop_restart: only %0d restarts", restarts);
            failures = failures + 1;
        end
        if (unknown_edges != 0) begin
            $display("stop_restart: gated clock unknown %0d times", unknown_edges);
            failures = failures + 1;
        end

        if (failures == 0) begin
            $display("STOP_RESTART PASS");
        end else begin
            $display("STOP_RESTART FAIL (%0d)", failures);
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        #20ms;
        $display("STOP_RESTART FAIL (watchdog)");
        $finish;
    end

endmodule
