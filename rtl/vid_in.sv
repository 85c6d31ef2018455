// Video input. Beats are captured at the pads, the two header beats give the
// azimuth, and each sample is mapped to a 4-bit intensity by the thresholds and
// packed eight to a line buffer word. A spoke takes the half that half_ctrl has
// granted ahead of time, or is dropped whole if there is none, and is handed
// back with its azimuth and sample count once its last word is written.
module vid_in (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             vid_rst_n,
  input  logic             scan_en,

  input  logic [7:0]       pad_data,
  input  logic             pad_valid,
  input  logic             pad_spoke_start,

  input  logic [15:1][7:0] thresh,
  input  logic             thresh_toggle,

  input  logic             grant_toggle,
  input  logic             grant_half,
  output logic             take_toggle,
  output logic             handover_toggle,
  output logic             handover_half,
  output logic [12:0]      handover_azimuth,
  output logic [11:0]      handover_count,
  output logic             drop_toggle,
  output logic             running,

  output logic             lb_wr_en,
  output logic [8:0]       lb_wr_addr,
  output logic [31:0]      lb_wr_data
);

  localparam logic [15:1][7:0] THRESH_RESET = {
    8'd240, 8'd224, 8'd208, 8'd192, 8'd176, 8'd160, 8'd144, 8'd128,
    8'd112, 8'd96,  8'd80,  8'd64,  8'd48,  8'd32,  8'd16
  };

  localparam logic [11:0] SAMPLES_MAX = 12'd2048;

  // pad capture
  logic [7:0] beat_data;
  logic       beat_valid;
  logic       beat_start;

  always_ff @(posedge clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
    end else begin
      beat_valid <= pad_valid;
      beat_start <= pad_spoke_start;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= pad_data;
  end

  // Threshold copy. The copy is loaded through a clock gate a few cycles
  // after csr flips thresh_toggle, while the csr registers are held. It is
  // reset by the chip reset only, so it stays valid across CTRL.vid_reset.
  // The gate is also open during the chip reset, so the copy takes its reset
  // value at a clock edge even when rst_n has been low from power-up and
  // never fell.
  logic             thresh_sync;
  logic             thresh_seen;
  logic             thresh_load;
  logic             thresh_clk;
  logic [15:1][7:0] level_thresh;

  sync_bit u_thresh_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (thresh_toggle),
    .q    (thresh_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      thresh_seen <= 1'b0;
    else
      thresh_seen <= thresh_sync;
  end

  assign thresh_load = (thresh_sync ^ thresh_seen) | ~rst_n;

  clk_gate u_thresh_gate (
    .clk        (clk),
    .enable     (thresh_load),
    .test_enable(scan_en),
    .gated_clk  (thresh_clk)
  );

  always_ff @(posedge thresh_clk or negedge rst_n) begin
    if (!rst_n)
      level_thresh <= THRESH_RESET;
    else
      level_thresh <= thresh;
  end

  // intensity
  logic [3:0] level;

  always_comb begin
    level = 4'd0;
    for (int k = 1; k <= 15; k++)
      level = level + {3'd0, beat_data >= level_thresh[k]};
  end

  // grant
  logic grant_sync;
  logic grant_ready;

  sync_bit u_grant_sync (
    .clk  (clk),
    .rst_n(vid_rst_n),
    .d    (grant_toggle),
    .q    (grant_sync)
  );

  assign grant_ready = grant_sync ^ take_toggle;

  // We stay in reset, ignoring every beat, until the first grant after the
  // reset has arrived. A spoke that starts earlier would otherwise be counted
  // as dropped although no half could have been granted yet.
  always_ff @(posedge clk or negedge vid_rst_n) begin
    if (!vid_rst_n)
      running <= 1'b0;
    else if (grant_ready)
      running <= 1'b1;
  end

  // beat decode
  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    BODY,
    DONE
  } phase_t;

  phase_t      phase;
  logic        own_valid;
  logic        own_half;
  logic        writing;
  logic        dropping;
  logic [11:0] count;
  logic [12:0] azimuth;

  logic header0;
  logic header1;
  logic sample;
  logic spare;
  logic end_at_header;
  logic end_at_limit;

  assign header0 = beat_valid & beat_start & (running | grant_ready);
  assign header1 = beat_valid & ~beat_start & (phase == HEADER);
  assign sample  = beat_valid & ~beat_start & (phase == BODY);

  // A spoke that kept no sample leaves its half with us for the next one.
  assign spare = own_valid & (~writing | (count == 12'd0));

  assign end_at_header = header0 & writing & (count != 12'd0);
  assign end_at_limit  = sample & writing & (count == SAMPLES_MAX - 12'd1);

  always_ff @(posedge clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      phase       <= IDLE;
      own_valid   <= 1'b0;
      own_half    <= 1'b0;
      writing     <= 1'b0;
      dropping    <= 1'b0;
      count       <= 12'd0;
      take_toggle <= 1'b0;
    end else if (header0) begin
      phase <= HEADER;
      count <= 12'd0;
      if (spare) begin
        writing  <= 1'b1;
        dropping <= 1'b0;
      end else if (grant_ready) begin
        own_valid   <= 1'b1;
        own_half    <= grant_half;
        writing     <= 1'b1;
        dropping    <= 1'b0;
        take_toggle <= ~take_toggle;
      end else begin
        own_valid <= 1'b0;
        writing   <= 1'b0;
        dropping  <= 1'b1;
      end
    end else if (header1) begin
      phase <= BODY;
    end else if (sample) begin
      if (writing) begin
        count <= count + 12'd1;
        if (end_at_limit) begin
          phase     <= DONE;
          own_valid <= 1'b0;
          writing   <= 1'b0;
        end
      end else begin
        phase    <= DONE;
        dropping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header0)
      azimuth[12:8] <= beat_data[4:0];
    if (header1)
      azimuth[7:0] <= beat_data;
  end

  // The drop count lives in the core, so the toggle keeps its value across
  // CTRL.vid_reset. A drop is signalled at the spoke's first sample because a
  // spoke without samples is not counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drop_toggle <= 1'b0;
    else if (sample & dropping)
      drop_toggle <= ~drop_toggle;
  end

  // sample and spoke end register
  logic        pack_valid;
  logic [3:0]  pack_level;
  logic [10:0] pack_index;
  logic        pack_half;
  logic        flush;
  logic        end_valid;
  logic        end_half;
  logic [12:0] end_azimuth;
  logic [11:0] end_count;

  always_ff @(posedge clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      pack_valid <= 1'b0;
      flush      <= 1'b0;
      end_valid  <= 1'b0;
    end else begin
      pack_valid <= sample & writing;
      flush      <= end_at_header & (count[2:0] != 3'd0);
      end_valid  <= end_at_header | end_at_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (sample) begin
      pack_level <= level;
      pack_index <= count[10:0];
      pack_half  <= own_half;
    end
    if (end_at_header | end_at_limit) begin
      end_half    <= own_half;
      end_azimuth <= azimuth;
      end_count   <= end_at_limit ? SAMPLES_MAX : count;
    end
  end

  // Packing. The write data register doubles as the packing register, so a
  // spoke that ends inside a word is flushed by writing it once more.
  logic [31:0] packed_word;

  // The nibble is picked by a compare per slot, not by a variable
  // part-select: Verilator mis-evaluates the negative-base shift that Yosys
  // writes for the part-select, which broke every mutant run.
  always_comb begin
    packed_word = (pack_index[2:0] == 3'd0) ? 32'd0 : lb_wr_data;
    for (int k = 0; k < 8; k++) begin
      if (pack_index[2:0] == 3'(k))
        packed_word[4*k +: 4] = pack_level;
    end
  end

  always_ff @(posedge clk or negedge vid_rst_n) begin
    if (!vid_rst_n)
      lb_wr_en <= 1'b0;
    else
      lb_wr_en <= (pack_valid & (pack_index[2:0] == 3'd7)) | flush;
  end

  always_ff @(posedge clk) begin
    if (pack_valid) begin
      lb_wr_addr <= {pack_half, pack_index[10:3]};
      lb_wr_data <= packed_word;
    end
  end

  // Handover. The toggle moves one cycle after the last write reaches the
  // macro pins, so the core never reads a word before it is written. The
  // held fields change with the toggle and stay for at least three beats.
  logic end_written;

  always_ff @(posedge clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      end_written     <= 1'b0;
      handover_toggle <= 1'b0;
    end else begin
      end_written <= end_valid;
      if (end_written)
        handover_toggle <= ~handover_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (end_written) begin
      handover_half    <= end_half;
      handover_azimuth <= end_azimuth;
      handover_count   <= end_count;
    end
  end

endmodule
