// Block walk over the bounding box. The lanes move in lock step: one step is
// a block column of the current row group, lane k taking block row by0 + k.
// Row groups are walked in alternate directions, so every move changes the
// three function values at each lane's block origin by one exact increment.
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
  logic       left;
  logic [7:0] by0;
  logic       end_of_row;
  logic       last_group;
  logic       move;

  // The end tests of the next position are registered with it, to keep
  // the compare off the adder select.
  logic       left_next;
  logic       group_next;
  logic [6:0] bx_next;
  logic [7:0] by0_next;

  assign step_valid = active;
  assign step_last = end_of_row && last_group;
  assign move = active && advance;

  always_comb begin
    left_next = left;
    group_next = step_group;
    bx_next = step_bx;
    by0_next = by0;
    if (fan_start) begin
      left_next = 1'b0;
      group_next = 1'b0;
      bx_next = box_bx_lo;
      by0_next = {1'b0, box_by_lo};
    end else if (end_of_row) begin
      left_next = !left;
      group_next = !step_group;
      by0_next = by0 + 8'(LANES);
    end else if (left) begin
      bx_next = step_bx - 7'd1;
    end else begin
      bx_next = step_bx + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      left <= 1'b0;
      step_group <= 1'b0;
      step_bx <= 7'd0;
      by0 <= 8'd0;
      end_of_row <= 1'b0;
      last_group <= 1'b0;
    end else if (raster_rst) begin
      active <= 1'b0;
    end else if (fan_start || move) begin
      active <= fan_start || !step_last;
      left <= left_next;
      step_group <= group_next;
      step_bx <= bx_next;
      by0 <= by0_next;
      end_of_row <= left_next ? bx_next == box_bx_lo : bx_next == box_bx_hi;
      last_group <= by0_next + 8'(LANES) > {1'b0, box_by_hi};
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

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic signed [26:0] base_ep;
    logic signed [26:0] base_ea;
    logic signed [37:0] base_f;
    logic signed [26:0] step_ep;
    logic signed [26:0] step_ea;
    logic signed [37:0] step_f;
    logic               subtract;
    logic signed [26:0] value_ep;
    logic signed [26:0] value_ea;
    logic signed [37:0] value_f;

    // One adder per function: the origin plus k rows at the start, else the
    // current value plus or minus a column, or plus a row group.
    always_comb begin
      base_ep = lane_ep[k];
      base_ea = lane_ea[k];
      base_f = lane_f[k];
      step_ep = column_ep;
      step_ea = column_ea;
      step_f = column_f;
      subtract = left;
      if (fan_start) begin
        base_ep = org_ep;
        base_ea = org_ea;
        base_f = org_f;
        step_ep = 27'(row_ep * k);
        step_ea = 27'(row_ea * k);
        step_f = 38'(row_f * k);
        subtract = 1'b0;
      end else if (end_of_row) begin
        step_ep = group_ep;
        step_ea = group_ea;
        step_f = group_f;
        subtract = 1'b0;
      end
    end

    assign value_ep = base_ep + (subtract ? ~step_ep : step_ep) + 27'(subtract);
    assign value_ea = base_ea + (subtract ? ~step_ea : step_ea) + 27'(subtract);
    assign value_f = base_f + (subtract ? ~step_f : step_f) + 38'(subtract);

    always_ff @(posedge clk) begin
      if (fan_start || move) begin
        lane_ep[k] <= value_ep;
        lane_ea[k] <= value_ea;
        lane_f[k] <= value_f;
      end
    end

    assign lane_valid[k] = active && by0 + 8'(k) <= {1'b0, box_by_hi};
    assign lane_by[k] = 7'(by0 + 8'(k));
  end

endmodule
