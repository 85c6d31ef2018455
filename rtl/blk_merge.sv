// Merge register between the lanes and the crossbar. It holds the blocks of
// one step and drops those whose nibbles are all 0. Lane k draws block row
// by0 + k of the step, so two blocks of one step never share a word and no
// nibble merge is needed; the assertion below checks this.
module blk_merge #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][2:0]  lane_bank,
  input  logic [LANES-1:0][10:0] lane_word,
  input  logic [LANES-1:0][63:0] lane_data,

  output logic [LANES-1:0]       upd_valid,
  output logic [LANES-1:0][2:0]  upd_bank,
  output logic [LANES-1:0][10:0] upd_word,
  output logic [LANES-1:0][63:0] upd_data,
  input  logic                   upd_stall,

  output logic                   merge_empty
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= '0;
    end else if (!upd_stall) begin
      for (int k = 0; k < LANES; k++) begin
        upd_valid[k] <= lane_valid[k] && |lane_data[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!upd_stall) begin
      upd_bank <= lane_bank;
      upd_word <= lane_word;
      upd_data <= lane_data;
    end
  end

  assign merge_empty = !(|lane_valid) && !(|upd_valid);

  for (genvar k = 0; k < LANES; k++) begin : g_check
    for (genvar m = k + 1; m < LANES; m++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n)
        !(upd_valid[k] && upd_valid[m] && upd_bank[k] == upd_bank[m] && upd_word[k] == upd_word[m]));
    end
  end

endmodule
