// ============================================================================
// sram_2p_512x32.sv  Two-port 512 x 32 grid bank
// ============================================================================

module sram_2p_512x32 (
  input  logic        clk,
  input  logic        A_WEN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  output logic [31:0] B_DOUT
);

  // Port A's read data is never used
  logic [31:0] unused_a_dout;

  // Port A writes, port B reads, both on one clock
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (A_WEN),
    .A_WEN       (A_WEN),
    .A_REN       (1'b0),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (B_REN),
    .B_WEN       (1'b0),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (B_DOUT),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
