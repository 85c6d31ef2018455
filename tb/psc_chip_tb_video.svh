// Video source: spokes from a queue, one beat per vid_clk, driven on the falling edge

localparam int BEAT_DONE = 32'h7FFF_FFFF;

logic [63:0] video_queue [$];
bit          video_hold = 1'b0;
int          video_release_wait = 0;
int          video_release_mode = 0;
realtime     video_release_ns = 0;
realtime     video_release_issued = 0;
realtime     rst_n_rise_time = 0;
bit          video_abort = 1'b0;
bit          video_busy = 1'b0;
int          video_spoke = -1;
int          video_beat = BEAT_DONE;
int          driven_beat = 0;
realtime     spoke_end_time [SPOKES_MAX];
realtime     vid_rise_time = 0;

always @(posedge vid_clk)
  vid_rise_time = $realtime;

// beats as the chip samples them
typedef struct {
  realtime time_ns;
  logic    valid;
  logic    start;
  int      spoke;
  int      beat;
} sampled_beat_t;

bit            beat_log_on = 1'b0;
sampled_beat_t beat_log [$];

always @(posedge vid_clk) begin
  sampled_beat_t entry;
  if (beat_log_on) begin
    entry.time_ns = $realtime;
    entry.valid = vid_valid;
    entry.start = vid_spoke_start;
    entry.spoke = video_spoke;
    entry.beat = driven_beat;
    beat_log.push_back(entry);
  end
end

always @(posedge rst_n)
  rst_n_rise_time = $realtime;

// A timed release lets header 0 meet the first vid_clk rising edge at least
// video_release_ns after the next rst_n rise (mode 1), after the last SPI
// write took effect (mode 2), or from the time video_release_ns on (mode 3).
function automatic bit release_due();
  realtime sampled;
  sampled = $realtime + VID_PERIOD / 2.0;
  case (video_release_mode)
    1:
      return rst_n === 1'b1 && rst_n_rise_time > video_release_issued
             && sampled >= rst_n_rise_time + video_release_ns;
    2:
      return sampled >= spi_commit_time + video_release_ns;
    3:
      return sampled >= video_release_ns - 1.0;
    default:
      return 1'b1;
  endcase
endfunction

initial begin : video_source
  logic [63:0] record;
  int azimuth;
  int samples;
  int seed;
  int gap;
  bit valid_gaps;
  bit junk;
  int beat;

  forever begin
    @(negedge vid_clk);
    vid_valid = 1'b0;
    vid_spoke_start = 1'($urandom_range(0, 3) == 0);
    vid_data = 8'($urandom);
    if (video_release_wait > 0) begin
      video_release_wait--;
      continue;
    end
    if (video_hold || video_queue.size() == 0 || !release_due())
      continue;
    video_release_mode = 0;

    record = video_queue.pop_front();
    azimuth = int'(record[12:0]);
    samples = int'(record[24:13]);
    seed = int'(record[40:25]);
    gap = int'(record[52:41]);
    valid_gaps = record[53];
    junk = record[54];
    video_busy = 1'b1;
    video_spoke++;
    video_beat = -1;
    for (int i = 0; i < gap; i++) begin
      @(negedge vid_clk);
      vid_spoke_start = 1'($urandom_range(0, 3) == 0);
      vid_data = 8'($urandom);
    end

    beat = 0;
    while (beat < samples + 2 && !video_abort) begin
      if (valid_gaps && beat > 1 && beat % 5 == 0 && vid_valid) begin
        vid_valid = 1'b0;
        vid_spoke_start = junk;
        vid_data = 8'($urandom);
      end else begin
        vid_valid = 1'b1;
        vid_spoke_start = (beat == 0);
        if (beat == 0)
          vid_data = {junk ? 3'(seed | 1) : 3'b000, 5'(azimuth >> 8)};
        else if (beat == 1)
          vid_data = 8'(azimuth);
        else
          vid_data = sample_value(beat - 2, seed);
        video_beat = beat;
        driven_beat = beat;
        beat++;
      end
      if (junk && beat == 2 && vid_valid) begin
        @(negedge vid_clk);
        vid_valid = 1'b0;
        vid_spoke_start = 1'b1;
      end
      if (beat < samples + 2)
        @(negedge vid_clk);
    end

    // the chip samples the last beat at the next rising edge
    if (video_spoke < SPOKES_MAX)
      spoke_end_time[video_spoke] = $realtime + VID_PERIOD / 2.0;
    video_abort = 1'b0;
    video_beat = BEAT_DONE;
    video_busy = 1'b0;
  end
end
