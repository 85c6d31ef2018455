// Frame bank: one 2048x64 single-port SRAM macro.
module frame_bank (
  input  logic        clk,
  input  logic        mem_en,
  input  logic        mem_we,
  input  logic [10:0] mem_addr,
  input  logic [63:0] mem_din,
  output logic [63:0] mem_dout
);

  // A read is any enabled access that is not a write
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (mem_en),
    .A_WEN       (mem_we),
    .A_REN       (!mem_we),
    .A_ADDR      (mem_addr),
    .A_DIN       (mem_din),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (11'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
