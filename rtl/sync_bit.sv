// Synchronizer for one asynchronous bit
module sync_bit #(
  parameter int STAGES      = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= {STAGES{RESET_VALUE}};
    else
      stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
