// One lane of the tail FIR: 24 taps, two coefficient banks and a three-stage multiply-accumulate.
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

    // DIFFERENCE SHIFT REGISTER
    input  logic [16:0] sample_in,
    input  logic        sample_in_valid,
    output logic [16:0] sample_out,
    output logic        sample_out_valid,

    // SUM CHAIN
    input  logic [41:0] sum_in,
    output logic [41:0] sum_out,
    output logic        sum_valid
);

    localparam int TAPS = 24;

    logic [15:0]        loading [TAPS];
    logic [15:0]        active [TAPS];
    logic [16:0]        samples [TAPS];

    logic               load_clock;
    logic               swap_clock;
    logic               shift_clock;
    logic               swap_enable;

    logic [4:0]         depth;             // samples of the current receive symbol held here
    logic               select_active;
    logic [4:0]         select_index;
    logic [16:0]        select_sample;

    logic signed [16:0] operand_sample;
    logic signed [15:0] operand_coef;
    logic               operand_first;
    logic               operand_last;
    logic signed [32:0] product;
    logic               product_first;
    logic               product_last;
    logic               chain_add;
    logic signed [41:0] addend;

    // TOKEN PASS
    // The token goes out to the west end and comes back, so the west lanes run first and each
    // lane takes its neighbour's oldest sample before the neighbour shifts.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            west_start_out <= 1'b0;
            west_first_out <= 1'b0;
            west_swap_out <= 1'b0;
            east_start_out <= 1'b0;
            east_first_out <= 1'b0;
            east_swap_out <= 1'b0;
        end else begin
            west_start_out <= west_start_in;
            west_first_out <= west_first_in;
            west_swap_out <= west_swap_in;
            east_start_out <= east_start_in;
            east_first_out <= east_first_in;
            east_swap_out <= east_swap_in;
        end
    end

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
    assign sample_out_valid = depth == 5'(TAPS);

    // Samples older than the receive boundary are masked at the multiplier rather than
    // cleared, which gives the same sum without a clear on every shift register bit.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            depth <= 5'd0;
        end else if (east_start_in) begin
            if (east_first_in) begin
                depth <= {4'd0, HEAD};
            end else if (sample_in_valid && depth != 5'(TAPS)) begin
                depth <= depth + 5'd1;
            end
        end
    end

    // TAP SELECT
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            select_active <= 1'b0;
            select_index <= 5'd0;
        end else if (east_start_in) begin
            select_active <= 1'b1;
            select_index <= 5'd0;
        end else if (select_active) begin
            select_active <= select_index != 5'(TAPS - 1);
            select_index <= (select_index == 5'(TAPS - 1)) ? 5'd0 : select_index + 5'd1;
        end
    end

    assign select_sample = (select_active && select_index < depth) ? samples[select_index] : 17'd0;

    // MULTIPLY-ACCUMULATE
    // An idle cycle multiplies by zero, so the accumulator needs no enable.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            operand_first <= 1'b0;
            operand_last <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            chain_add <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            operand_first <= select_active && select_index == 5'd0;
            operand_last <= select_active && select_index == 5'(TAPS - 1);
            product_first <= operand_first;
            product_last <= operand_last;
            chain_add <= product_last;
            sum_valid <= chain_add;
        end
    end

    // SUM CHAIN
    // One cycle after its last product the accumulator adds the west neighbour's total, which
    // is ready then because that lane started one cycle earlier. The accumulator is the chain
    // register.
    assign addend = chain_add ? $signed(sum_in) : 42'(product);

    always_ff @(posedge clock) begin
        operand_sample <= select_sample;
        operand_coef <= active[select_index];
        product <= operand_sample * operand_coef;
        if (product_first) begin
            sum_out <= 42'(product);
        end else begin
            sum_out <= sum_out + addend;
        end
    end

endmodule
