// Display scan-out: timing, block reads, return FIFO and output registers.
// A fetch timing generator runs the display raster LEAD pixel pairs ahead of
// the output and issues one block read for every two pairs of an active line,
// so reads are evenly spaced and happen a fixed time before their pixels are
// shown. The returned words keep only the row of the line and wait in a small
// FIFO. The output registers load on the falling edge of clk_core in the
// cycle after disp_clk rises, which centres the data in the receiver window.
module scanout (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        disp_en,
  input  logic        clear_done,
  input  logic [9:0]  h_blank,
  input  logic [7:0]  v_blank,
  output logic        frame_pulse,

  output logic        so_valid,
  output logic [2:0]  so_bank,
  output logic [10:0] so_word,
  input  logic        so_ready,
  input  logic        ret_valid,
  input  logic [63:0] ret_data,

  output logic        disp_clk,
  output logic [7:0]  disp_data,
  output logic        disp_valid,
  output logic        disp_line_start,
  output logic        disp_frame_start
);

  // A read waits at most 3 cycles for its bank, so it reaches the FIFO 6 to
  // 9 edges after it is issued and 2 x LEAD - 6 to 2 x LEAD - 9 edges before
  // its word is popped. Reads are issued every 4 cycles, so at most
  // (2 x LEAD - 6) / 4 = 4 words wait, and the SRAM samples a word 16.5 to
  // 21.5 cycles before its pixels change at the outputs.
  localparam int LEAD = 11;
  localparam int DEPTH = 4;

  localparam logic [1:0] KIND_BLANK = 2'd0;
  localparam logic [1:0] KIND_PIXEL = 2'd1;
  localparam logic [1:0] KIND_LINE  = 2'd2;
  localparam logic [1:0] KIND_FRAME = 2'd3;

  // disp_clk divider
  logic phase;
  logic tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign disp_clk = phase;
  assign tick = !phase;

  // fetch timing, one step per pixel pair
  logic        running;
  logic [10:0] fetch_x;
  logic [9:0]  fetch_y;
  logic        line_end;
  logic        frame_end;
  logic        fetch_active;
  logic [1:0]  fetch_kind;

  assign line_end = fetch_x >= 11'd255 + {1'b0, h_blank};
  assign frame_end = fetch_y >= 10'd511 + {2'd0, v_blank};
  assign fetch_active = running && fetch_x < 11'd256 && fetch_y < 10'd512;

  always_comb begin
    if (!fetch_active) begin
      fetch_kind = KIND_BLANK;
    end else if (fetch_x != 11'd0) begin
      fetch_kind = KIND_PIXEL;
    end else if (fetch_y != 10'd0) begin
      fetch_kind = KIND_LINE;
    end else begin
      fetch_kind = KIND_FRAME;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      fetch_x <= 11'd0;
      fetch_y <= 10'd0;
    end else if (tick) begin
      if (!running) begin
        running <= disp_en && clear_done;
      end else if (!line_end) begin
        fetch_x <= fetch_x + 11'd1;
      end else begin
        fetch_x <= 11'd0;
        if (!frame_end) begin
          fetch_y <= fetch_y + 10'd1;
        end else begin
          fetch_y <= 10'd0;
          running <= disp_en;
        end
      end
    end
  end

  // block reads, one per four pixels
  logic issue;

  assign issue = tick && fetch_active && !fetch_x[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      so_valid <= 1'b0;
    end else if (issue) begin
      so_valid <= 1'b1;
    end else if (so_ready) begin
      so_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      so_bank <= {fetch_y[2], fetch_x[2:1]};
      so_word <= {fetch_y[8:3], fetch_x[7:3]};
    end
  end

  // Reads return in issue order, 128 to a line, and a frame is never cut
  // short, so counting returns gives the row of each word.
  logic [6:0] return_block;
  logic [1:0] return_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_block <= 7'd0;
      return_row <= 2'd0;
    end else if (ret_valid) begin
      return_block <= return_block + 7'd1;
      if (&return_block) begin
        return_row <= return_row + 2'd1;
      end
    end
  end

  // row FIFO
  logic [15:0] fifo_data [DEPTH];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic [15:0] fifo_head;
  logic        pop;

  assign fifo_head = fifo_data[fifo_read];

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      fifo_data[fifo_write] <= ret_data[16*return_row +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      fifo_write <= fifo_write + {1'b0, ret_valid};
      fifo_read <= fifo_read + {1'b0, pop};
      fifo_count <= fifo_count + {2'd0, ret_valid} - {2'd0, pop};
    end
  end

  // display timing, LEAD pairs behind the fetch
  logic [1:0] kind_delay [LEAD];
  logic [1:0] kind;
  logic       odd;

  assign kind = kind_delay[LEAD-1];
  assign pop = tick && kind != KIND_BLANK && !odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LEAD; i++) begin
        kind_delay[i] <= KIND_BLANK;
      end
      odd <= 1'b0;
    end else if (tick) begin
      kind_delay[0] <= fetch_kind;
      for (int i = 1; i < LEAD; i++) begin
        kind_delay[i] <= kind_delay[i-1];
      end
      if (kind != KIND_BLANK) begin
        odd <= !odd;
      end
    end
  end

  // output stage, loaded as disp_clk rises
  logic       stage_valid;
  logic       stage_line_start;
  logic       stage_frame_start;
  logic [7:0] stage_data;
  logic [7:0] upper_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_line_start <= 1'b0;
      stage_frame_start <= 1'b0;
      stage_data <= 8'd0;
      frame_pulse <= 1'b0;
    end else begin
      frame_pulse <= tick && kind == KIND_FRAME;
      if (tick) begin
        stage_valid <= kind != KIND_BLANK;
        stage_line_start <= kind[1];
        stage_frame_start <= kind == KIND_FRAME;
        if (kind == KIND_BLANK) begin
          stage_data <= 8'd0;
        end else if (odd) begin
          stage_data <= upper_pair;
        end else begin
          stage_data <= fifo_head[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      upper_pair <= fifo_head[15:8];
    end
  end

  // falling-edge output registers
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_data <= 8'd0;
      disp_valid <= 1'b0;
      disp_line_start <= 1'b0;
      disp_frame_start <= 1'b0;
    end else if (phase) begin
      disp_data <= stage_data;
      disp_valid <= stage_valid;
      disp_line_start <= stage_line_start;
      disp_frame_start <= stage_frame_start;
    end
  end

  // Outputs change only in the half cycle after disp_clk rises. The reset
  // clears them asynchronously in either phase, so it is left out.
  logic [10:0] outputs;

  assign outputs = {disp_data, disp_valid, disp_line_start, disp_frame_start};

  assert property (@(posedge clk) disable iff (!rst_n) outputs == $past(outputs) || phase);

  // reads never wait past the next issue, and the FIFO neither runs dry nor overflows
  assert property (@(posedge clk) disable iff (!rst_n) !issue || !so_valid || so_ready);
  assert property (@(posedge clk) disable iff (!rst_n) !pop || fifo_count != 3'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !ret_valid || fifo_count != 3'(DEPTH) || pop);

endmodule
