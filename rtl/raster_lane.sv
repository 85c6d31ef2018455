// One rasterizer lane. From the function values at its block origin the lane
// forms the four row values and the block corner bounds (stage A), the edge
// coverage and sample index of all 16 pixels (stage B), and then picks the
// intensities from the sample window in two steps, the word of each pixel
// (stage C) and then its nibble into the output register. The edge values
// arrive minus one, so both edge tests are sign bits.
module raster_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               raster_rst,
  input  logic               advance,
  input  logic               upd_stall,

  input  logic               in_valid,
  input  logic [6:0]         in_bx,
  input  logic [6:0]         in_by,
  input  logic signed [26:0] in_ep,
  input  logic signed [26:0] in_ea,
  input  logic signed [37:0] in_f,

  input  logic signed [16:0] cos_p,
  input  logic signed [16:0] sin_p,
  input  logic signed [16:0] cos_a,
  input  logic signed [16:0] sin_a,
  input  logic signed [19:0] cos_p6,
  input  logic signed [19:0] sin_p6,
  input  logic signed [19:0] cos_a6,
  input  logic signed [19:0] sin_a6,
  input  logic signed [27:0] fx,
  input  logic signed [27:0] fy,
  input  logic signed [30:0] fx6,
  input  logic signed [30:0] fy6,
  input  logic signed [20:0] corner_ep,
  input  logic signed [20:0] corner_ea,
  input  logic signed [31:0] corner_fmin,
  input  logic signed [31:0] corner_fmax,
  input  logic [11:0]        fan_count,

  input  logic [511:0]       window_data,

  output logic               need,
  output logic [7:0]         need_low,
  output logic [7:0]         need_high,

  output logic               pick_busy,

  output logic               out_valid,
  output logic [2:0]         out_bank,
  output logic [10:0]        out_word,
  output logic [63:0]        out_data
);

  // offsets of pixel columns (x) and rows (y) inside the block
  logic signed [26:0] column_ep [4];
  logic signed [26:0] column_ea [4];
  logic signed [37:0] column_f [4];
  logic signed [26:0] row_ep [4];
  logic signed [26:0] row_ea [4];
  logic signed [37:0] row_f [4];

  assign column_ep[0] = '0;
  assign column_ep[1] = 27'(cos_p) <<< 1;
  assign column_ep[2] = 27'(cos_p) <<< 2;
  assign column_ep[3] = 27'(cos_p6);
  assign column_ea[0] = '0;
  assign column_ea[1] = 27'(cos_a) <<< 1;
  assign column_ea[2] = 27'(cos_a) <<< 2;
  assign column_ea[3] = 27'(cos_a6);
  assign column_f[0] = '0;
  assign column_f[1] = 38'(fx) <<< 1;
  assign column_f[2] = 38'(fx) <<< 2;
  assign column_f[3] = 38'(fx6);
  assign row_ep[0] = '0;
  assign row_ep[1] = 27'(sin_p) <<< 1;
  assign row_ep[2] = 27'(sin_p) <<< 2;
  assign row_ep[3] = 27'(sin_p6);
  assign row_ea[0] = '0;
  assign row_ea[1] = 27'(sin_a) <<< 1;
  assign row_ea[2] = 27'(sin_a) <<< 2;
  assign row_ea[3] = 27'(sin_a6);
  assign row_f[0] = '0;
  assign row_f[1] = 38'(fy) <<< 1;
  assign row_f[2] = 38'(fy) <<< 2;
  assign row_f[3] = 38'(fy6);

  // stage A: rows and block bounds
  logic               a_valid;
  logic [6:0]         a_bx;
  logic [6:0]         a_by;
  logic signed [26:0] a_ep [4];
  logic signed [26:0] a_ea [4];
  logic signed [37:0] a_f [4];
  logic               a_ep_open;
  logic               a_ea_open;
  logic               a_in_range;
  logic [7:0]         a_low;
  logic [7:0]         a_high;

  // Local copies of the count, which is constant while a fan is walked.
  // They keep the wide count fan-out off the window's advance decision.
  logic [11:0] count;
  logic [11:0] last_sample;

  always_ff @(posedge clk) begin
    count <= fan_count;
    last_sample <= fan_count - 12'd1;
  end

  // Words of the block's lowest and highest sample that can be covered. The
  // bounds are taken at the corners where each function is extreme. They are
  // registered with the stage, so that the window's advance decision starts
  // from registers.
  logic signed [12:0] s_min;
  logic signed [12:0] s_max;
  logic [11:0]        low_sample;
  logic [11:0]        high_sample;

  assign s_min = 13'((in_f + 38'(corner_fmin)) >>> 25);
  assign s_max = 13'((in_f + 38'(corner_fmax)) >>> 25);
  assign low_sample = s_min[12] ? 12'd0 : s_min[11:0];
  assign high_sample = (s_max[11:0] > last_sample) ? last_sample : s_max[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (raster_rst) begin
      a_valid <= 1'b0;
    end else if (advance) begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a_bx <= in_bx;
      a_by <= in_by;
      for (int j = 0; j < 4; j++) begin
        a_ep[j] <= in_ep + row_ep[j];
        a_ea[j] <= in_ea + row_ea[j];
        a_f[j] <= in_f + row_f[j];
      end
      a_ep_open <= in_ep + 27'(corner_ep) >= 27'sd0;
      a_ea_open <= in_ea + 27'(corner_ea) < 27'sd0;
      a_in_range <= !s_max[12] && (s_min[12] || s_min[11:0] < count);
      a_low <= 8'(low_sample >> 3);
      a_high <= 8'(high_sample >> 3);
    end
  end

  assign need = a_valid && a_ep_open && a_ea_open && a_in_range;
  assign need_low = a_low;
  assign need_high = a_high;

  // stage B: pixel coverage by the edges and sample index, pixel 4 j + i
  logic               b_valid;
  logic [6:0]         b_bx;
  logic [6:0]         b_by;
  logic [15:0]        b_inside;
  logic signed [12:0] b_sample [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (raster_rst) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b_bx <= a_bx;
      b_by <= a_by;
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          b_inside[4*j+i] <= a_ep[j] + column_ep[i] >= 27'sd0 && a_ea[j] + column_ea[i] < 27'sd0;
          b_sample[4*j+i] <= 13'((a_f[j] + column_f[i]) >>> 25);
        end
      end
    end
  end

  // Pick, stage C. The window holds every word of the step whenever advance
  // is high, and advance is never high during a stall, so the word of each
  // pixel is taken only then. Stage C and the output register both hold
  // during a stall, and the data load on the smaller stall net.
  logic        c_valid;
  logic [6:0]  c_bx;
  logic [6:0]  c_by;
  logic [15:0] c_covered;
  logic [2:0]  c_nibble [16];
  logic [31:0] c_word [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (raster_rst) begin
      c_valid <= 1'b0;
    end else if (!upd_stall) begin
      c_valid <= b_valid && advance;
    end
  end

  always_ff @(posedge clk) begin
    if (!upd_stall) begin
      c_bx <= b_bx;
      c_by <= b_by;
      for (int p = 0; p < 16; p++) begin
        c_covered[p] <= b_inside[p] && !b_sample[p][12] && b_sample[p][11:0] < count;
        c_nibble[p] <= b_sample[p][2:0];
        c_word[p] <= window_data[32*b_sample[p][6:3] +: 32];
      end
    end
  end

  assign pick_busy = c_valid;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (raster_rst) begin
      out_valid <= 1'b0;
    end else if (!upd_stall) begin
      out_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!upd_stall) begin
      out_bank <= {c_by[0], c_bx[1:0]};
      out_word <= {c_by[6:1], c_bx[6:2]};
      for (int p = 0; p < 16; p++) begin
        out_data[4*p +: 4] <= c_covered[p] ? c_word[p][4*c_nibble[p] +: 4] : 4'd0;
      end
    end
  end

endmodule
