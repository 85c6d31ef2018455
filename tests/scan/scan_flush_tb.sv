// Scan flush of the psc_chip netlist: a random pattern through every chain
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 4;
  localparam int CHECKED_BITS = 512;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
  logic       vid_clk = 1'b0;
  logic [7:0] vid_data = 8'd0;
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
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic [3:0] scan_in = 4'd0;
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

  // Shift clock of 25 MHz
  always #20 clk_core = ~clk_core;

  int unsigned length [CHAINS];
  bit          sent [CHAINS][$];
  int unsigned checked [CHAINS];
  int unsigned errors;
  int unsigned cycles;
  bit          bit_in;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "FAIL no length given for chain %0d", chain);
      if (length[chain] > cycles)
        cycles = length[chain];
    end
    cycles += CHECKED_BITS;

    // The bit applied after rising edge t leaves the chain after edge t + length.
    for (int unsigned t = 0; t < cycles; t++) begin
      @(posedge clk_core);
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= length[chain]) begin
          if (scan_out[chain] !== sent[chain][t - length[chain]]) begin
            if (errors < 10)
              $display("mismatch chain %0d cycle %0d: out %b, sent %b", chain, t, scan_out[chain],
                       sent[chain][t - length[chain]]);
            errors++;
          end
          checked[chain]++;
        end
        bit_in = 1'($urandom);
        sent[chain].push_back(bit_in);
        scan_in[chain] = bit_in;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d length %0d bits checked %0d", chain, length[chain], checked[chain]);
    if (errors != 0)
      $fatal(1, "FAIL scan flush: %0d mismatches", errors);
    $display("PASS scan flush of %0d chains", CHAINS);
    $finish;
  end

endmodule
