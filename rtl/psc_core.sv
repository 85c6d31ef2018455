// Core of Winnipeg-PSC: unit instances, clock muxes and reset synchronizers
module psc_core #(
  parameter int LANES = 2
) (
  input  logic       clk_core,
  input  logic       rst_n,

  input  logic       vid_clk,
  input  logic [7:0] vid_data,
  input  logic       vid_valid,
  input  logic       vid_spoke_start,

  output logic       disp_clk,
  output logic [7:0] disp_data,
  output logic       disp_valid,
  output logic       disp_line_start,
  output logic       disp_frame_start,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,

  output logic       irq,

  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Scan chains are stitched by the flow, which rewires these ports.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = 4'd0;

  // clocks
  logic clk;
  logic vid_clk_mux;
  logic spi_clk_mux;

  assign clk = clk_core;

  clk_mux u_vid_clk_mux (
    .clk0   (vid_clk),
    .clk1   (clk_core),
    .sel    (test_mode),
    .clk_out(vid_clk_mux)
  );

  clk_mux u_spi_clk_mux (
    .clk0   (spi_sck),
    .clk1   (clk_core),
    .sel    (test_mode),
    .clk_out(spi_clk_mux)
  );

  // resets
  logic core_rst_n;
  logic vid_chip_rst_n;
  logic vid_rst_n;
  logic vid_reset;

  reset_sync u_core_rst_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_vid_chip_rst_sync (
    .clk      (vid_clk_mux),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(vid_chip_rst_n)
  );

  reset_sync u_vid_rst_sync (
    .clk      (vid_clk_mux),
    .rst_in_n (rst_n & (~vid_reset | test_mode)),
    .test_mode(test_mode),
    .rst_out_n(vid_rst_n)
  );

  // video input and line buffer
  logic             thresh_toggle;
  logic [15:1][7:0] thresh;
  logic             grant_toggle;
  logic             grant_half;
  logic             take_toggle;
  logic             handover_toggle;
  logic             handover_half;
  logic [12:0]      handover_azimuth;
  logic [11:0]      handover_count;
  logic             drop_toggle;
  logic             vid_running;
  logic             lb_wr_en;
  logic [8:0]       lb_wr_addr;
  logic [31:0]      lb_wr_data;
  logic             lb_rd_en;
  logic [8:0]       lb_rd_addr;
  logic [31:0]      lb_rd_data;

  vid_in u_vid_in (
    .clk             (vid_clk_mux),
    .rst_n           (vid_chip_rst_n),
    .vid_rst_n       (vid_rst_n),
    .scan_en         (scan_en),
    .pad_data        (vid_data),
    .pad_valid       (vid_valid),
    .pad_spoke_start (vid_spoke_start),
    .thresh          (thresh),
    .thresh_toggle   (thresh_toggle),
    .grant_toggle    (grant_toggle),
    .grant_half      (grant_half),
    .take_toggle     (take_toggle),
    .handover_toggle (handover_toggle),
    .handover_half   (handover_half),
    .handover_azimuth(handover_azimuth),
    .handover_count  (handover_count),
    .drop_toggle     (drop_toggle),
    .running         (vid_running),
    .lb_wr_en        (lb_wr_en),
    .lb_wr_addr      (lb_wr_addr),
    .lb_wr_data      (lb_wr_data)
  );

  line_buf u_line_buf (
    .wr_clk (vid_clk_mux),
    .wr_en  (lb_wr_en),
    .wr_addr(lb_wr_addr),
    .wr_data(lb_wr_data),
    .rd_clk (clk),
    .rd_en  (lb_rd_en),
    .rd_addr(lb_rd_addr),
    .rd_data(lb_rd_data)
  );

  // half ownership
  logic        vid_idle;
  logic        spoke_valid;
  logic        spoke_ready;
  logic        spoke_discard;
  logic        spoke_half;
  logic [12:0] spoke_azimuth;
  logic [11:0] spoke_count;
  logic        half_free;
  logic        half_free_id;

  half_ctrl u_half_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .vid_reset       (vid_reset),
    .grant_toggle    (grant_toggle),
    .grant_half      (grant_half),
    .take_toggle     (take_toggle),
    .handover_toggle (handover_toggle),
    .handover_half   (handover_half),
    .handover_azimuth(handover_azimuth),
    .handover_count  (handover_count),
    .vid_running     (vid_running),
    .spoke_valid     (spoke_valid),
    .spoke_ready     (spoke_ready),
    .spoke_discard   (spoke_discard),
    .spoke_half      (spoke_half),
    .spoke_azimuth   (spoke_azimuth),
    .spoke_count     (spoke_count),
    .half_free       (half_free),
    .half_free_id    (half_free_id),
    .vid_idle        (vid_idle)
  );

  // SPI and registers
  logic        spi_armed;
  logic        spi_frame_active;
  logic        wr_toggle;
  logic [6:0]  wr_addr;
  logic [15:0] wr_data;
  logic [6:0]  rd_addr;
  logic [15:0] rd_data;

  spi_if u_spi_if (
    .spi_sck     (spi_clk_mux),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .armed       (spi_armed),
    .frame_active(spi_frame_active),
    .wr_toggle   (wr_toggle),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data)
  );

  logic        raster_en;
  logic        raster_rst;
  logic [10:0] spp;
  logic [7:0]  max_step;
  logic        step_rule_pulse;
  logic        raster_idle;
  logic        sine_rd_req;
  logic [10:0] sine_rd_addr;
  logic        sine_rd_gnt;
  logic [15:0] sine_rd_data;
  logic        sine_en;
  logic        sine_we;
  logic [8:0]  sine_addr;
  logic [63:0] sine_wdata;
  logic [63:0] sine_wmask;
  logic [63:0] sine_rdata;
  logic [7:0]  decay_period;
  logic [3:0]  decay_step;
  logic        disp_en;
  logic [9:0]  h_blank;
  logic [7:0]  v_blank;
  logic        frame_pulse;
  logic        clear_done;

  csr u_csr (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .frame_active   (spi_frame_active),
    .spi_armed      (spi_armed),
    .wr_toggle      (wr_toggle),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .drop_toggle    (drop_toggle),
    .thresh         (thresh),
    .thresh_toggle  (thresh_toggle),
    .vid_reset      (vid_reset),
    .vid_idle       (vid_idle),
    .raster_en      (raster_en),
    .raster_rst     (raster_rst),
    .spp            (spp),
    .max_step       (max_step),
    .step_rule_pulse(step_rule_pulse),
    .raster_idle    (raster_idle),
    .sine_rd_req    (sine_rd_req),
    .sine_rd_addr   (sine_rd_addr),
    .sine_rd_gnt    (sine_rd_gnt),
    .sine_rd_data   (sine_rd_data),
    .sine_en        (sine_en),
    .sine_we        (sine_we),
    .sine_addr      (sine_addr),
    .sine_wdata     (sine_wdata),
    .sine_wmask     (sine_wmask),
    .sine_rdata     (sine_rdata),
    .decay_period   (decay_period),
    .decay_step     (decay_step),
    .disp_en        (disp_en),
    .h_blank        (h_blank),
    .v_blank        (v_blank),
    .frame_pulse    (frame_pulse),
    .clear_done     (clear_done),
    .irq            (irq)
  );

  sine_rom u_sine (
    .clk  (clk),
    .en   (sine_en),
    .we   (sine_we),
    .addr (sine_addr),
    .wdata(sine_wdata),
    .wmask(sine_wmask),
    .rdata(sine_rdata)
  );

  // wedge setup
  logic                  fan_claim;
  logic                  fan_half;
  logic [11:0]           fan_count;
  logic                  fan_start;
  logic                  merge_empty;
  logic                  blocks_drained;
  logic                  window_busy;
  logic [6:0]            box_bx_lo;
  logic [6:0]            box_bx_hi;
  logic [6:0]            box_by_lo;
  logic [6:0]            box_by_hi;
  logic signed [26:0]    org_ep;
  logic signed [26:0]    org_ea;
  logic signed [37:0]    org_f;
  logic signed [16:0]    cos_p;
  logic signed [16:0]    sin_p;
  logic signed [16:0]    cos_a;
  logic signed [16:0]    sin_a;
  logic signed [19:0]    cos_p6;
  logic signed [19:0]    sin_p6;
  logic signed [19:0]    cos_a6;
  logic signed [19:0]    sin_a6;
  logic signed [27:0]    fx;
  logic signed [27:0]    fy;
  logic signed [30:0]    fx6;
  logic signed [30:0]    fy6;
  logic signed [20:0]    corner_ep;
  logic signed [20:0]    corner_ea;
  logic signed [31:0]    corner_fmin;
  logic signed [31:0]    corner_fmax;

  // The fan is done once its last step has passed the sample window,
  // which is also when the window frees the half.
  wedge_setup u_wedge_setup (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .raster_rst     (raster_rst),
    .raster_en      (raster_en),
    .clear_done     (clear_done),
    .spp            (spp),
    .max_step       (max_step),
    .step_rule_pulse(step_rule_pulse),
    .raster_idle    (raster_idle),
    .spoke_valid    (spoke_valid),
    .spoke_ready    (spoke_ready),
    .spoke_discard  (spoke_discard),
    .spoke_half     (spoke_half),
    .spoke_azimuth  (spoke_azimuth),
    .spoke_count    (spoke_count),
    .sine_rd_req    (sine_rd_req),
    .sine_rd_addr   (sine_rd_addr),
    .sine_rd_gnt    (sine_rd_gnt),
    .sine_rd_data   (sine_rd_data),
    .fan_done       (half_free),
    .merge_empty    (blocks_drained),
    .window_busy    (window_busy),
    .fan_claim      (fan_claim),
    .fan_half       (fan_half),
    .fan_count      (fan_count),
    .fan_start      (fan_start),
    .box_bx_lo      (box_bx_lo),
    .box_bx_hi      (box_bx_hi),
    .box_by_lo      (box_by_lo),
    .box_by_hi      (box_by_hi),
    .org_ep         (org_ep),
    .org_ea         (org_ea),
    .org_f          (org_f),
    .cos_p          (cos_p),
    .sin_p          (sin_p),
    .cos_a          (cos_a),
    .sin_a          (sin_a),
    .cos_p6         (cos_p6),
    .sin_p6         (sin_p6),
    .cos_a6         (cos_a6),
    .sin_a6         (sin_a6),
    .fx             (fx),
    .fy             (fy),
    .fx6            (fx6),
    .fy6            (fy6),
    .corner_ep      (corner_ep),
    .corner_ea      (corner_ea),
    .corner_fmin    (corner_fmin),
    .corner_fmax    (corner_fmax)
  );

  // walk and sample window
  logic                         advance;
  logic                         step_valid;
  logic                         step_last;
  logic                         step_group;
  logic [6:0]                   step_bx;
  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0][6:0]        lane_by;
  logic [LANES-1:0][26:0]       lane_ep;
  logic [LANES-1:0][26:0]       lane_ea;
  logic [LANES-1:0][37:0]       lane_f;
  logic [LANES-1:0]             lane_need;
  logic [LANES-1:0][7:0]        lane_low;
  logic [LANES-1:0][7:0]        lane_high;
  logic [511:0]                 window_data;
  logic                         upd_stall;
  logic                         upd_stall_next;

  raster_walk #(
    .LANES(LANES)
  ) u_raster_walk (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .raster_rst (raster_rst),
    .fan_start  (fan_start),
    .advance    (advance),
    .box_bx_lo  (box_bx_lo),
    .box_bx_hi  (box_bx_hi),
    .box_by_lo  (box_by_lo),
    .box_by_hi  (box_by_hi),
    .org_ep     (org_ep),
    .org_ea     (org_ea),
    .org_f      (org_f),
    .cos_p      (cos_p),
    .sin_p      (sin_p),
    .cos_a      (cos_a),
    .sin_a      (sin_a),
    .fx         (fx),
    .fy         (fy),
    .step_valid (step_valid),
    .step_last  (step_last),
    .step_group (step_group),
    .step_bx    (step_bx),
    .lane_valid (lane_valid),
    .lane_by    (lane_by),
    .lane_ep    (lane_ep),
    .lane_ea    (lane_ea),
    .lane_f     (lane_f)
  );

  sample_window #(
    .LANES(LANES)
  ) u_sample_window (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .raster_rst    (raster_rst),
    .fan_claim     (fan_claim),
    .fan_half      (fan_half),
    .fan_count     (fan_count),
    .step_valid    (step_valid),
    .step_last     (step_last),
    .step_group    (step_group),
    .lane_need     (lane_need),
    .lane_low      (lane_low),
    .lane_high     (lane_high),
    .upd_stall_next(upd_stall_next),
    .advance       (advance),
    .window_data   (window_data),
    .lb_rd_en      (lb_rd_en),
    .lb_rd_addr    (lb_rd_addr),
    .lb_rd_data    (lb_rd_data),
    .half_free     (half_free),
    .half_free_id  (half_free_id),
    .window_busy   (window_busy)
  );

  // lanes
  logic [LANES-1:0]        block_valid;
  logic [LANES-1:0][2:0]   block_bank;
  logic [LANES-1:0][10:0]  block_word;
  logic [LANES-1:0][63:0]  block_data;
  logic [LANES-1:0]        pick_busy;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    raster_lane u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .raster_rst  (raster_rst),
      .advance     (advance),
      .upd_stall   (upd_stall),
      .in_valid    (lane_valid[k]),
      .in_bx       (step_bx),
      .in_by       (lane_by[k]),
      .in_ep       (lane_ep[k]),
      .in_ea       (lane_ea[k]),
      .in_f        (lane_f[k]),
      .cos_p       (cos_p),
      .sin_p       (sin_p),
      .cos_a       (cos_a),
      .sin_a       (sin_a),
      .cos_p6      (cos_p6),
      .sin_p6      (sin_p6),
      .cos_a6      (cos_a6),
      .sin_a6      (sin_a6),
      .fx          (fx),
      .fy          (fy),
      .fx6         (fx6),
      .fy6         (fy6),
      .corner_ep   (corner_ep),
      .corner_ea   (corner_ea),
      .corner_fmin (corner_fmin),
      .corner_fmax (corner_fmax),
      .fan_count   (fan_count),
      .window_data (window_data),
      .need        (lane_need[k]),
      .need_low    (lane_low[k]),
      .need_high   (lane_high[k]),
      .pick_busy   (pick_busy[k]),
      .out_valid   (block_valid[k]),
      .out_bank    (block_bank[k]),
      .out_word    (block_word[k]),
      .out_data    (block_data[k])
    );
  end

  // merge register
  logic [LANES-1:0]        upd_valid;
  logic [LANES-1:0][2:0]   upd_bank;
  logic [LANES-1:0][10:0]  upd_word;
  logic [LANES-1:0][63:0]  upd_data;

  blk_merge #(
    .LANES(LANES)
  ) u_blk_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .lane_valid (block_valid),
    .lane_bank  (block_bank),
    .lane_word  (block_word),
    .lane_data  (block_data),
    .upd_valid  (upd_valid),
    .upd_bank   (upd_bank),
    .upd_word   (upd_word),
    .upd_data   (upd_data),
    .upd_stall  (upd_stall),
    .merge_empty(merge_empty)
  );

  // A fan has left the raster units once no block is in a pick stage either.
  assign blocks_drained = merge_empty && !(|pick_busy);

  // decay and scan-out
  logic        dec_valid;
  logic [2:0]  dec_bank;
  logic [10:0] dec_word;
  logic        dec_op;
  logic [3:0]  dec_step;
  logic        dec_ready;
  logic        so_valid;
  logic [2:0]  so_bank;
  logic [10:0] so_word;
  logic        so_ready;
  logic        ret_valid;
  logic [63:0] ret_data;

  decay u_decay (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .frame_pulse (frame_pulse),
    .decay_period(decay_period),
    .decay_step  (decay_step),
    .clear_done  (clear_done),
    .dec_valid   (dec_valid),
    .dec_bank    (dec_bank),
    .dec_word    (dec_word),
    .dec_op      (dec_op),
    .dec_step    (dec_step),
    .dec_ready   (dec_ready)
  );

  scanout u_scanout (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .disp_en         (disp_en),
    .clear_done      (clear_done),
    .h_blank         (h_blank),
    .v_blank         (v_blank),
    .frame_pulse     (frame_pulse),
    .so_valid        (so_valid),
    .so_bank         (so_bank),
    .so_word         (so_word),
    .so_ready        (so_ready),
    .ret_valid       (ret_valid),
    .ret_data        (ret_data),
    .disp_clk        (disp_clk),
    .disp_data       (disp_data),
    .disp_valid      (disp_valid),
    .disp_line_start (disp_line_start),
    .disp_frame_start(disp_frame_start)
  );

  // crossbar and frame banks
  logic [7:0]        req_valid;
  logic [7:0][1:0]   req_op;
  logic [7:0][10:0]  req_word;
  logic [7:0][63:0]  req_data;
  logic [7:0]        rd_valid;
  logic [7:0][63:0]  bank_rd_data;
  logic [7:0]        mem_en;
  logic [7:0]        mem_we;
  logic [7:0][10:0]  mem_addr;
  logic [7:0][63:0]  mem_din;
  logic [7:0][63:0]  mem_dout;

  xbar #(
    .LANES(LANES)
  ) u_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .upd_valid     (upd_valid),
    .upd_bank      (upd_bank),
    .upd_word      (upd_word),
    .upd_data      (upd_data),
    .upd_stall     (upd_stall),
    .upd_stall_next(upd_stall_next),
    .dec_valid     (dec_valid),
    .dec_bank      (dec_bank),
    .dec_word      (dec_word),
    .dec_op        (dec_op),
    .dec_step      (dec_step),
    .dec_ready     (dec_ready),
    .so_valid      (so_valid),
    .so_bank       (so_bank),
    .so_word       (so_word),
    .so_ready      (so_ready),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .req_valid     (req_valid),
    .req_op        (req_op),
    .req_word      (req_word),
    .req_data      (req_data),
    .rd_valid      (rd_valid),
    .rd_data       (bank_rd_data)
  );

  bank_ctrl u_bank_ctrl [7:0] (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .req_valid(req_valid),
    .req_op   (req_op),
    .req_word (req_word),
    .req_data (req_data),
    .rd_valid (rd_valid),
    .rd_data  (bank_rd_data),
    .mem_en   (mem_en),
    .mem_we   (mem_we),
    .mem_addr (mem_addr),
    .mem_din  (mem_din),
    .mem_dout (mem_dout)
  );

  frame_bank u_bank [7:0] (
    .clk     (clk),
    .mem_en  (mem_en),
    .mem_we  (mem_we),
    .mem_addr(mem_addr),
    .mem_din (mem_din),
    .mem_dout(mem_dout)
  );

endmodule
