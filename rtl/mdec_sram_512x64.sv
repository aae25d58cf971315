// Single-port 512x64 map SRAM with the test-mode bypass

module mdec_sram_512x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] mask,
  output logic [63:0] dout
);

  logic [63:0] macro_dout;

  // In test mode the array is never enabled and the read data come from din,
  // so a scan capture never sees the random contents of the array.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en & ~test_mode),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_BM        (mask),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  assign dout = test_mode ? din : macro_dout;

endmodule
