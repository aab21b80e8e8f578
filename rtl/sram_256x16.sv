// ============================================================================
// sram_256x16.sv               Wrapper of the 256x16 label equivalence macro
// ============================================================================

module sram_256x16 (
    input  logic        clk,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [15:0] din,
    input  logic [15:0] bm,
    output logic [15:0] dout
);

    // The macro's datasheet asks for A_DLY at 1. The BIST port is unused.
    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ('0),
        .A_BIST_DIN  ('0),
        .A_BIST_BM   ('0)
    );

endmodule
