// Block walk over the bounding box. The lanes move in lock step: one step is
// a block column of the current row group, lane k taking block row by0 + k.
// Row groups are walked in alternate directions, so every move changes the
// three function values at each lane's block origin by one exact increment.
// The increment of the next move is kept in a register, so the adders start
// from registers only. A fan loads the origin and then adds k rows in one
// extra cycle before its first step.
module raster_walk #(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         raster_rst,
  input  logic                         fan_start,
  input  logic                         advance,

  input  logic [6:0]                   box_bx_lo,
  input  logic [6:0]                   box_bx_hi,
  input  logic [6:0]                   box_by_lo,
  input  logic [6:0]                   box_by_hi,
  input  logic signed [26:0]           org_ep,
  input  logic signed [26:0]           org_ea,
  input  logic signed [37:0]           org_f,
  input  logic signed [16:0]           cos_p,
  input  logic signed [16:0]           sin_p,
  input  logic signed [16:0]           cos_a,
  input  logic signed [16:0]           sin_a,
  input  logic signed [27:0]           fx,
  input  logic signed [27:0]           fy,

  output logic                         step_valid,
  output logic                         step_last,
  output logic                         step_group,
  output logic [6:0]                   step_bx,
  output logic [LANES-1:0]             lane_valid,
  output logic [LANES-1:0][6:0]        lane_by,
  output logic [LANES-1:0][26:0]       lane_ep,
  output logic [LANES-1:0][26:0]       lane_ea,
  output logic [LANES-1:0][37:0]       lane_f
);

  logic       active;
  logic       lift;
  logic       left;
  logic [7:0] by0;
  logic       end_of_row;
  logic       last_group;
  logic       move;

  // The end tests of the next position are registered with it, to keep
  // the compare off the adder select. A move is formed apart from the fan
  // start, so that fan_start only selects the values loaded.
  logic       left_move;
  logic [6:0] bx_move;
  logic       end_move;
  logic       left_next;
  logic       group_next;
  logic [6:0] bx_next;
  logic [7:0] by0_next;
  logic       end_next;

  assign step_valid = active;
  assign step_last = end_of_row && last_group;
  assign move = active && advance;

  always_comb begin
    left_move = left;
    bx_move = step_bx;
    if (end_of_row) begin
      left_move = !left;
    end else if (left) begin
      bx_move = step_bx - 7'd1;
    end else begin
      bx_move = step_bx + 7'd1;
    end
  end

  assign end_move = left_move ? bx_move == box_bx_lo : bx_move == box_bx_hi;

  always_comb begin
    left_next = left_move;
    group_next = end_of_row ? !step_group : step_group;
    bx_next = bx_move;
    by0_next = end_of_row ? by0 + 8'(LANES) : by0;
    if (fan_start) begin
      left_next = 1'b0;
      group_next = 1'b0;
      bx_next = box_bx_lo;
      by0_next = {1'b0, box_by_lo};
    end
  end

  assign end_next = left_next ? bx_next == box_bx_lo : bx_next == box_bx_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      lift <= 1'b0;
      left <= 1'b0;
      step_group <= 1'b0;
      step_bx <= 7'd0;
      by0 <= 8'd0;
      end_of_row <= 1'b0;
      last_group <= 1'b0;
    end else if (raster_rst) begin
      active <= 1'b0;
      lift <= 1'b0;
    end else begin
      lift <= fan_start;
      if (lift) begin
        active <= 1'b1;
      end else if (move) begin
        active <= !step_last;
      end
      if (fan_start || move) begin
        left <= left_next;
        step_group <= group_next;
        step_bx <= bx_next;
        by0 <= by0_next;
        end_of_row <= end_next;
        last_group <= by0_next + 8'(LANES) > {1'b0, box_by_hi};
      end
    end
  end

  // Increments per block column (8 C), per block row (8 S) and per row group.
  logic signed [26:0] column_ep;
  logic signed [26:0] column_ea;
  logic signed [37:0] column_f;
  logic signed [26:0] row_ep;
  logic signed [26:0] row_ea;
  logic signed [37:0] row_f;
  logic signed [26:0] group_ep;
  logic signed [26:0] group_ea;
  logic signed [37:0] group_f;

  assign column_ep = 27'(cos_p) <<< 3;
  assign column_ea = 27'(cos_a) <<< 3;
  assign column_f = 38'(fx) <<< 3;
  assign row_ep = 27'(sin_p) <<< 3;
  assign row_ea = 27'(sin_a) <<< 3;
  assign row_f = 38'(fy) <<< 3;
  assign group_ep = 27'(row_ep * LANES);
  assign group_ea = 27'(row_ea * LANES);
  assign group_f = 38'(row_f * LANES);

  // The next move goes back a column if it stays in a row that is walked
  // to the left, else forward a column, or down a row group at a row end.
  logic ahead_group;
  logic ahead_subtract;

  assign ahead_group = lift ? end_of_row : end_move;
  assign ahead_subtract = lift ? left && !end_of_row : left_move && !end_move;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic signed [26:0] step_ep;
    logic signed [26:0] step_ea;
    logic signed [37:0] step_f;
    logic               carry;
    logic signed [26:0] ahead_ep;
    logic signed [26:0] ahead_ea;
    logic signed [37:0] ahead_f;

    // increment of the next add, complemented for a subtraction
    always_comb begin
      ahead_ep = ahead_group ? group_ep : column_ep;
      ahead_ea = ahead_group ? group_ea : column_ea;
      ahead_f = ahead_group ? group_f : column_f;
      if (ahead_subtract) begin
        ahead_ep = ~ahead_ep;
        ahead_ea = ~ahead_ea;
        ahead_f = ~ahead_f;
      end
    end

    always_ff @(posedge clk) begin
      if (fan_start) begin
        step_ep <= 27'(row_ep * k);
        step_ea <= 27'(row_ea * k);
        step_f <= 38'(row_f * k);
        carry <= 1'b0;
      end else if (lift || move) begin
        step_ep <= ahead_ep;
        step_ea <= ahead_ea;
        step_f <= ahead_f;
        carry <= ahead_subtract;
      end
    end

    always_ff @(posedge clk) begin
      if (fan_start) begin
        lane_ep[k] <= org_ep;
        lane_ea[k] <= org_ea;
        lane_f[k] <= org_f;
      end else if (lift || move) begin
        lane_ep[k] <= lane_ep[k] + step_ep + 27'(carry);
        lane_ea[k] <= lane_ea[k] + step_ea + 27'(carry);
        lane_f[k] <= lane_f[k] + step_f + 38'(carry);
      end
    end

    assign lane_valid[k] = active && by0 + 8'(k) <= {1'b0, box_by_hi};
    assign lane_by[k] = 7'(by0 + 8'(k));
  end

endmodule
