// Four-state check of the control outputs after reset.
`timescale 1ns/1ps

module xprop_tb;

    localparam real CORE_PERIOD = 8.333;
    localparam real AFE_PERIOD = 28.306;
    localparam real APB_PERIOD = 20.0;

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
    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(AFE_PERIOD / 2.0) afe_clk = ~afe_clk;
    always #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;

    // CONTROL OUTPUTS
    logic [11:0] controls;
    logic        checking = 1'b0;
    int          unknown_count = 0;

    assign controls = {afe_rx_ready, afe_tx_ready, tx_tone_ready,
                       dmt_sample_first, dmt_sample_gap, dmt_sample_valid,
                       dmt_fft_ready,
                       dmt_tone_last, dmt_tone_gap, dmt_tone_valid,
                       apb_pready, apb_pslverr};

    always @(controls or checking) begin
        if (checking && $isunknown(controls)) begin
            if (unknown_count < 10) begin
                $display("xprop: %t unknown control output (rx_ready tx_ready tone_ready sample_first sample_gap sample_valid fft_ready tone_last tone_gap tone_valid pready pslverr) = %b",
                         $realtime, controls);
            end
            unknown_count = unknown_count + 1;
        end
    end

    // APB ACCESSES
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata);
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
        @(posedge apb_clk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    // SEQUENCE
    // Checking starts while the resets are still asserted, once every clock has run a few
    // cycles, because the outputs must be known from reset on.
    initial begin
        #100;
        checking = 1'b1;
        #100;
        core_rst_n = 1'b1;
        afe_rst_n = 1'b1;
        apb_rst_n = 1'b1;
        $display("xprop: resets released");
        repeat (20) @(posedge apb_clk);

        apb_access(1'b0, 12'h000, 32'd0);
        apb_access(1'b1, 12'h004, 32'h1);
        repeat (100) @(posedge apb_clk);
        apb_access(1'b0, 12'h008, 32'd0);
        apb_access(1'b1, 12'h020, 32'h0000_1000);
        apb_access(1'b0, 12'h028, 32'd0);
        apb_access(1'b0, 12'h01C, 32'd0);
        apb_access(1'b1, 12'h004, 32'h0);
        repeat (100) @(posedge apb_clk);

        // A core reset alone, then a start without software help
        apb_access(1'b1, 12'h004, 32'h1);
        core_rst_n = 1'b0;
        #150;
        core_rst_n = 1'b1;
        repeat (200) @(posedge apb_clk);

        if (unknown_count == 0) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL (%0d unknown control output changes)", unknown_count);
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        #1ms;
        $display("XPROP FAIL (watchdog)");
        $finish;
    end

endmodule
