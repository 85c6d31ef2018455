// Program interpreter: one 64-bit operation per word of tests/cases/<test>.hex

logic [63:0] program_words [0:8191];
int          spokes_pushed = 0;
logic [15:0] last_read [128];

task automatic wait_core(input int cycles);
  repeat (cycles) @(posedge clk_core);
endtask

task automatic write_register(input logic [6:0] address, input logic [15:0] data, input bit fast_cs,
                              input int data_bits);
  spi_write(address, data, fast_cs, data_bits);
  if (data_bits >= 16) begin
    if (address == REG_H_BLANK)
      h_blank = int'(data[9:0]);
    if (address == REG_V_BLANK)
      v_blank = int'(data[7:0]);
    if (address == REG_CTRL && data[3])
      display_gap_allowed = 1'b1;
  end
endtask

task automatic read_status(output logic [15:0] value, output realtime command_time);
  spi_read(REG_STATUS, value, command_time);
endtask

// Video sent and no fan left: raster_idle in two reads in a row
task automatic wait_idle();
  logic [15:0] value;
  realtime command_time;
  int idle_reads;
  while (!(video_queue.size() == 0 && !video_busy))
    @(posedge clk_core);
  wait_core(64);
  idle_reads = 0;
  for (int i = 0; i < 2000 && idle_reads < 2; i++) begin
    read_status(value, command_time);
    idle_reads = value[1] ? idle_reads + 1 : 0;
  end
  if (idle_reads < 2)
    fail("raster_idle never returned");
endtask

task automatic poll_register(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] value,
                             input int timeout_us);
  logic [15:0] data;
  realtime command_time;
  realtime start;
  start = $realtime;
  forever begin
    spi_read(address, data, command_time);
    if ((data & mask) == value)
      break;
    if ($realtime - start > timeout_us * 1000.0) begin
      fail($sformatf("register %02h never gave %04h under mask %04h (last %04h)", address, value, mask, data));
      break;
    end
  end
endtask

// Longest fan: from a spoke's last beat to the first STATUS read that shows
// raster_idle and whose command byte completed at least 40 core cycles after
// that beat (the handover and wedge setup come before the fan is busy). A fan
// over the limit, the specification's W, fails the run. The figure is the
// longest fan of every measurement so far in the run.
int wedge_longest = 0;

task automatic measure_wedges(input int count, input int limit);
  int first;
  int done;
  int cycles;
  bit measured [SPOKES_MAX];
  logic [15:0] value;
  realtime command_time;
  first = spokes_pushed - count;
  for (int k = 0; k < SPOKES_MAX; k++)
    measured[k] = 1'b0;
  done = 0;
  while (done < count) begin
    read_status(value, command_time);
    for (int k = first; k < first + count; k++) begin
      if (measured[k] || k > video_spoke || (k == video_spoke && video_beat != BEAT_DONE))
        continue;
      if (command_time - spoke_end_time[k] < 40.0 * period_ns || !value[1])
        continue;
      cycles = int'((command_time - spoke_end_time[k]) / period_ns + 0.999);
      $display("[%0t] spoke %0d: fan done within %0d core cycles of its last beat", $time, k, cycles);
      if (limit > 0 && cycles > limit)
        fail($sformatf("spoke %0d: fan took %0d core cycles, over the limit of %0d", k, cycles, limit));
      measured[k] = 1'b1;
      done++;
      if (cycles > wedge_longest)
        wedge_longest = cycles;
    end
  end
  $display("FIGURE wedge_cycles %0d", wedge_longest);
endtask

// Fan times between step interrupts. The step status is set a fixed number of
// core cycles after wedge setup takes a spoke drawn under the step rule, and a
// spoke that already waits in the line buffer is taken as soon as the fan
// before it has finished. The time between two such irq rises is therefore a
// whole number of core cycles that the fans in between alone decide, whatever
// the video and SPI phases. The specification bounds a fan only by W, so each
// interval is compared with the count measured on the frozen RTL, which the
// program carries (0 only prints it). The first mark of a chain clears the
// step status and releases the held spokes.
realtime fan_mark_time = 0;
int      fan_marks = 0;

task automatic fan_mark(input bit first, input int expected);
  realtime start;
  int cycles;

  if (first) begin
    spi_write(REG_IRQ_STATUS, IRQ_STEP);
    fan_mark_time = $realtime;
    video_hold = 1'b0;
  end

  start = $realtime;
  while (irq_rise_time <= fan_mark_time) begin
    if ($realtime - start > 20000.0 * period_ns) begin
      fail("no step interrupt within 20,000 core cycles");
      return;
    end
    @(posedge clk_core);
  end

  if (!first) begin
    fan_marks++;
    cycles = $rtoi((irq_rise_time - fan_mark_time) / period_ns + 0.5);
    $display("[%0t] fan mark %0d: %0d core cycles since the last mark (RTL %0d)", $time, fan_marks, cycles,
             expected);
    if (expected != 0 && cycles != expected)
      fail($sformatf("fan mark %0d came %0d core cycles after the last one, expected %0d", fan_marks, cycles,
                     expected));
  end
  fan_mark_time = irq_rise_time;
  spi_write(REG_IRQ_STATUS, IRQ_STEP);
endtask

// Counter reads from offset_ns after the last queued spoke has started. The
// counter and its interrupt status record the same event, and irq is given
// two core cycles to follow, so the irq edge tells which value a read must
// return: the new one if irq rose before the frame's first spi_sck edge, the
// old one if it rose more than 33.3 ns plus those two cycles after it, and
// either one in between.
realtime irq_rise_time = 0;

always @(posedge irq)
  irq_rise_time = $realtime;

task automatic read_counter_across_step(input logic [6:0] address, input logic [15:0] updated, input int offset_ns);
  logic [15:0] value;
  realtime command_time;
  realtime start;
  realtime first_edge;
  bit risen;
  bit early;
  bit late;
  while (video_queue.size() != 0)
    @(posedge clk_core);
  start = $realtime;
  #(offset_ns);
  for (int i = 0; i < 40; i++) begin
    spi_read(address, value, command_time);
    first_edge = spi_cs_fall_time + 2 * SPI_HALF;
    risen = irq_rise_time > start;
    early = risen && irq_rise_time < first_edge;
    late = !risen || irq_rise_time > first_edge + 33.3 + 2 * period_ns;
    if (early && value !== updated)
      fail($sformatf("register %02h reads %04h in a frame that started after irq rose, expected %04h", address,
                     value, updated));
    else if (late && value !== updated - 16'd1)
      fail($sformatf("register %02h reads %04h, expected %04h as at the frame's first spi_sck edge", address,
                     value, updated - 16'd1));
    else if (!early && !late)
      $display("[%0t] register %02h reads %04h, irq rose %0.1f ns after the first spi_sck edge", $time, address,
               value, irq_rise_time - first_edge);
    if (early)
      return;
  end
  fail($sformatf("irq did not rise while register %02h was read", address));
endtask

// Threshold timing. The next queued spoke is released so that its last beat
// is sampled 50 ns after the write takes effect, on the third vid_clk edge
// after it. The spoke queued behind it follows without a gap, so its header
// beats take the fourth and fifth edges and its first sample the sixth. The
// expected frame has the first spoke mapped with the old register value and
// the second with the new one.
task automatic write_in_spoke(input logic [6:0] address, input logic [15:0] data);
  int spoke;
  int beats;
  realtime earliest;
  realtime last_beat;
  realtime start;
  sampled_beat_t edges [$];
  int expected_spoke;
  int expected_beat;
  bit expected_start;

  while (video_busy)
    @(posedge clk_core);
  if (video_queue.size() < 2 || !video_hold) begin
    fail("a timed write needs two held spokes in the queue");
    return;
  end
  spoke = video_spoke + 1;
  beats = int'(video_queue[0][24:13]) + 2;

  // slot on the vid_clk grid
  earliest = $realtime + 100.0 + ((beats * VID_PERIOD > 48 * SPI_HALF + 50.0) ? beats * VID_PERIOD
                                                                               : 48 * SPI_HALF + 50.0);
  last_beat = vid_rise_time + VID_PERIOD * $ceil((earliest - vid_rise_time) / VID_PERIOD);
  start = last_beat - 50.0 - 48 * SPI_HALF;

  video_release_mode = 3;
  video_release_ns = last_beat - (beats - 1) * VID_PERIOD;
  video_hold = 1'b0;
  #(start - $realtime);
  beat_log.delete();
  beat_log_on = 1'b1;
  spi_write(address, data);
  while (beat_log.size() == 0 || beat_log[beat_log.size() - 1].time_ns < spi_commit_time + 5.5 * VID_PERIOD)
    @(posedge clk_core);
  beat_log_on = 1'b0;

  // the six edges after the write, by the testbench's own vid_clk
  foreach (beat_log[i])
    if (beat_log[i].time_ns > spi_commit_time && edges.size() < 6)
      edges.push_back(beat_log[i]);
  for (int k = 1; k <= edges.size(); k++) begin
    expected_spoke = (k <= 3) ? spoke : spoke + 1;
    expected_beat = (k <= 3) ? beats - 4 + k : k - 4;
    expected_start = (k == 4);
    if (edges[k - 1].valid !== 1'b1 || edges[k - 1].start !== expected_start || edges[k - 1].spoke != expected_spoke
        || edges[k - 1].beat != expected_beat)
      fail($sformatf("vid_clk edge %0d after the write of register %02h took spoke %0d beat %0d, expected spoke %0d beat %0d",
                     k, address, edges[k - 1].spoke, edges[k - 1].beat, expected_spoke, expected_beat));
  end
  $display("[%0t] register %02h written at %0.1f ns, spoke %0d ends on the edge at +%0.1f ns, spoke %0d starts at +%0.1f ns",
           $time, address, spi_commit_time, spoke, edges[2].time_ns - spi_commit_time, spoke + 1,
           edges[3].time_ns - spi_commit_time);
endtask

// Resets at a set time. For RESET_AT_RST_N and RESET_AT_CTRL the next queued
// spoke, held until now, is released so that its last beat is sampled on a
// vid_clk edge, and the reset starts offset_ns after that edge. Either rst_n
// falls for length_ns, or CTRL is written with set_bits and, length_ns later,
// with clear_bits. For RESET_AT_RELEASE rst_n rises offset_ns after a vid_clk
// edge, having been low for length_ns.
task automatic reset_at(input int kind, input int offset_ns, input int length_ns, input logic [3:0] set_bits,
                        input logic [3:0] clear_bits);
  int beats;
  realtime write_time;
  realtime earliest;
  realtime edge_time;
  realtime action;

  if (kind == RESET_AT_RELEASE) begin
    earliest = $realtime + 100.0 + length_ns - offset_ns;
    edge_time = vid_rise_time + VID_PERIOD * $ceil((earliest - vid_rise_time) / VID_PERIOD);
    #(edge_time + offset_ns - length_ns - $realtime);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    h_blank = 64;
    v_blank = 8;
    return;
  end

  while (video_busy)
    @(posedge clk_core);
  if (video_queue.size() == 0 || !video_hold) begin
    fail("a timed reset needs a held spoke in the queue");
    return;
  end
  beats = int'(video_queue[0][24:13]) + 2;

  // Slot on the vid_clk grid. A CTRL write starts 1,200 ns before it takes effect.
  write_time = (kind == RESET_AT_CTRL) ? 1300.0 : 0.0;
  earliest = $realtime + 100.0 + ((beats * VID_PERIOD > write_time - offset_ns) ? beats * VID_PERIOD
                                                                                : write_time - offset_ns);
  edge_time = vid_rise_time + VID_PERIOD * $ceil((earliest - vid_rise_time) / VID_PERIOD);
  action = edge_time + offset_ns;

  video_release_mode = 3;
  video_release_ns = edge_time - (beats - 1) * VID_PERIOD;
  video_hold = 1'b0;

  if (kind == RESET_AT_RST_N) begin
    #(action - $realtime);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    h_blank = 64;
    v_blank = 8;
  end else begin
    #(action - 1200.0 - $realtime);
    spi_write_pair(REG_CTRL, {12'd0, set_bits}, {12'd0, clear_bits}, length_ns);
    if (set_bits[3] || clear_bits[3])
      display_gap_allowed = 1'b1;
  end
endtask

// A write frame that is already running when rst_n rises must be ignored.
task automatic spi_across_reset(input logic [6:0] address, input logic [15:0] data);
  logic [7:0] command;
  command = {1'b0, address};
  spi_select();
  for (int i = 0; i < 3; i++)
    spi_quiet_bit(1'b1, 1'b0, "before reset");
  rst_n = 1'b0;
  video_abort = video_busy;
  for (int i = 0; i < 20; i++)
    spi_quiet_bit(1'b0, 1'b0, "in reset");
  rst_n = 1'b1;
  for (int i = 7; i >= 0; i--)
    spi_quiet_bit(command[i], 1'b0, "after reset");
  for (int i = 15; i >= 0; i--)
    spi_quiet_bit(data[i], 1'b0, "after reset");
  spi_deselect();
  h_blank = 64;
  v_blank = 8;
endtask

// The program goes on after_ns after rst_n rises, so that the next SPI frame
// starts exactly then.
task automatic pulse_rst_n(input int low_ns, input bit abort, input int after_ns);
  #($urandom_range(0, 1000) / 100.0);
  rst_n = 1'b0;
  if (abort)
    video_abort = video_busy;
  #(low_ns);
  rst_n = 1'b1;
  h_blank = 64;
  v_blank = 8;
  #(after_ns);
endtask

task automatic display_stop();
  int frames;
  while (in_frame)
    @(posedge clk_core);
  frames = frame_count;
  wait_core(6 * (256 + h_blank));
  if (frame_count != frames)
    fail("a frame started after disp_en fell");
endtask

task automatic display_start();
  int frames;
  realtime start;
  frames = frame_count;
  start = $realtime;
  while (!(frame_count != frames || $realtime - start > 4.0 * (256 + h_blank) * period_ns))
    @(posedge clk_core);
  if (frame_count == frames)
    fail("no frame started after disp_en rose");
  else if ($realtime - start > (2.0 * (256 + h_blank) + 100.0) * period_ns)
    fail($sformatf("the first frame started %0.0f ns after disp_en rose", $realtime - start));
  display_gap_allowed = 1'b0;
endtask

task automatic run_program();
  logic [63:0] word;
  logic [7:0] op;
  logic [15:0] value;
  realtime command_time;
  int frames;

  for (int i = 0; i < 8192; i++)
    program_words[i] = '0;
  $readmemh($sformatf("tests/cases/%s.hex", test_name), program_words);
  if (program_words[0] === '0) begin
    fail($sformatf("no program for test %s", test_name));
    return;
  end

  for (int pc = 0; pc < 8192; pc++) begin
    word = program_words[pc];
    op = word[63:56];
    case (op)
      OP_END:
        return;
      OP_STEP: begin
        step_number = int'(word[15:0]);
        $display("[%0t] %s step %0d", $time, test_name, step_number);
      end
      OP_SPOKE: begin
        video_queue.push_back(word);
        spokes_pushed++;
      end
      OP_WRITE:
        write_register(word[38:32], word[15:0], word[40], word[55:48] == 0 ? 16 : int'(word[55:48]));
      OP_READ: begin
        spi_read(word[54:48], value, command_time);
        last_read[word[54:48]] = value;
        if (word[31:16] != word[15:0])
          $display("[%0t] register %02h reads %04h (allowed %04h %s %04h under mask %04h)", $time, word[54:48],
                   value, word[31:16], word[55] ? "or" : "..", word[15:0], word[47:32]);
        if (word[55] ? (value & word[47:32]) != word[31:16] && (value & word[47:32]) != word[15:0]
                     : (value & word[47:32]) < word[31:16] || (value & word[47:32]) > word[15:0])
          fail($sformatf("register %02h reads %04h, expected %04h %s %04h under mask %04h", word[54:48], value,
                         word[31:16], word[55] ? "or" : "..", word[15:0], word[47:32]));
      end
      OP_POLL:
        poll_register(word[54:48], word[47:32], word[15:0], int'(word[31:16]));
      OP_WAIT_IDLE:
        wait_idle();
      OP_CHECK_FRAME:
        check_frame(int'(word[15:0]), int'(word[31:16]));
      OP_TABLE:
        spi_table_burst(word[0]);
      OP_DELAY:
        #(real'(word[31:0]) + real'($urandom_range(0, int'(word[47:32]))));
      OP_VID_WAIT:
        while (!(video_queue.size() == 0 && !video_busy))
          @(posedge clk_core);
      OP_VID_AT:
        while (!(video_spoke > int'(word[31:16])
              || (video_spoke == int'(word[31:16]) && video_beat >= int'(word[15:0]))))
          @(posedge clk_core);
      OP_VID_HOLD: begin
        video_release_wait = int'(word[15:8]);
        video_release_mode = int'(word[17:16]);
        video_release_ns = real'(word[47:32]);
        video_release_issued = $realtime;
        video_hold = word[0];
      end
      OP_RSTN:
        pulse_rst_n(int'(word[31:0]), word[32], int'(word[47:40]));
      OP_WAIT_FRAME: begin
        if (!word[32]) begin
          frames = frame_count;
          while (frame_count == frames)
            @(posedge clk_core);
        end
        while (!(line_index >= int'(word[15:0]) || !in_frame))
          @(posedge clk_core);
      end
      OP_MEASURE:
        measure_wedges(int'(word[15:0]), int'(word[31:16]));
      OP_SPI_ACROSS_RESET:
        spi_across_reset(word[38:32], word[15:0]);
      OP_IRQ: begin
        wait_core(20);
        if (irq !== word[0])
          fail($sformatf("irq is %b, expected %b", irq, word[0]));
      end
      OP_DISP: begin
        if (word[1:0] == 2'd1)
          display_stop();
        else
          display_start();
      end
      OP_TEST_MODE_WRITE:
        test_mode_write(word[38:32], word[15:0]);
      OP_COUNTER_VIEW:
        read_counter_across_step(word[38:32], word[15:0], int'(word[31:16]));
      OP_WRITE_IN_SPOKE:
        write_in_spoke(word[38:32], word[15:0]);
      OP_FAN_MARK:
        fan_mark(word[16], int'(word[15:0]));
      OP_RESET_AT:
        reset_at(int'(word[49:48]), int'($signed(word[47:32])), int'(word[31:16]), word[7:4], word[3:0]);
      OP_SAME: begin
        spi_read(word[6:0], value, command_time);
        if (value !== last_read[word[6:0]] + word[31:16]
            && !(word[32] && word[31:16] != 0 && value === last_read[word[6:0]] + word[31:16] - 16'd1))
          fail($sformatf("register %02h went from %04h to %04h, expected a rise of %0d%s", word[6:0],
                         last_read[word[6:0]], value, word[31:16], word[32] ? " or one less" : ""));
        last_read[word[6:0]] = value;
      end
      default:
        fail($sformatf("unknown operation %h at %0d", op, pc));
    endcase
  end
endtask

// rst_n is low from the start and is released once before the program runs,
// so that its first pulse gives every asynchronous reset a falling edge,
// which two-state simulation needs for flops on gated clocks.
initial begin
  #1000;
  rst_n = 1'b1;
  #300;
  run_program();
  finish_run();
end
