// Frame clear after reset and periodic decay passes over all 16,384 words.
module decay (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_pulse,
  input  logic [7:0]  decay_period,
  input  logic [3:0]  decay_step,
  output logic        clear_done,

  output logic        dec_valid,
  output logic [2:0]  dec_bank,
  output logic [10:0] dec_word,
  output logic        dec_op,
  output logic [3:0]  dec_step,
  input  logic        dec_ready
);

  // The address steps through the banks first, so consecutive requests go
  // to different banks and a pass needs one cycle a word without contention.
  logic [13:0] address;
  logic [7:0]  frame_count;
  logic        period_reached;

  assign dec_bank = address[2:0];
  assign dec_word = address[13:3];
  assign period_reached = frame_count + 8'd1 >= decay_period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b1;
      dec_op <= 1'b1;
      dec_step <= 4'd0;
      address <= 14'd0;
      clear_done <= 1'b0;
      frame_count <= 8'd0;
    end else begin
      // pass
      if (dec_valid && dec_ready) begin
        address <= address + 14'd1;
        if (&address) begin
          dec_valid <= 1'b0;
          dec_op <= 1'b0;
          if (dec_op) begin
            clear_done <= 1'b1;
          end
        end
      end

      // frame count and pass start
      if (decay_period == 8'd0) begin
        frame_count <= 8'd0;
      end else if (frame_pulse) begin
        if (period_reached) begin
          frame_count <= 8'd0;
          if (!dec_valid) begin
            dec_valid <= 1'b1;
            dec_step <= decay_step;
          end
        end else begin
          frame_count <= frame_count + 8'd1;
        end
      end
    end
  end

endmodule
