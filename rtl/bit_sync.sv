// Two-flop synchronizer for a level from another clock domain.
module bit_sync #(
    parameter bit RESET_VALUE = 1'b0
) (
    input  logic clock,
    input  logic reset_n,
    input  logic data,
    output logic synced
);

    logic first_stage;

    // The first stage feeds only the second, so its metastability never spreads.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_stage <= RESET_VALUE;
            synced <= RESET_VALUE;
        end else begin
            first_stage <= data;
            synced <= first_stage;
        end
    end

endmodule
