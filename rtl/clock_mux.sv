// Two-input clock multiplexer on a kit cell, select 1 picks clock_b.
module clock_mux (
    input  logic clock_a,
    input  logic clock_b,
    input  logic select,
    output logic clock
);

    sg13g2_mux2_2 u_cell (
        .A0 (clock_a),
        .A1 (clock_b),
        .S  (select),
        .X  (clock)
    );

endmodule
