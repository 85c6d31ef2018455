// Winnipeg-PSC chip testbench: runs a program from tests/cases and checks the ports
`timescale 1ns / 1ps

module psc_chip_tb;

  // chip ports
  logic       clk_core = 1'b0;
  logic       rst_n = 1'b0;
  logic       vid_clk = 1'b0;
  logic [7:0] vid_data = 8'h00;
  logic       vid_valid = 1'b0;
  logic       vid_spoke_start = 1'b0;
  wire        disp_clk;
  wire  [7:0] disp_data;
  wire        disp_valid;
  wire        disp_line_start;
  wire        disp_frame_start;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire  [3:0] scan_out;

  psc_chip dut (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .vid_clk          (vid_clk),
    .vid_data         (vid_data),
    .vid_valid        (vid_valid),
    .vid_spoke_start  (vid_spoke_start),
    .disp_clk         (disp_clk),
    .disp_data        (disp_data),
    .disp_valid       (disp_valid),
    .disp_line_start  (disp_line_start),
    .disp_frame_start (disp_frame_start),
    .spi_sck          (spi_sck),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .irq              (irq),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  `include "psc_chip_tb_defs.svh"

  // run setup
  real   period_ns = 11.111;
  string test_name = "workload";
  int    errors = 0;
  int    step_number = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("[%0t] ERROR (%s, step %0d): %s", $time, test_name, step_number, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("[%0t] %s: all checks passed", $time, test_name);
      $display("BENCH PASS");
    end else begin
      $display("[%0t] %s: %0d errors", $time, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks: vid_clk starts at an odd phase to the core clock
  initial begin
    #1;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.7;
    forever #(VID_PERIOD / 2.0) vid_clk = ~vid_clk;
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  `include "psc_chip_tb_spi.svh"
  `include "psc_chip_tb_video.svh"
  `include "psc_chip_tb_display.svh"
  `include "psc_chip_tb_program.svh"

endmodule
