// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
    input  logic clock,
    input  logic reset_n,
    input  logic test_mode,
    output logic synced_reset_n
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Under test the reset comes straight from its port, so scan controls it.
    assign synced_reset_n = test_mode ? reset_n : second_stage;

endmodule
