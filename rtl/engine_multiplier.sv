// Four signed 16x16 multipliers of the update engine, with a second stage for the complex sums.
module engine_multiplier (
    input  logic        clock,
    input  logic [63:0] multiplicand,   // four 16-bit operands, operand i in bits 16i+15:16i
    input  logic [63:0] multiplier,
    input  logic        combine,        // form the complex product sums of the circular update
    input  logic [33:0] round_const,
    output logic [33:0] result_0,
    output logic [33:0] result_1,
    output logic [31:0] result_2,
    output logic [31:0] result_3
);

    // STAGE 1 PRODUCTS
    logic signed [31:0] product [4];
    logic               combine_q;

    always_ff @(posedge clock) begin
        for (int i = 0; i < 4; i++) begin
            product[i] <= $signed(multiplicand[16*i +: 16]) * $signed(multiplier[16*i +: 16]);
        end
        combine_q <= combine;
    end

    // STAGE 2 SUMS
    always_ff @(posedge clock) begin
        if (combine_q) begin
            result_0 <= 34'(product[0]) + 34'(product[1]) + round_const;
            result_1 <= 34'(product[2]) - 34'(product[3]) + round_const;
        end else begin
            result_0 <= 34'(product[0]);
            result_1 <= 34'(product[1]);
        end
        result_2 <= product[2];
        result_3 <= product[3];
    end

endmodule
