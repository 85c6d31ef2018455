// Clock multiplexer cell
module clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  sg13g2_mux2_1 u_mux (
    .A0(clk0),
    .A1(clk1),
    .S (sel),
    .X (clk_out)
  );

endmodule
