// Four signed 16x16 multipliers of the update engine, with the complex sums of the circular update.
module engine_multiplier (
    input  logic        clock,
    input  logic [47:0] multiplicand,   // 16-bit operands of multiplier 0, multipliers 1 and 2, and multiplier 3
    input  logic [63:0] multiplier,
    input  logic        combine,        // form the complex product sums of the circular update
    input  logic [33:0] round_const,
    output logic [33:0] result_0,
    output logic [33:0] result_1,
    output logic [31:0] result_2,
    output logic [31:0] result_3
);

    // STAGE 1 OPERANDS
    logic [47:0] multiplicand_q;
    logic [63:0] multiplier_q;
    logic        combine_1;

    always_ff @(posedge clock) begin
        multiplicand_q <= multiplicand;
        multiplier_q <= multiplier;
        combine_1 <= combine;
    end

    // STAGE 2 PARTIAL PRODUCTS
    // Each multiplier operand is split into bytes, the upper one signed and
    // the lower one unsigned. Multipliers 1 and 2 always take the same
    // multiplicand, so it is registered once.
    logic [15:0]        factor [4];
    logic signed [23:0] high_product [4];
    logic signed [23:0] low_product [4];
    logic               combine_2;

    assign factor[0] = multiplicand_q[15:0];
    assign factor[1] = multiplicand_q[31:16];
    assign factor[2] = multiplicand_q[31:16];
    assign factor[3] = multiplicand_q[47:32];

    always_ff @(posedge clock) begin
        for (int i = 0; i < 4; i++) begin
            high_product[i] <= 24'($signed(factor[i]) * $signed(multiplier_q[16*i+8 +: 8]));
            low_product[i] <= 24'($signed(factor[i]) * $signed({1'b0, multiplier_q[16*i +: 8]}));
        end
        combine_2 <= combine_1;
    end

    // STAGE 3 SUMS
    // The operands are reduced by carry-save rows to two, and the last add is
    // split in three sections with the upper two computed for both carries,
    // because the adders are mapped as ripple-carry chains. The carry of one
    // goes in below an extra low bit, so that synthesis keeps the two sums
    // apart.
    logic signed [33:0] product [4];
    logic [4:0][33:0]   real_operand;
    logic [4:0][33:0]   imag_operand;
    logic [33:0]        real_sum;
    logic [33:0]        imag_sum;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            product[i] = (34'(high_product[i]) <<< 8) + 34'(low_product[i]);
        end
        real_operand[0] = 34'(high_product[0]) <<< 8;
        real_operand[1] = 34'(low_product[0]);
        real_operand[2] = 34'(high_product[1]) <<< 8;
        real_operand[3] = 34'(low_product[1]);
        real_operand[4] = round_const;
        imag_operand[0] = 34'(high_product[2]) <<< 8;
        imag_operand[1] = 34'(low_product[2]);
        imag_operand[2] = ~(34'(high_product[3]) <<< 8);
        imag_operand[3] = ~34'(low_product[3]);
        imag_operand[4] = round_const;
        real_sum = reduce_five(real_operand, 1'b0);
        imag_sum = reduce_five(imag_operand, 1'b1);
    end

    always_ff @(posedge clock) begin
        if (combine_2) begin
            result_0 <= real_sum;
            result_1 <= imag_sum;
        end else begin
            result_0 <= product[0];
            result_1 <= product[1];
        end
        result_2 <= 32'(product[2]);
        result_3 <= 32'(product[3]);
    end

    // The two free carry inputs of the rows take the +1 of each negated operand.
    function automatic logic [33:0] reduce_five(input logic [4:0][33:0] operand, input logic negate);
        logic [32:0] major_1;
        logic [32:0] major_2;
        logic [32:0] major_3;
        logic [33:0] sum_1;
        logic [33:0] carry_1;
        logic [33:0] sum_2;
        logic [33:0] carry_2;
        logic [33:0] sum_3;
        logic [33:0] carry_3;
        logic [12:0] low;
        logic [11:0] middle_0;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [12:0] middle_1;
        logic [11:0] high_1;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [11:0] middle;
        logic [10:0] high_0;
        sum_1 = operand[0] ^ operand[1] ^ operand[2];
        major_1 = 33'((operand[0] & operand[1]) | (operand[0] & operand[2]) | (operand[1] & operand[2]));
        carry_1 = {major_1, negate};
        sum_2 = sum_1 ^ carry_1 ^ operand[3];
        major_2 = 33'((sum_1 & carry_1) | (sum_1 & operand[3]) | (carry_1 & operand[3]));
        carry_2 = {major_2, negate};
        sum_3 = sum_2 ^ carry_2 ^ operand[4];
        major_3 = 33'((sum_2 & carry_2) | (sum_2 & operand[4]) | (carry_2 & operand[4]));
        carry_3 = {major_3, 1'b0};
        low = {1'b0, sum_3[11:0]} + {1'b0, carry_3[11:0]};
        middle_0 = {1'b0, sum_3[22:12]} + {1'b0, carry_3[22:12]};
        middle_1 = {1'b0, sum_3[22:12], 1'b1} + {1'b0, carry_3[22:12], 1'b1};
        middle = low[12] ? middle_1[12:1] : middle_0;
        high_0 = sum_3[33:23] + carry_3[33:23];
        high_1 = {sum_3[33:23], 1'b1} + {carry_3[33:23], 1'b1};
        return {middle[11] ? high_1[11:1] : high_0, middle[10:0], low[11:0]};
    endfunction

endmodule
