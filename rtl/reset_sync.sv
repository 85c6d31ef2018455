// Reset synchronizer: asynchronous assertion, release on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // The reset pin drives the domain directly in test mode, so that scan
  // shift never sees a reset that comes out of a shifted flop. Otherwise
  // only the last stage drives the domain, so that the raw reset reaches no
  // flop but this chain. A two-state simulation that starts with rst_in_n
  // low sees the domain in reset from the first clock edge.
  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
