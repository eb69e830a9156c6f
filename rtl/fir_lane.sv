// One lane of the tail FIR: 24 taps, two coefficient banks and a four-stage multiply-accumulate.
module fir_lane #(
    parameter bit HEAD = 1'b0   // lane 0, which takes d straight from the difference register
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,

    // COEFFICIENT BROADCAST
    input  logic        load_write,
    input  logic [4:0]  load_word,
    input  logic [15:0] load_coef,

    // SAMPLE TOKEN, WESTWARD PASS
    input  logic        west_start_in,
    input  logic        west_first_in,
    input  logic        west_swap_in,
    output logic        west_start_out,
    output logic        west_first_out,
    output logic        west_swap_out,

    // SAMPLE TOKEN, EASTWARD PASS
    input  logic        east_start_in,
    input  logic        east_first_in,
    input  logic        east_swap_in,
    output logic        east_start_out,
    output logic        east_first_out,
    output logic        east_swap_out,

    // FIRST-TAP FLAGS
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]  first_tap_in,      // east lane's flags, not read in lane 0
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [2:0]  first_tap_out,

    // DIFFERENCE SHIFT REGISTER
    input  logic [16:0] sample_in,
    input  logic        sample_in_valid,
    output logic [16:0] sample_out,
    output logic        sample_out_valid,

    // SUM CHAIN
    input  logic [41:0] sum_in,
    output logic [41:0] sum_out,
    output logic        sum_valid          // bits 20:0 final, bits 41:21 final one cycle later
);

    localparam int TAPS = 24;

    // The tap registers are packed vectors. Synthesis merges an unpacked array without a reset
    // into one wide memory word, which renames its bits.
    logic [TAPS-1:0][15:0] loading;
    logic [TAPS-1:0][15:0] active;
    logic [TAPS-1:0][16:0] samples;

    logic               load_clock;
    logic               swap_clock;
    logic               shift_clock;
    logic               swap_enable;

    logic [TAPS-1:0]    filled;            // taps whose sample belongs to the current receive symbol
    logic [TAPS-1:0]    coef_pick;         // one-hot tap select
    logic [TAPS-1:0]    sample_pick;       // one-hot tap select, cleared past the filled taps
    logic [TAPS-1:0]    sample_column [17];
    logic [TAPS-1:0]    coef_column [16];
    logic [16:0]        select_sample;
    logic [15:0]        select_coef;

    logic signed [16:0] operand_sample;
    logic signed [15:0] operand_coef;
    logic               operand_first;
    logic               operand_last;
    logic signed [24:0] partial_low;
    logic signed [24:0] partial_high;
    logic               partial_first;
    logic               partial_last;
    logic signed [32:0] product;
    logic               product_first;
    logic               product_last;
    logic               chain_add;
    logic [20:0]        addend_low;
    logic [20:0]        sum_low;
    logic               carry_low;
    logic signed [11:0] product_upper;
    logic               upper_first;
    logic               chain_upper;
    logic [20:0]        addend_upper;
    logic [20:0]        sum_upper;

    // TOKEN PASS
    // The token goes out to the west end and comes back, so the west lanes run first and each
    // lane takes its neighbour's oldest sample before the neighbour shifts.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            west_start_out <= 1'b0;
            west_first_out <= 1'b0;
            west_swap_out <= 1'b0;
            east_first_out <= 1'b0;
            east_swap_out <= 1'b0;
        end else begin
            west_start_out <= west_start_in;
            west_first_out <= west_first_in;
            west_swap_out <= west_swap_in;
            east_first_out <= east_first_in;
            east_swap_out <= east_swap_in;
        end
    end

    // The first tap select is loaded from the start token, so it also carries the token east.
    assign east_start_out = coef_pick[0];

    // LOADING BANK
    clock_gate u_load_gate (
        .clock       (clock),
        .enable      (load_write),
        .test_enable (scan_en),
        .gated_clock (load_clock)
    );

    always_ff @(posedge load_clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int k = 0; k < TAPS; k++) begin
                loading[k] <= 16'd0;
            end
        end else begin
            for (int k = 0; k < TAPS; k++) begin
                if (load_word == 5'(k)) begin
                    loading[k] <= load_coef;
                end
            end
        end
    end

    // COMPUTING BANK
    // A swap copies the whole loading bank, so one receive symbol always sees one tap set.
    assign swap_enable = east_start_in & east_swap_in;

    clock_gate u_swap_gate (
        .clock       (clock),
        .enable      (swap_enable),
        .test_enable (scan_en),
        .gated_clock (swap_clock)
    );

    always_ff @(posedge swap_clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int k = 0; k < TAPS; k++) begin
                active[k] <= 16'd0;
            end
        end else begin
            for (int k = 0; k < TAPS; k++) begin
                active[k] <= loading[k];
            end
        end
    end

    // DIFFERENCE SHIFT REGISTER
    clock_gate u_shift_gate (
        .clock       (clock),
        .enable      (east_start_in),
        .test_enable (scan_en),
        .gated_clock (shift_clock)
    );

    always_ff @(posedge shift_clock) begin
        samples[0] <= sample_in;
        for (int k = 1; k < TAPS; k++) begin
            samples[k] <= samples[k - 1];
        end
    end

    assign sample_out = samples[TAPS - 1];
    assign sample_out_valid = filled[TAPS - 1];

    // Samples older than the receive boundary are masked at the multiplier rather than
    // cleared, which gives the same sum without a clear on every shift register bit.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            filled <= '0;
        end else if (east_start_in) begin
            if (east_first_in) begin
                filled <= TAPS'(HEAD);
            end else if (sample_in_valid) begin
                filled <= {filled[TAPS-2:0], 1'b1};
            end
        end
    end

    // TAP SELECT
    // Two one-hot registers walk the taps, so each select bit drives one column of the
    // and-or tree instead of a 24-way mux. The sample select stops at the first tap
    // that is not filled, since the filled taps come first.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            coef_pick <= '0;
            sample_pick[TAPS-1:1] <= '0;
        end else if (east_start_in) begin
            coef_pick <= TAPS'(1);
            sample_pick[TAPS-1:1] <= '0;
        end else begin
            coef_pick <= {coef_pick[TAPS-2:0], 1'b0};
            sample_pick[TAPS-1:1] <= sample_pick[TAPS-2:0] & filled[TAPS-1:1];
        end
    end

    // Lane 0 takes a sample with every token, so its first sample select is the first
    // coefficient select. A register of its own would only be merged with it by synthesis.
    if (HEAD) begin : g_first_pick
        assign sample_pick[0] = coef_pick[0];
    end else begin : g_first_pick
        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                sample_pick[0] <= 1'b0;
            end else begin
                sample_pick[0] <= east_start_in & ~east_first_in & (sample_in_valid | filled[0]);
            end
        end
    end

    // The columns are built by generate loops, because Icarus takes both indices of a packed
    // array only as constants.
    for (genvar b = 0; b < 17; b++) begin : g_sample_column
        for (genvar k = 0; k < TAPS; k++) begin : g_tap
            assign sample_column[b][k] = sample_pick[k] & samples[k][b];
        end
        assign select_sample[b] = |sample_column[b];
    end

    for (genvar b = 0; b < 16; b++) begin : g_coef_column
        for (genvar k = 0; k < TAPS; k++) begin : g_tap
            assign coef_column[b][k] = coef_pick[k] & active[k][b];
        end
        assign select_coef[b] = |coef_column[b];
    end

    // FIRST-TAP FLAGS
    // The east lane takes the token one cycle later, so its flag of one stage is this lane's
    // flag of the next stage. Lanes 1 and up take their flags from it, and only lane 0 keeps
    // registers of its own.
    assign first_tap_out = {partial_first, operand_first, coef_pick[0]};

    if (HEAD) begin : g_first_tap
        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                operand_first <= 1'b0;
                partial_first <= 1'b0;
                product_first <= 1'b0;
            end else begin
                operand_first <= coef_pick[0];
                partial_first <= operand_first;
                product_first <= partial_first;
            end
        end
    end else begin : g_first_tap
        assign operand_first = first_tap_in[0];
        assign partial_first = first_tap_in[1];
        assign product_first = first_tap_in[2];
    end

    // MULTIPLY-ACCUMULATE
    // An idle cycle multiplies by zero, so the accumulator needs no enable.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            operand_last <= 1'b0;
            partial_last <= 1'b0;
            product_last <= 1'b0;
            chain_add <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            operand_last <= coef_pick[TAPS - 1];
            partial_last <= operand_last;
            product_last <= partial_last;
            chain_add <= product_last;
            sum_valid <= chain_add;
        end
    end

    // The coefficient is split into a signed upper and an unsigned lower byte, and the two
    // partial products are added in the next stage.
    always_ff @(posedge clock) begin
        operand_sample <= select_sample;
        operand_coef <= select_coef;
        partial_low <= operand_sample * $signed({1'b0, operand_coef[7:0]});
        partial_high <= operand_sample * $signed(operand_coef[15:8]);
        product <= {partial_high, 8'd0} + {{8{partial_low[24]}}, partial_low};
    end

    // SUM CHAIN
    // One cycle after its last product the accumulator adds the west neighbour's total, which
    // is ready then because that lane started one cycle earlier. The accumulator is the chain
    // register. It is split at bit 21, and the upper half runs one cycle behind the lower half
    // and takes its carry, so the upper half of the neighbour's total is read one cycle later.
    assign addend_low = chain_add ? sum_in[20:0] : product[20:0];
    assign addend_upper = chain_upper ? sum_in[41:21] : {{9{product_upper[11]}}, product_upper};

    always_ff @(posedge clock) begin
        {carry_low, sum_low} <= {1'b0, product_first ? 21'd0 : sum_low} + {1'b0, addend_low};
        product_upper <= product[32:21];
        upper_first <= product_first;
        chain_upper <= chain_add;
        sum_upper <= (upper_first ? 21'd0 : sum_upper) + addend_upper + {20'd0, carry_low};
    end

    assign sum_out = {sum_upper, sum_low};

endmodule
