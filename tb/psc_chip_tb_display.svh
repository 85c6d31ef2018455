// Display receiver: samples on the rising edge of disp_clk, checks line and frame
// structure, and captures whole frames

int          h_blank = 64;
int          v_blank = 8;
bit          display_restart = 1'b1;
bit          display_gap_allowed = 1'b0;
int          frame_count = 0;
int          line_index = 512;
int          pixel_index = 256;
int          blank_count = 0;
bit          in_frame = 1'b0;
int          capture_request = 0;
int          capture_started = 0;
int          capture_finished = 0;
bit          capturing = 1'b0;
logic [63:0] captured [FRAME_WORDS];
realtime     last_core_fall = 0;
realtime     last_disp_rise = -1;
realtime     rst_n_edge_time = 0;

always @(negedge clk_core)
  last_core_fall = $realtime;

always @(posedge rst_n or negedge rst_n) begin
  rst_n_edge_time = $realtime;
  last_disp_rise = -1;
end

// The output registers change only on the falling core edge inside the high
// phase of disp_clk, which the display multicycle constraint relies on.
always @(disp_data or disp_valid or disp_line_start or disp_frame_start) begin
  if (rst_n === 1'b1 && $realtime > rst_n_edge_time + 100.0) begin
    if (!(clk_core === 1'b0 && disp_clk === 1'b1 && $realtime == last_core_fall))
      fail($sformatf("display outputs changed outside the falling core edge after disp_clk rose (clk_core %b, disp_clk %b)",
                     clk_core, disp_clk));
  end
end

always @(posedge disp_clk) begin
  if (rst_n === 1'b1 && last_disp_rise > rst_n_edge_time + 100.0) begin
    if ($realtime - last_disp_rise > 2.0 * period_ns + 0.01 || $realtime - last_disp_rise < 2.0 * period_ns - 0.01)
      fail($sformatf("disp_clk period %0.3f ns", $realtime - last_disp_rise));
  end
  last_disp_rise = $realtime;
end

always @(posedge disp_clk or negedge rst_n) begin
  if (!rst_n) begin
    in_frame <= 1'b0;
    line_index <= 512;
    pixel_index <= 256;
    blank_count <= 0;
    capturing <= 1'b0;
    display_restart <= 1'b1;
  end else begin
    if ($isunknown({disp_valid, disp_line_start, disp_frame_start}))
      fail("display control outputs unknown after reset");
    else if (!disp_valid) begin
      if (disp_data !== 8'h00 || disp_line_start || disp_frame_start)
        fail($sformatf("blank cycle with data %h, line_start %b, frame_start %b",
                       disp_data, disp_line_start, disp_frame_start));
      if (pixel_index > 0 && pixel_index < 256)
        fail($sformatf("line %0d broken after %0d pairs", line_index, pixel_index));
      blank_count <= blank_count + 1;
      pixel_index <= (pixel_index > 0 && pixel_index < 256) ? 256 : pixel_index;
    end else begin
      if (disp_frame_start) begin
        if (!disp_line_start)
          fail("frame_start without line_start");
        if (in_frame)
          fail($sformatf("frame restarted in line %0d", line_index));
        else if (!display_restart && !display_gap_allowed && blank_count != h_blank + v_blank * (256 + h_blank))
          fail($sformatf("frame gap of %0d cycles, expected %0d", blank_count, h_blank + v_blank * (256 + h_blank)));
        frame_count <= frame_count + 1;
        in_frame <= 1'b1;
        line_index <= 0;
        pixel_index <= 1;
        blank_count <= 0;
        display_restart <= 1'b0;
        if (capture_request != capture_started) begin
          capture_started <= capture_request;
          capturing <= 1'b1;
          captured[0][7:0] <= disp_data;
        end
      end else if (disp_line_start) begin
        if (!in_frame || line_index >= 511)
          fail($sformatf("line start outside a frame (line %0d)", line_index));
        else if (blank_count != h_blank)
          fail($sformatf("line %0d blank of %0d cycles, expected %0d", line_index, blank_count, h_blank));
        line_index <= line_index + 1;
        pixel_index <= 1;
        blank_count <= 0;
        if (capturing)
          captured[(line_index + 1) * 32][7:0] <= disp_data;
      end else begin
        if (!in_frame || pixel_index == 0 || pixel_index >= 256)
          fail($sformatf("pixel pair outside a line (line %0d, pair %0d)", line_index, pixel_index));
        else if (capturing)
          captured[line_index * 32 + pixel_index / 8][8 * (pixel_index % 8) +: 8] <= disp_data;
        pixel_index <= pixel_index + 1;
        if (line_index == 511 && pixel_index == 255) begin
          in_frame <= 1'b0;
          if (capturing) begin
            capturing <= 1'b0;
            capture_finished <= capture_started;
          end
        end
      end
    end
  end
end

logic [63:0] expected [FRAME_WORDS];
logic [63:0] alternative [FRAME_WORDS];

task automatic load_frame(input int index, output logic [63:0] words [FRAME_WORDS]);
  string path;
  for (int i = 0; i < FRAME_WORDS; i++)
    words[i] = 64'h0;
  path = $sformatf("tests/cases/%s_f%0d.hex", test_name, index);
  $readmemh(path, words);
endtask

function automatic int count_mismatches(input logic [63:0] want [FRAME_WORDS], input bit report);
  int count;
  count = 0;
  for (int w = 0; w < FRAME_WORDS; w++) begin
    if (captured[w] !== want[w]) begin
      for (int k = 0; k < 16; k++) begin
        if (captured[w][4 * k +: 4] !== want[w][4 * k +: 4]) begin
          count++;
          if (report && count <= 12)
            $display("    pixel (%0d, %0d): expected %h, seen %h", (w % 32) * 16 + k, w / 32,
                     want[w][4 * k +: 4], captured[w][4 * k +: 4]);
        end
      end
    end
  end
  return count;
endfunction

task automatic check_frame(input int index, input int alt_index);
  int misses;
  int alt_misses;
  load_frame(index, expected);
  if (alt_index != 16'hFFFF)
    load_frame(alt_index, alternative);
  capture_request++;
  while (capture_finished != capture_request)
    @(posedge clk_core);
  misses = count_mismatches(expected, 1'b0);
  alt_misses = (alt_index != 16'hFFFF) ? count_mismatches(alternative, 1'b0) : misses;
  if (misses != 0 && alt_misses != 0) begin
    fail($sformatf("frame %0d: %0d pixels differ from the model", index, misses));
    void'(count_mismatches(expected, 1'b1));
  end else begin
    $display("[%0t] frame %0d matches the model", $time, index);
  end
endtask
