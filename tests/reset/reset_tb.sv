// Four-state reset check of psc_chip: every control output must be 0 or 1 after rst_n
`timescale 1ns / 1ps

module reset_tb;

  localparam realtime CORE_HALF = 5.5555;
  localparam realtime VID_HALF = 10.0;
  localparam realtime SPI_HALF = 25.0;
  localparam realtime RESET_LENGTH = 1000.0;
  localparam realtime READY_TIME = 100.0;
  localparam realtime CLEAR_LIMIT = 250000.0;
  localparam realtime DISPLAY_LIMIT = 30000.0;
  localparam int      WORDS = 2048;

  // Every input starts unknown. Only the clocks, rst_n, spi_cs_n, spi_sck,
  // test_mode and scan_en are given levels, and vid_valid gets one when the
  // video port leaves its reset. Data stays unknown wherever the interface
  // allows it, so that a register without reset that takes it shows up.
  logic       clk_core;
  logic       rst_n;
  logic       vid_clk;
  logic [7:0] vid_data;
  logic       vid_valid;
  logic       vid_spoke_start;
  wire        disp_clk;
  wire  [7:0] disp_data;
  wire        disp_valid;
  wire        disp_line_start;
  wire        disp_frame_start;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        irq;
  logic       scan_en;
  logic       test_mode;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  psc_chip dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .vid_clk         (vid_clk),
    .vid_data        (vid_data),
    .vid_valid       (vid_valid),
    .vid_spoke_start (vid_spoke_start),
    .disp_clk        (disp_clk),
    .disp_data       (disp_data),
    .disp_valid      (disp_valid),
    .disp_line_start (disp_line_start),
    .disp_frame_start(disp_frame_start),
    .spi_sck         (spi_sck),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .irq             (irq),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic report(input string item, input bit ok, input string detail);
    if (ok)
      passed++;
    else
      failed++;
    $display("RESET %-4s %-18s %s", ok ? "ok" : "FAIL", item, detail);
  endtask

  // output monitor
  localparam int OUTPUTS = 8;

  string   output_name [OUTPUTS] = '{"disp_clk", "disp_data", "disp_valid", "disp_line_start",
                                     "disp_frame_start", "spi_miso", "irq", "scan_out"};
  int      output_width [OUTPUTS] = '{1, 8, 1, 1, 1, 1, 1, 4};
  bit      monitor_on = 0;
  bit      display_on = 0;
  bit      read_data_bits = 0;
  int      samples = 0;
  int      unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string   first_value [OUTPUTS];
  int      level_count [OUTPUTS];
  string   first_level [OUTPUTS];

  function automatic logic [7:0] output_value(input int index);
    case (index)
      0: return {7'd0, disp_clk};
      1: return disp_data;
      2: return {7'd0, disp_valid};
      3: return {7'd0, disp_line_start};
      4: return {7'd0, disp_frame_start};
      5: return {7'd0, spi_miso};
      6: return {7'd0, irq};
      default: return {4'd0, scan_out};
    endcase
  endfunction

  // Levels that the specification fixes: no valid pixels and zero data
  // before the display is enabled, zero pixels after the clear pass, no
  // interrupt while IRQ_ENABLE is 0, spi_miso 0 outside read data and the
  // scan outputs 0 outside scan.
  function automatic bit level_expected(input int index, input logic [7:0] value);
    case (index)
      1: return value == 8'd0;
      2, 3, 4: return display_on || value == 8'd0;
      5: return read_data_bits || value == 8'd0;
      6, 7: return value == 8'd0;
      default: return 1'b1;
    endcase
  endfunction

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
      level_count[i] = 0;
    end
  end

  always @(clk_core) begin
    #1;
    if (monitor_on) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        logic [7:0] value;
        string text;
        value = output_value(i);
        if ($isunknown(value)) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = $realtime;
            text = $sformatf("%b", value);
            first_value[i] = text.substr(8 - output_width[i], 7);
          end
          unknown_count[i]++;
        end else if (!level_expected(i, value)) begin
          if (level_count[i] == 0)
            first_level[i] = $sformatf("%0h at %.1f ns", value, $realtime);
          level_count[i]++;
        end
      end
    end
  end

  // clocks
  initial begin
    #3;
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    #7.3;
    vid_clk = 1'b0;
    forever #(VID_HALF) vid_clk = ~vid_clk;
  end

  // SPI host, mode 0, miso sampled just before each rising edge
  task automatic spi_bit(input logic mosi, output logic miso);
    spi_mosi = mosi;
    #(SPI_HALF);
    miso = spi_miso;
    spi_sck = 1'b1;
    #(SPI_HALF);
    spi_sck = 1'b0;
  endtask

  // The host leaves spi_mosi unknown after the command byte of a read.
  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [7:0] command;
    logic miso;
    command = {1'b1, address};
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int i = 7; i >= 0; i--)
      spi_bit(command[i], miso);
    read_data_bits = 1'b1;
    spi_bit(1'bx, miso);
    for (int i = 15; i >= 0; i--) begin
      spi_bit(1'bx, miso);
      data[i] = miso;
    end
    spi_mosi = 1'bx;
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    read_data_bits = 1'b0;
    #(2 * SPI_HALF);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [23:0] bits;
    logic miso;
    bits = {1'b0, address, data};
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int i = 23; i >= 0; i--)
      spi_bit(bits[i], miso);
    spi_mosi = 1'bx;
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(2 * SPI_HALF);
  endtask

  // Register reset values from the interface specification. STATUS and
  // IRQ_STATUS move with the clear pass, and SINE_DATA has no read value.
  function automatic bit reset_fixed(input logic [6:0] address);
    return address != 7'h02 && address != 7'h03 && address != 7'h0B;
  endfunction

  function automatic logic [15:0] reset_value(input logic [6:0] address);
    case (address)
      7'h00: return 16'h5053;
      7'h05: return 16'h0400;
      7'h06: return 16'h0010;
      7'h0C: return 16'h0040;
      7'h0D: return 16'h0008;
      default: return (address > 7'h10 && address < 7'h20) ? 16'(16 * (address - 7'h10)) : 16'h0000;
    endcase
  endfunction

  // frame bank words that are unknown, or with zero set, words that are 0
  function automatic int count_words(input int bank, input bit zero);
    int count;
    count = 0;
    for (int word = 0; word < WORDS; word++) begin
      logic [63:0] value;
      case (bank)
        0: value = dut.u_core.u_bank[0].u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
        1: value = dut.u_core.u_bank[1].u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
        2: value = dut.u_core.u_bank[2].u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
        3: value = dut.u_core.u_bank[3].u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
        4: value = dut.u_core.u_bank[4].u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
        5: value = dut.u_core.u_bank[5].u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
        6: value = dut.u_core.u_bank[6].u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
        default: value = dut.u_core.u_bank[7].u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
      endcase
      if (zero ? value === 64'd0 : $isunknown(value))
        count++;
    end
    return count;
  endfunction

  // display lines after disp_en
  int frame_starts = 0;
  int line_starts = 0;
  int valid_pairs = 0;

  always @(posedge disp_clk) begin
    if (display_on && disp_valid === 1'b1) begin
      valid_pairs++;
      if (disp_line_start === 1'b1)
        line_starts++;
      if (disp_frame_start === 1'b1)
        frame_starts++;
    end
  end

  // stimulus
  realtime release_time;

  initial begin
    logic [15:0] value;
    int reads_unknown;
    int reads_wrong;
    int banks_unknown;
    int banks_cleared;
    string detail;
    realtime start;

    // Chip reset for its minimum length with every clock running. The
    // video port stays unknown, as a radar in mid-spoke would be.
    #3;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;
    #(READY_TIME);
    monitor_on = 1'b1;
    #(RESET_LENGTH - READY_TIME + 0.7);
    rst_n = 1'b1;
    release_time = $realtime;
    banks_unknown = 0;
    for (int bank = 0; bank < 8; bank++)
      banks_unknown += count_words(bank, 1'b0);

    // The tail of the spoke cut by the reset runs on, then the port goes quiet.
    @(posedge vid_clk);
    #(VID_HALF);
    vid_valid = 1'b1;
    vid_spoke_start = 1'b0;
    repeat (100) @(posedge vid_clk);
    #(VID_HALF);
    vid_valid = 1'b0;
    vid_spoke_start = 1'bx;

    // every register address after reset
    wait ($realtime >= release_time + READY_TIME);
    reads_unknown = 0;
    reads_wrong = 0;
    for (int address = 0; address < 32; address++) begin
      spi_read(7'(address), value);
      if ($isunknown(value)) begin
        reads_unknown++;
        $display("RESET      register 0x%02h reads %b", address, value);
      end else if (reset_fixed(7'(address)) && value !== reset_value(7'(address))) begin
        reads_wrong++;
        $display("RESET      register 0x%02h reads 0x%04h, reset value 0x%04h", address, value,
                 reset_value(7'(address)));
      end
    end
    report("register reads", reads_unknown == 0 && reads_wrong == 0,
           $sformatf("32 addresses, %0d unknown, %0d not at reset value", reads_unknown, reads_wrong));

    // clear pass
    start = $realtime;
    value = 16'd0;
    while (value[0] !== 1'b1 && $realtime < start + CLEAR_LIMIT) begin
      #(10000.0);
      spi_read(7'h02, value);
    end
    if (value[0] === 1'b1)
      detail = $sformatf("STATUS.clear_done read at %.1f us", $realtime / 1000.0);
    else
      detail = $sformatf("STATUS reads %b after %.0f us", value, CLEAR_LIMIT / 1000.0);
    report("clear pass", value[0] === 1'b1, detail);

    // The words must be unknown at the release, or the check after the clear says nothing.
    banks_cleared = 0;
    for (int bank = 0; bank < 8; bank++)
      banks_cleared += count_words(bank, 1'b1);
    report("frame banks", banks_unknown == 8 * WORDS && banks_cleared == 8 * WORDS,
           $sformatf("%0d of %0d words unknown at release, %0d zero after the clear pass", banks_unknown,
                     8 * WORDS, banks_cleared));

    // first lines of the first frame
    spi_write(7'h01, 16'h0008);
    display_on = 1'b1;
    start = $realtime;
    while (line_starts < 3 && $realtime < start + DISPLAY_LIMIT)
      #(100.0);
    #(100.0);
    report("display start", frame_starts == 1 && line_starts >= 3 && valid_pairs >= 512,
           $sformatf("%0d frame starts, %0d line starts, %0d valid pairs", frame_starts, line_starts,
                     valid_pairs));

    // outputs over the whole run
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] != 0)
        detail = $sformatf("%s at %.1f ns, unknown in %0d of %0d samples", first_value[i], first_unknown[i],
                           unknown_count[i], samples);
      else if (level_count[i] != 0)
        detail = $sformatf("%s, off its level in %0d of %0d samples", first_level[i], level_count[i], samples);
      else
        detail = $sformatf("known in %0d samples", samples);
      report(output_name[i], unknown_count[i] == 0 && level_count[i] == 0, detail);
    end

    $display("reset: %0d passed, %0d failed", passed, failed);
    $display("RESET %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
