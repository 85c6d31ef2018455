// Register file. Host writes arrive from spi_if as a toggle with held address
// and data and take effect two cycles after the toggle is synchronized. Reads
// are a plain mux on the SPI address, with the fields that the hardware changes
// taken from a copy that is frozen while an SPI frame runs. The csr also owns the
// sine table port, where a host write wins over a wedge_setup read.
module csr (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             frame_active,
  output logic             spi_armed,
  input  logic             wr_toggle,
  input  logic [6:0]       wr_addr,
  input  logic [15:0]      wr_data,
  input  logic [6:0]       rd_addr,
  output logic [15:0]      rd_data,

  input  logic             drop_toggle,
  output logic [15:1][7:0] thresh,
  output logic             thresh_toggle,
  output logic             vid_reset,
  input  logic             vid_idle,

  output logic             raster_en,
  output logic             raster_rst,
  output logic [10:0]      spp,
  output logic [7:0]       max_step,
  input  logic             step_rule_pulse,
  input  logic             raster_idle,

  input  logic             sine_rd_req,
  input  logic [10:0]      sine_rd_addr,
  output logic             sine_rd_gnt,
  output logic [15:0]      sine_rd_data,

  output logic             sine_en,
  output logic             sine_we,
  output logic [8:0]       sine_addr,
  output logic [63:0]      sine_wdata,
  output logic [63:0]      sine_wmask,
  input  logic [63:0]      sine_rdata,

  output logic [7:0]       decay_period,
  output logic [3:0]       decay_step,
  output logic             disp_en,
  output logic [9:0]       h_blank,
  output logic [7:0]       v_blank,
  input  logic             frame_pulse,
  input  logic             clear_done,

  output logic             irq
);

  localparam logic [15:0] CHIP_ID = 16'h5053;

  localparam logic [6:0] ADDR_ID         = 7'h00;
  localparam logic [6:0] ADDR_CTRL       = 7'h01;
  localparam logic [6:0] ADDR_STATUS     = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] ADDR_SPP        = 7'h05;
  localparam logic [6:0] ADDR_MAX_STEP   = 7'h06;
  localparam logic [6:0] ADDR_DECAY      = 7'h07;
  localparam logic [6:0] ADDR_DROP_COUNT = 7'h08;
  localparam logic [6:0] ADDR_STEP_COUNT = 7'h09;
  localparam logic [6:0] ADDR_SINE_ADDR  = 7'h0A;
  localparam logic [6:0] ADDR_SINE_DATA  = 7'h0B;
  localparam logic [6:0] ADDR_H_BLANK    = 7'h0C;
  localparam logic [6:0] ADDR_V_BLANK    = 7'h0D;

  localparam logic [15:1][7:0] THRESH_RESET = {
    8'd240, 8'd224, 8'd208, 8'd192, 8'd176, 8'd160, 8'd144, 8'd128,
    8'd112, 8'd96,  8'd80,  8'd64,  8'd48,  8'd32,  8'd16
  };

  // 1 us at 90 MHz
  localparam logic [6:0] RESET_CYCLES = 7'd90;

  // host write capture
  logic        wr_sync;
  logic        wr_seen;
  logic        host_write;
  logic [6:0]  host_addr;
  logic [15:0] host_data;

  sync_bit u_wr_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (wr_toggle),
    .q    (wr_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_seen    <= 1'b0;
      host_write <= 1'b0;
    end else begin
      wr_seen    <= wr_sync;
      host_write <= wr_sync ^ wr_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_sync ^ wr_seen) begin
      host_addr <= wr_addr;
      host_data <= wr_data;
    end
  end

  logic host_thresh;
  logic host_sine;

  assign host_thresh = host_write & (host_addr[6:4] == 3'd1) & (host_addr[3:0] != 4'd0);
  assign host_sine   = host_write & (host_addr == ADDR_SINE_DATA);

  // host registers
  logic [3:0]  ctrl;
  logic [3:0]  irq_enable;
  logic [10:0] sine_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl         <= 4'd0;
      irq_enable   <= 4'd0;
      spp          <= 11'h400;
      max_step     <= 8'h10;
      decay_period <= 8'd0;
      decay_step   <= 4'd0;
      sine_index   <= 11'd0;
      h_blank      <= 10'h040;
      v_blank      <= 8'h08;
    end else if (host_write) begin
      case (host_addr)
        ADDR_CTRL:
          ctrl <= host_data[3:0];
        ADDR_IRQ_ENABLE:
          irq_enable <= host_data[3:0];
        ADDR_SPP:
          spp <= host_data[10:0];
        ADDR_MAX_STEP:
          max_step <= host_data[7:0];
        ADDR_DECAY: begin
          decay_period <= host_data[7:0];
          decay_step   <= host_data[11:8];
        end
        ADDR_SINE_ADDR:
          sine_index <= host_data[10:0];
        ADDR_SINE_DATA:
          sine_index <= sine_index + 11'd1;
        ADDR_H_BLANK:
          h_blank <= host_data[9:0];
        ADDR_V_BLANK:
          v_blank <= host_data[7:0];
        default: ;
      endcase
    end
  end

  // The threshold toggle moves with the register, and vid_in copies all
  // fifteen thresholds a few video cycles later. The next host write is at
  // least 16 SPI clocks away, so the registers are stable for the copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh        <= THRESH_RESET;
      thresh_toggle <= 1'b0;
    end else if (host_thresh) begin
      thresh[host_addr[3:0]] <= host_data[7:0];
      thresh_toggle          <= ~thresh_toggle;
    end
  end

  assign raster_en = ctrl[0];
  assign disp_en   = ctrl[3];

  // Reset stretch. A host can clear a reset bit 16 SPI clocks after setting
  // it within one burst, so the outputs are held for at least 1 us.
  logic [6:0] vid_reset_cycles;
  logic [6:0] raster_reset_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_reset        <= 1'b0;
      vid_reset_cycles <= 7'd0;
    end else begin
      vid_reset <= ctrl[1] | (vid_reset & (vid_reset_cycles != RESET_CYCLES));
      if (!vid_reset)
        vid_reset_cycles <= 7'd0;
      else if (vid_reset_cycles != RESET_CYCLES)
        vid_reset_cycles <= vid_reset_cycles + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raster_rst          <= 1'b0;
      raster_reset_cycles <= 7'd0;
    end else begin
      raster_rst <= ctrl[2] | (raster_rst & (raster_reset_cycles != RESET_CYCLES));
      if (!raster_rst)
        raster_reset_cycles <= 7'd0;
      else if (raster_reset_cycles != RESET_CYCLES)
        raster_reset_cycles <= raster_reset_cycles + 7'd1;
    end
  end

  // events
  logic drop_sync;
  logic drop_seen;
  logic drop_event;
  logic clear_done_seen;
  logic clear_event;

  sync_bit u_drop_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (drop_toggle),
    .q    (drop_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen       <= 1'b0;
      clear_done_seen <= 1'b0;
    end else begin
      drop_seen       <= drop_sync;
      clear_done_seen <= clear_done;
    end
  end

  assign drop_event  = drop_sync ^ drop_seen;
  assign clear_event = clear_done & ~clear_done_seen;

  // interrupt status, set wins over clear
  logic [3:0] irq_status;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;

  assign irq_set   = {clear_event, frame_pulse, step_rule_pulse, drop_event};
  assign irq_clear = (host_write && host_addr == ADDR_IRQ_STATUS) ? host_data[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // saturating counters
  logic [15:0] drop_count;
  logic [15:0] step_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
      step_count <= 16'd0;
    end else begin
      if (drop_event && drop_count != 16'hFFFF)
        drop_count <= drop_count + 16'd1;
      if (step_rule_pulse && step_count != 16'hFFFF)
        step_count <= step_count + 16'd1;
    end
  end

  // Read view. The fields that the hardware changes are copied while the
  // synchronized frame flag from spi_if is low and held during a frame. The
  // flag rises at the first spi_sck edge of a frame, so the copy stops at most
  // three core cycles (33 ns) later. The read data is loaded eight spi_sck
  // edges (400 ns) after that first edge, at the turnaround.
  logic        active_sync;
  logic [1:0]  settle;
  logic        frame_idle;
  logic [2:0]  view_status;
  logic [3:0]  view_irq_status;
  logic [15:0] view_drop_count;
  logic [15:0] view_step_count;

  sync_bit u_active_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (frame_active),
    .q    (active_sync)
  );

  // The synchronizer comes out of reset showing no frame. We wait until it
  // holds a sample taken after reset before we arm, so that a frame which
  // clocked bits before rst_n rose is never decoded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  assign frame_idle = settle[1] & ~active_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_armed       <= 1'b0;
      view_status     <= 3'd0;
      view_irq_status <= 4'd0;
      view_drop_count <= 16'd0;
      view_step_count <= 16'd0;
    end else if (frame_idle) begin
      spi_armed       <= 1'b1;
      view_status     <= {vid_idle, raster_idle, clear_done};
      view_irq_status <= irq_status;
      view_drop_count <= drop_count;
      view_step_count <= step_count;
    end
  end

  always_comb begin
    rd_data = 16'd0;
    case (rd_addr)
      ADDR_ID:
        rd_data = CHIP_ID;
      ADDR_CTRL:
        rd_data[3:0] = ctrl;
      ADDR_STATUS:
        rd_data[2:0] = view_status;
      ADDR_IRQ_STATUS:
        rd_data[3:0] = view_irq_status;
      ADDR_IRQ_ENABLE:
        rd_data[3:0] = irq_enable;
      ADDR_SPP:
        rd_data[10:0] = spp;
      ADDR_MAX_STEP:
        rd_data[7:0] = max_step;
      ADDR_DECAY:
        rd_data[11:0] = {decay_step, decay_period};
      ADDR_DROP_COUNT:
        rd_data = view_drop_count;
      ADDR_STEP_COUNT:
        rd_data = view_step_count;
      ADDR_SINE_ADDR:
        rd_data[10:0] = sine_index;
      ADDR_H_BLANK:
        rd_data[9:0] = h_blank;
      ADDR_V_BLANK:
        rd_data[7:0] = v_blank;
      default:
        if (rd_addr[6:4] == 3'd1 && rd_addr[3:0] != 4'd0)
          rd_data[7:0] = thresh[rd_addr[3:0]];
    endcase
  end

  // sine table port
  logic [15:0] sine_entry;
  logic [3:0]  sine_lane_mask;
  logic [1:0]  read_lane_addr;
  logic [1:0]  read_lane_data;
  logic [1:0]  read_lane;
  logic [63:0] sine_capture;

  assign sine_rd_gnt = sine_rd_req & ~host_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_en <= 1'b0;
      sine_we <= 1'b0;
    end else begin
      sine_en <= host_sine | sine_rd_req;
      sine_we <= host_sine;
    end
  end

  always_ff @(posedge clk) begin
    if (host_sine) begin
      sine_addr      <= sine_index[10:2];
      sine_entry     <= host_data;
      sine_lane_mask <= 4'b0001 << sine_index[1:0];
    end else if (sine_rd_req) begin
      sine_addr      <= sine_rd_addr[10:2];
      read_lane_addr <= sine_rd_addr[1:0];
    end
    read_lane_data <= read_lane_addr;
    read_lane      <= read_lane_data;
    sine_capture   <= sine_rdata;
  end

  assign sine_wdata = {4{sine_entry}};

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      sine_wmask[16*lane +: 16] = {16{sine_lane_mask[lane]}};
  end

  assign sine_rd_data = sine_capture[16*read_lane +: 16];

endmodule
