// Single-port SRAM wrapper around the IHP macros.
module sram_1p #(
    parameter int WORDS = 256,
    parameter int BITS = 32
) (
    input  logic                     clock,
    input  logic                     enable,
    input  logic                     write,
    input  logic [$clog2(WORDS)-1:0] address,
    input  logic [BITS-1:0]          write_data,
    input  logic [BITS-1:0]          write_mask,  // 1 = bit written
    output logic [BITS-1:0]          read_data,
    input  logic                     scan_en
);

    localparam int ADDRESS_BITS = $clog2(WORDS);

    logic macro_enable;
    logic macro_write;
    logic macro_read;

    // The macro is kept idle during scan shift, because its inputs toggle at random then.
    assign macro_enable = enable & ~scan_en;

    // Both enables are low on an idle cycle, the only state in which a clock edge costs the macro nothing.
    assign macro_write = macro_enable & write;
    assign macro_read = macro_enable & ~write;

    // MACRO SELECTION
    if (WORDS == 256 && BITS == 32) begin : g_256x32
        RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
            .A_CLK       (clock),
            .A_MEN       (macro_enable),
            .A_WEN       (macro_write),
            .A_REN       (macro_read),
            .A_ADDR      (address),
            .A_DIN       (write_data),
            .A_DLY       (1'b1),
            .A_DOUT      (read_data),
            .A_BM        (write_mask),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
            .A_BIST_DIN  ({BITS{1'b0}}),
            .A_BIST_BM   ({BITS{1'b0}})
        );
    end else if (WORDS == 512 && BITS == 32) begin : g_512x32
        RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
            .A_CLK       (clock),
            .A_MEN       (macro_enable),
            .A_WEN       (macro_write),
            .A_REN       (macro_read),
            .A_ADDR      (address),
            .A_DIN       (write_data),
            .A_DLY       (1'b1),
            .A_DOUT      (read_data),
            .A_BM        (write_mask),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
            .A_BIST_DIN  ({BITS{1'b0}}),
            .A_BIST_BM   ({BITS{1'b0}})
        );
    end else if (WORDS == 256 && BITS == 16) begin : g_256x16
        RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
            .A_CLK       (clock),
            .A_MEN       (macro_enable),
            .A_WEN       (macro_write),
            .A_REN       (macro_read),
            .A_ADDR      (address),
            .A_DIN       (write_data),
            .A_DLY       (1'b1),
            .A_DOUT      (read_data),
            .A_BM        (write_mask),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
            .A_BIST_DIN  ({BITS{1'b0}}),
            .A_BIST_BM   ({BITS{1'b0}})
        );
    end else if (WORDS == 64 && BITS == 64) begin : g_64x64
        RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
            .A_CLK       (clock),
            .A_MEN       (macro_enable),
            .A_WEN       (macro_write),
            .A_REN       (macro_read),
            .A_ADDR      (address),
            .A_DIN       (write_data),
            .A_DLY       (1'b1),
            .A_DOUT      (read_data),
            .A_BM        (write_mask),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
            .A_BIST_DIN  ({BITS{1'b0}}),
            .A_BIST_BM   ({BITS{1'b0}})
        );
    end

endmodule
