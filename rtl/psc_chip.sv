// Winnipeg-PSC chip: pad ring cells and the core
module psc_chip (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        vid_clk,
  input  wire  [7:0] vid_data,
  input  wire        vid_valid,
  input  wire        vid_spoke_start,
  output wire        disp_clk,
  output wire  [7:0] disp_data,
  output wire        disp_valid,
  output wire        disp_line_start,
  output wire        disp_frame_start,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire  [3:0] scan_in,
  output wire  [3:0] scan_out
);

  // core side of the pads
  logic       core_clk_core;
  logic       core_rst_n;
  logic       core_vid_clk;
  logic [7:0] core_vid_data;
  logic       core_vid_valid;
  logic       core_vid_spoke_start;
  logic       core_disp_clk;
  logic [7:0] core_disp_data;
  logic       core_disp_valid;
  logic       core_disp_line_start;
  logic       core_disp_frame_start;
  logic       core_spi_sck;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_spi_miso;
  logic       core_irq;
  logic       core_scan_en;
  logic       core_test_mode;
  logic [3:0] core_scan_in;
  logic [3:0] core_scan_out;

  // Signal pads. They are kept so that the scan input pads, which have no
  // load until scan insertion, stay in the netlist.
  (* keep *) sg13g2_IOPadIn u_pad_clk_core (
    .pad(clk_core),
    .p2c(core_clk_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(core_rst_n)
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_clk (
    .pad(vid_clk),
    .p2c(core_vid_clk)
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_data0 (
    .pad(vid_data[0]),
    .p2c(core_vid_data[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_data1 (
    .pad(vid_data[1]),
    .p2c(core_vid_data[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_data2 (
    .pad(vid_data[2]),
    .p2c(core_vid_data[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_data3 (
    .pad(vid_data[3]),
    .p2c(core_vid_data[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_data4 (
    .pad(vid_data[4]),
    .p2c(core_vid_data[4])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_data5 (
    .pad(vid_data[5]),
    .p2c(core_vid_data[5])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_data6 (
    .pad(vid_data[6]),
    .p2c(core_vid_data[6])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_data7 (
    .pad(vid_data[7]),
    .p2c(core_vid_data[7])
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_valid (
    .pad(vid_valid),
    .p2c(core_vid_valid)
  );

  (* keep *) sg13g2_IOPadIn u_pad_vid_spoke_start (
    .pad(vid_spoke_start),
    .p2c(core_vid_spoke_start)
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_disp_clk (
    .pad(disp_clk),
    .c2p(core_disp_clk)
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_disp_data0 (
    .pad(disp_data[0]),
    .c2p(core_disp_data[0])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_disp_data1 (
    .pad(disp_data[1]),
    .c2p(core_disp_data[1])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_disp_data2 (
    .pad(disp_data[2]),
    .c2p(core_disp_data[2])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_disp_data3 (
    .pad(disp_data[3]),
    .c2p(core_disp_data[3])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_disp_data4 (
    .pad(disp_data[4]),
    .c2p(core_disp_data[4])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_disp_data5 (
    .pad(disp_data[5]),
    .c2p(core_disp_data[5])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_disp_data6 (
    .pad(disp_data[6]),
    .c2p(core_disp_data[6])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_disp_data7 (
    .pad(disp_data[7]),
    .c2p(core_disp_data[7])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_disp_valid (
    .pad(disp_valid),
    .c2p(core_disp_valid)
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_disp_line_start (
    .pad(disp_line_start),
    .c2p(core_disp_line_start)
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_disp_frame_start (
    .pad(disp_frame_start),
    .c2p(core_disp_frame_start)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_sck (
    .pad(spi_sck),
    .p2c(core_spi_sck)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(core_spi_cs_n)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(core_spi_mosi)
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(core_spi_miso)
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_irq (
    .pad(irq),
    .c2p(core_irq)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(core_scan_en)
  );

  (* keep *) sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(core_test_mode)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in0 (
    .pad(scan_in[0]),
    .p2c(core_scan_in[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in1 (
    .pad(scan_in[1]),
    .p2c(core_scan_in[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in2 (
    .pad(scan_in[2]),
    .p2c(core_scan_in[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in3 (
    .pad(scan_in[3]),
    .p2c(core_scan_in[3])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_scan_out0 (
    .pad(scan_out[0]),
    .c2p(core_scan_out[0])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_scan_out1 (
    .pad(scan_out[1]),
    .c2p(core_scan_out[1])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_scan_out2 (
    .pad(scan_out[2]),
    .c2p(core_scan_out[2])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_scan_out3 (
    .pad(scan_out[3]),
    .c2p(core_scan_out[3])
  );

  // Supply pads. The flow connects the supply pins of every pad, so none is
  // tied here.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd5 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd6 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd7 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss5 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss6 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss7 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd3 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss3 ();

  psc_core u_core (
    .clk_core(core_clk_core),
    .rst_n(core_rst_n),
    .vid_clk(core_vid_clk),
    .vid_data(core_vid_data),
    .vid_valid(core_vid_valid),
    .vid_spoke_start(core_vid_spoke_start),
    .disp_clk(core_disp_clk),
    .disp_data(core_disp_data),
    .disp_valid(core_disp_valid),
    .disp_line_start(core_disp_line_start),
    .disp_frame_start(core_disp_frame_start),
    .spi_sck(core_spi_sck),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .spi_miso(core_spi_miso),
    .irq(core_irq),
    .scan_en(core_scan_en),
    .test_mode(core_test_mode),
    .scan_in(core_scan_in),
    .scan_out(core_scan_out)
  );

endmodule
