// Shifts a pattern through every scan chain of the netlist and checks it at the scan outputs.
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int PERIOD = 40;           // scan_clk, ns
  localparam int PATTERN_BITS = 33;

  // A single one, eight zeros, then sixteen bits alternating and eight ones.
  localparam logic [PATTERN_BITS-1:0] PATTERN = 33'b1_0000_0000_1010_1010_1010_1010_1111_1111;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  shiso_ec dut (
      .afe_clk(1'b0),
      .afe_rst_n(1'b1),
      .afe_rx_data('0),
      .afe_rx_valid(1'b0),
      .afe_rx_ready(),
      .afe_tx_data('0),
      .afe_tx_first(1'b0),
      .afe_tx_symbol('0),
      .afe_tx_valid(1'b0),
      .afe_tx_ready(),
      .tx_tone_data('0),
      .tx_tone_index('0),
      .tx_tone_symbol('0),
      .tx_tone_last(1'b0),
      .tx_tone_valid(1'b0),
      .tx_tone_ready(),
      .core_clk(1'b0),
      .core_rst_n(1'b1),
      .dmt_sample_data(),
      .dmt_sample_first(),
      .dmt_sample_symbol(),
      .dmt_sample_gap(),
      .dmt_sample_valid(),
      .dmt_sample_ready(1'b0),
      .dmt_fft_data('0),
      .dmt_fft_index('0),
      .dmt_fft_symbol('0),
      .dmt_fft_last(1'b0),
      .dmt_fft_valid(1'b0),
      .dmt_fft_ready(),
      .dmt_tone_data(),
      .dmt_tone_index(),
      .dmt_tone_symbol(),
      .dmt_tone_last(),
      .dmt_tone_gap(),
      .dmt_tone_valid(),
      .dmt_tone_ready(1'b0),
      .apb_clk(1'b0),
      .apb_rst_n(1'b1),
      .apb_paddr('0),
      .apb_psel(1'b0),
      .apb_penable(1'b0),
      .apb_pwrite(1'b0),
      .apb_pwdata('0),
      .apb_pstrb('0),
      .apb_prdata(),
      .apb_pready(),
      .apb_pslverr(),
      .scan_clk(scan_clk),
      .test_mode(1'b1),
      .scan_en(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  function automatic string domain(int index);
    if (index < 14)
      return "core_clk";
    return (index == 14) ? "afe_clk" : "apb_clk";
  endfunction

  // Bit of the input stream at a clock. The pattern is followed by bits that differ from chain to chain.
  function automatic logic stream(int index, int clock);
    if (clock < PATTERN_BITS)
      return PATTERN[PATTERN_BITS-1-clock];
    return logic'((clock * 7 + index * 3) % 5 == 1);
  endfunction

  int longest;
  int total;
  int clocks;
  int errors [CHAINS];
  int first_error [CHAINS];
  int failed;

  initial begin
    longest = 0;
    total = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (CHAIN_LENGTH[i] > longest)
        longest = CHAIN_LENGTH[i];
      if (CHAIN_LENGTH[i] > 0)
        total += CHAIN_LENGTH[i];
      errors[i] = 0;
      first_error[i] = -1;
    end
    clocks = longest + PATTERN_BITS + 16;

    // SHIFT
    // Outputs are compared and inputs changed 1 ns after each falling edge, half a period from either
    // rising edge.
    for (int i = 0; i < CHAINS; i++)
      scan_in[i] = stream(i, 0);
    for (int clock = 1; clock <= clocks; clock++) begin
      @(negedge scan_clk);
      #1;
      for (int i = 0; i < CHAINS; i++) begin
        if (CHAIN_LENGTH[i] > 0 && clock >= CHAIN_LENGTH[i] &&
            scan_out[i] !== stream(i, clock - CHAIN_LENGTH[i])) begin
          errors[i]++;
          if (first_error[i] < 0)
            first_error[i] = clock;
        end
        scan_in[i] = stream(i, clock);
      end
    end

    // RESULTS
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (CHAIN_LENGTH[i] <= 0) begin
        $display("chain %2d %-8s    - flip-flops  FAIL: no single path from scan_in to scan_out", i, domain(i));
        failed++;
      end else if (errors[i] != 0) begin
        $display("chain %2d %-8s %4d flip-flops  FAIL: %0d of %0d bits wrong, first at clock %0d", i,
                 domain(i), CHAIN_LENGTH[i], errors[i], clocks - CHAIN_LENGTH[i] + 1, first_error[i]);
        failed++;
      end else begin
        $display("chain %2d %-8s %4d flip-flops  pass: %0d bits out unchanged after %0d clocks", i, domain(i),
                 CHAIN_LENGTH[i], clocks - CHAIN_LENGTH[i] + 1, CHAIN_LENGTH[i]);
      end
    end
    if (total != DESIGN_FLOPS || CHAINED_FLOPS != DESIGN_FLOPS) begin
      $display("chains hold %0d flip-flops (%0d distinct), the design has %0d scan flip-flops", total,
               CHAINED_FLOPS, DESIGN_FLOPS);
      failed++;
    end
    if (failed == 0)
      $display("SCAN_SHIFT PASS");
    else
      $display("SCAN_SHIFT FAIL");
    $finish;
  end

endmodule
