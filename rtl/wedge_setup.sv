// Wedge setup for one spoke. We take a spoke from half_ctrl, apply the
// azimuth step rule, read sine and cosine of both azimuths, and then run a
// fixed 26-step schedule on one multiplier and one adder that forms the edge
// and range coefficients, the bounding box and the function values at the
// box origin. The walk is started and we wait until its last block has left
// the merge register before the next spoke is taken.
module wedge_setup (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               raster_rst,
  input  logic               raster_en,
  input  logic               clear_done,
  input  logic [10:0]        spp,
  input  logic [7:0]         max_step,
  output logic               step_rule_pulse,
  output logic               raster_idle,

  input  logic               spoke_valid,
  output logic               spoke_ready,
  output logic               spoke_discard,
  input  logic               spoke_half,
  input  logic [12:0]        spoke_azimuth,
  input  logic [11:0]        spoke_count,

  output logic               sine_rd_req,
  output logic [10:0]        sine_rd_addr,
  input  logic               sine_rd_gnt,
  input  logic [15:0]        sine_rd_data,

  input  logic               fan_done,
  input  logic               merge_empty,
  input  logic               window_busy,

  output logic               fan_claim,
  output logic               fan_half,
  output logic [11:0]        fan_count,
  output logic               fan_start,
  output logic [6:0]         box_bx_lo,
  output logic [6:0]         box_bx_hi,
  output logic [6:0]         box_by_lo,
  output logic [6:0]         box_by_hi,
  output logic signed [26:0] org_ep,
  output logic signed [26:0] org_ea,
  output logic signed [37:0] org_f,
  output logic signed [16:0] cos_p,
  output logic signed [16:0] sin_p,
  output logic signed [16:0] cos_a,
  output logic signed [16:0] sin_a,
  output logic signed [19:0] cos_p6,
  output logic signed [19:0] sin_p6,
  output logic signed [19:0] cos_a6,
  output logic signed [19:0] sin_a6,
  output logic signed [27:0] fx,
  output logic signed [27:0] fy,
  output logic signed [30:0] fx6,
  output logic signed [30:0] fy6,
  output logic signed [20:0] corner_ep,
  output logic signed [20:0] corner_ea,
  output logic signed [31:0] corner_fmin,
  output logic signed [31:0] corner_fmax
);

  typedef enum logic [1:0] {
    IDLE,
    SINE,
    CALC,
    WALK
  } state_t;

  localparam logic [4:0] LAST_STEP = 5'd25;

  state_t      state;
  logic [4:0]  calc_step;
  logic        first_spoke;
  logic [12:0] prev_azimuth;
  logic [12:0] azimuth_p;
  logic [12:0] azimuth_a;
  logic [10:0] spp_fan;
  logic        tail;

  // Step rule. While drawing is off, every spoke offered is discarded at
  // once, whatever the state, and the next drawn spoke counts as a first one.
  logic        drawing;
  logic        accept;
  logic [12:0] step;
  logic        rule;

  assign drawing = raster_en && clear_done;
  assign spoke_ready = state == IDLE && drawing && !raster_rst;
  assign spoke_discard = !drawing;
  assign accept = spoke_valid && spoke_ready;
  assign step = spoke_azimuth - prev_azimuth;
  assign rule = first_spoke || step == 13'd0 || step > {5'd0, max_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_spoke <= 1'b1;
      prev_azimuth <= 13'd0;
      step_rule_pulse <= 1'b0;
      fan_claim <= 1'b0;
    end else begin
      step_rule_pulse <= accept && rule;
      fan_claim <= accept;
      if (raster_rst || (spoke_valid && spoke_discard)) begin
        first_spoke <= 1'b1;
      end else if (accept) begin
        first_spoke <= 1'b0;
        prev_azimuth <= spoke_azimuth;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      azimuth_a <= spoke_azimuth;
      azimuth_p <= rule ? spoke_azimuth - 13'd1 : prev_azimuth;
      fan_half <= spoke_half;
      fan_count <= spoke_count;
      spp_fan <= spp;
    end
  end

  // Sine reads in the order S(p), C(p), S(a), C(a). Data is valid two cycles
  // after its granting edge, so they are taken at the third edge.
  logic [2:0]  read_count;
  logic [1:0]  return_count;
  logic [2:0]  grant_delay;
  logic [2:0]  negate_delay;
  logic [12:0] read_azimuth;
  logic [1:0]  read_quadrant;
  logic        read_cosine;
  logic        read_mirror;
  logic        read_negate;
  logic        grant;
  logic signed [16:0] sine_value;

  assign read_azimuth = read_count[1] ? azimuth_a : azimuth_p;
  assign read_quadrant = read_azimuth[12:11];
  assign read_cosine = read_count[0];
  assign read_mirror = read_quadrant[0] ^ read_cosine;
  assign read_negate = read_quadrant[1] ^ (read_quadrant[0] & read_cosine);
  assign sine_rd_req = state == SINE && !read_count[2] && !raster_rst;
  assign sine_rd_addr = read_mirror ? ~read_azimuth[10:0] : read_azimuth[10:0];
  assign grant = sine_rd_req && sine_rd_gnt;
  assign sine_value = negate_delay[2] ? -$signed({1'b0, sine_rd_data}) : $signed({1'b0, sine_rd_data});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= 3'd0;
      return_count <= 2'd0;
      grant_delay <= 3'b000;
    end else if (raster_rst || accept) begin
      read_count <= 3'd0;
      return_count <= 2'd0;
      grant_delay <= 3'b000;
    end else begin
      read_count <= read_count + {2'd0, grant};
      return_count <= return_count + {1'b0, grant_delay[2]};
      grant_delay <= {grant_delay[1:0], grant};
    end
  end

  logic [15:0] magnitude_sp;
  logic [15:0] magnitude_cp;
  logic [15:0] magnitude_sa;
  logic [15:0] magnitude_ca;

  always_ff @(posedge clk) begin
    negate_delay <= {negate_delay[1:0], read_negate};
    if (grant_delay[2]) begin
      case (return_count)
        2'd0: begin
          sin_p <= sine_value;
          magnitude_sp <= sine_rd_data;
        end
        2'd1: begin
          cos_p <= sine_value;
          magnitude_cp <= sine_rd_data;
        end
        2'd2: begin
          sin_a <= sine_value;
          magnitude_sa <= sine_rd_data;
        end
        default: begin
          cos_a <= sine_value;
          magnitude_ca <= sine_rd_data;
        end
      endcase
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      calc_step <= 5'd0;
      tail <= 1'b0;
    end else if (raster_rst) begin
      state <= IDLE;
      calc_step <= 5'd0;
      tail <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          tail <= 1'b0;
          if (accept) begin
            state <= SINE;
          end
        end
        SINE: begin
          calc_step <= 5'd0;
          if (grant_delay[2] && return_count == 2'd3) begin
            state <= CALC;
          end
        end
        CALC: begin
          calc_step <= calc_step + 5'd1;
          if (calc_step == LAST_STEP) begin
            state <= WALK;
          end
        end
        default: begin
          if (fan_done) begin
            tail <= 1'b1;
          end
          if (tail && merge_empty) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // fan_start is high in the cycle of the last step. It loads every walk
  // register, so it comes straight from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fan_start <= 1'b0;
    end else begin
      fan_start <= !raster_rst && state == CALC && calc_step == LAST_STEP - 5'd1;
    end
  end

  assign raster_idle = state == IDLE && merge_empty && !window_busy;

  // shared multiplier
  logic signed [11:0] mul_x;
  logic signed [16:0] mul_y;
  logic signed [28:0] product;
  logic               mul_load;
  logic signed [11:0] mul_x_next;
  logic signed [16:0] mul_y_next;

  // box origin in half-pixel coordinates
  logic signed [9:0]  origin_x2;
  logic signed [9:0]  origin_y2;

  // range function at the origin, split for the multiplier
  logic signed [27:0] origin_g;
  logic signed [28:0] hold;

  assign origin_x2 = {~box_bx_lo[6], box_bx_lo[5:0], 3'b001};
  assign origin_y2 = {box_by_lo[6], ~box_by_lo[5:0], 3'b111};

  always_comb begin
    mul_load = 1'b1;
    mul_x_next = 12'sd6;
    mul_y_next = cos_p;
    case (calc_step)
      5'd0: begin
        mul_x_next = $signed({1'b0, magnitude_sa[10:0]});
        mul_y_next = $signed({1'b0, magnitude_cp});
      end
      5'd1: begin
        mul_x_next = $signed({7'd0, magnitude_sa[15:11]});
        mul_y_next = $signed({1'b0, magnitude_cp});
      end
      5'd2: begin
        mul_x_next = $signed({1'b0, magnitude_ca[10:0]});
        mul_y_next = $signed({1'b0, magnitude_sp});
      end
      5'd3: begin
        mul_x_next = $signed({7'd0, magnitude_ca[15:11]});
        mul_y_next = $signed({1'b0, magnitude_sp});
      end
      5'd4: begin
        mul_x_next = 12'sd6;
        mul_y_next = cos_p;
      end
      5'd5: begin
        mul_x_next = 12'sd6;
        mul_y_next = sin_p;
      end
      5'd6: begin
        mul_x_next = 12'sd6;
        mul_y_next = cos_a;
      end
      5'd7: begin
        mul_x_next = 12'sd6;
        mul_y_next = sin_a;
      end
      5'd8: begin
        mul_x_next = $signed({1'b0, spp_fan});
        mul_y_next = sin_a;
      end
      5'd9: begin
        mul_x_next = -$signed({1'b0, spp_fan});
        mul_y_next = cos_a;
      end
      5'd11: begin
        mul_x_next = 12'(origin_x2);
        mul_y_next = cos_p;
      end
      5'd12: begin
        mul_x_next = 12'(origin_y2);
        mul_y_next = sin_p;
      end
      5'd13: begin
        mul_x_next = 12'(origin_x2);
        mul_y_next = cos_a;
      end
      5'd14: begin
        mul_x_next = 12'(origin_y2);
        mul_y_next = sin_a;
      end
      5'd15: begin
        mul_x_next = 12'(origin_x2);
        mul_y_next = sin_a;
      end
      5'd16: begin
        mul_x_next = 12'(origin_y2);
        mul_y_next = cos_a;
      end
      5'd20: begin
        mul_x_next = $signed({1'b0, spp_fan});
        mul_y_next = $signed({3'b000, origin_g[13:0]});
      end
      5'd21: begin
        mul_x_next = $signed({1'b0, spp_fan});
        mul_y_next = 17'($signed(origin_g[27:14]));
      end
      default: begin
        mul_load = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == CALC && mul_load) begin
      mul_x <= mul_x_next;
      mul_y <= mul_y_next;
    end
    product <= mul_x * mul_y;
  end

  // products of the magnitudes for the order test of the two edges
  logic [32:0] cross_a;
  logic [32:0] cross_b;

  // Shared adder. The operands are selected and registered one step ahead
  // of the add, so every sum is written a step after its operands were taken.
  logic signed [37:0] alu_a_next;
  logic signed [37:0] alu_b_next;
  logic signed [37:0] alu_a;
  logic signed [37:0] alu_b;
  logic signed [37:0] alu_sum;

  always_comb begin
    alu_a_next = '0;
    alu_b_next = '0;
    case (calc_step)
      5'd3: begin
        alu_a_next = 38'(product) <<< 11;
        alu_b_next = 38'(hold);
      end
      5'd5: begin
        alu_a_next = 38'(product) <<< 11;
        alu_b_next = 38'(hold);
      end
      5'd8: begin
        alu_a_next = (cos_p > 0) ? 38'(cos_p6) : '0;
        alu_b_next = (sin_p > 0) ? 38'(sin_p6) : '0;
      end
      5'd10: begin
        alu_a_next = (cos_a < 0) ? 38'(cos_a6) : '0;
        alu_b_next = (sin_a < 0) ? 38'(sin_a6) : '0;
      end
      5'd11: begin
        alu_a_next = 38'(fx) <<< 2;
        alu_b_next = 38'(fx) <<< 1;
      end
      5'd12: begin
        alu_a_next = 38'(fy) <<< 2;
        alu_b_next = 38'(fy) <<< 1;
      end
      5'd14: begin
        alu_a_next = 38'(hold);
        alu_b_next = ~38'(product);
      end
      5'd15: begin
        alu_a_next = (fx < 0) ? 38'(fx6) : '0;
        alu_b_next = (fy < 0) ? 38'(fy6) : '0;
      end
      5'd16: begin
        alu_a_next = 38'(hold);
        alu_b_next = ~38'(product);
      end
      5'd17: begin
        alu_a_next = (fx > 0) ? 38'(fx6) : '0;
        alu_b_next = (fy > 0) ? 38'(fy6) : '0;
      end
      5'd18: begin
        alu_a_next = 38'(hold);
        alu_b_next = 38'(product);
      end
      5'd23: begin
        alu_a_next = 38'(product) <<< 14;
        alu_b_next = 38'(hold);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    alu_a <= alu_a_next;
    alu_b <= alu_b_next;
  end

  assign alu_sum = alu_a + alu_b;

  // The edge values at the origin are stored minus one (hold + ~product is
  // E - 1), so the lanes test E_p > 0 and E_a <= 0 on sign bits alone.
  always_ff @(posedge clk) begin
    if (state == CALC) begin
      case (calc_step)
        5'd2: hold <= product;
        5'd4: begin
          hold <= product;
          cross_a <= 33'(alu_sum);
        end
        5'd6: begin
          cos_p6 <= 20'(product);
          cross_b <= 33'(alu_sum);
        end
        5'd7: sin_p6 <= 20'(product);
        5'd8: cos_a6 <= 20'(product);
        5'd9: begin
          sin_a6 <= 20'(product);
          corner_ep <= 21'(alu_sum);
        end
        5'd10: fx <= 28'(product);
        5'd11: begin
          fy <= 28'(product);
          corner_ea <= 21'(alu_sum);
        end
        5'd12: fx6 <= 31'(alu_sum);
        5'd13: begin
          hold <= product;
          fy6 <= 31'(alu_sum);
        end
        5'd15: begin
          hold <= product;
          org_ep <= 27'(alu_sum);
        end
        5'd16: corner_fmin <= 32'(alu_sum);
        5'd17: begin
          hold <= product;
          org_ea <= 27'(alu_sum);
        end
        5'd18: corner_fmax <= 32'(alu_sum);
        5'd19: origin_g <= 28'(alu_sum);
        5'd22: hold <= product;
        5'd24: org_f <= alu_sum;
        default: begin
        end
      endcase
    end
  end

  // Bounding box. An offset of 384 (S, C) pixels is taken as floor(6 S / 1024),
  // which uses 65,536 for 65,535; the extra pixel on each side covers that.
  // The box only holds for a table of sines: each edge vector needs a
  // component of at least 43,690 so that 384 (S, C) / 65,535 leaves the
  // frame, and in one quadrant a must lie clockwise of p. Any other table
  // gets the whole frame, because the pixel rule covers any table.
  logic        axis_crossed;
  logic [1:0]  axis_quadrant;
  logic        edge_long_p;
  logic        edge_long_a;
  logic        reversed;
  logic        table_box;

  assign axis_crossed = azimuth_a[12:11] != azimuth_p[12:11];
  assign axis_quadrant = azimuth_a[12:11];
  assign edge_long_p = magnitude_sp >= 16'd43690 || magnitude_cp >= 16'd43690;
  assign edge_long_a = magnitude_sa >= 16'd43690 || magnitude_ca >= 16'd43690;
  assign reversed = azimuth_a[11] ? cross_a > cross_b : cross_a < cross_b;
  assign table_box = edge_long_p && edge_long_a && !(reversed && !axis_crossed);

  logic signed [9:0] offset_sp;
  logic signed [9:0] offset_sa;
  logic signed [9:0] offset_cp;
  logic signed [9:0] offset_ca;
  logic signed [9:0] west;
  logic signed [9:0] east;
  logic signed [9:0] north;
  logic signed [9:0] south;
  logic signed [10:0] x_lo;
  logic signed [10:0] x_hi;
  logic signed [10:0] y_lo;
  logic signed [10:0] y_hi;

  assign offset_sp = 10'(sin_p6 >>> 10);
  assign offset_sa = 10'(sin_a6 >>> 10);
  assign offset_cp = 10'(cos_p6 >>> 10);
  assign offset_ca = 10'(cos_a6 >>> 10);

  always_comb begin
    west = 10'sd0;
    if (offset_sp < west) begin
      west = offset_sp;
    end
    if (offset_sa < west) begin
      west = offset_sa;
    end
    if (axis_crossed && axis_quadrant == 2'd3) begin
      west = -10'sd384;
    end

    east = -10'sd1;
    if (offset_sp > east) begin
      east = offset_sp;
    end
    if (offset_sa > east) begin
      east = offset_sa;
    end
    if (axis_crossed && axis_quadrant == 2'd1) begin
      east = 10'sd383;
    end

    north = -10'sd1;
    if (offset_cp > north) begin
      north = offset_cp;
    end
    if (offset_ca > north) begin
      north = offset_ca;
    end
    if (axis_crossed && axis_quadrant == 2'd0) begin
      north = 10'sd383;
    end

    south = 10'sd0;
    if (offset_cp < south) begin
      south = offset_cp;
    end
    if (offset_ca < south) begin
      south = offset_ca;
    end
    if (axis_crossed && axis_quadrant == 2'd2) begin
      south = -10'sd384;
    end
  end

  assign x_lo = 11'sd254 + 11'(west);
  assign x_hi = 11'sd257 + 11'(east);
  assign y_lo = 11'sd253 - 11'(north);
  assign y_hi = 11'sd256 - 11'(south);

  always_ff @(posedge clk) begin
    if (state == CALC && calc_step == 5'd10) begin
      box_bx_lo <= (x_lo < 11'sd0 || !table_box) ? 7'd0 : 7'(x_lo >>> 2);
      box_bx_hi <= (x_hi > 11'sd511 || !table_box) ? 7'd127 : 7'(x_hi >>> 2);
      box_by_lo <= (y_lo < 11'sd0 || !table_box) ? 7'd0 : 7'(y_lo >>> 2);
      box_by_hi <= (y_hi > 11'sd511 || !table_box) ? 7'd127 : 7'(y_hi >>> 2);
    end
  end

endmodule
