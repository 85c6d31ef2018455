// SPI slave, mode 0. The frame logic is cleared while spi_cs_n is high, so it
// needs no clock to reset and counts from the first edge of every frame. A
// write commits each complete group of 16 data bits through a toggle and held
// address and data, which only rst_n clears. A read loads the register value
// at the turnaround edge and shifts it out on the following rising edges.
module spi_if (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        armed,
  output logic        frame_active,

  output logic        wr_toggle,
  output logic [6:0]  wr_addr,
  output logic [15:0] wr_data,
  output logic [6:0]  rd_addr,
  input  logic [15:0] rd_data
);

  // spi_cs_n is held off the clear in test mode, so scan shift does not
  // depend on its level.
  logic frame_rst_n;

  assign frame_rst_n = rst_n & (~spi_cs_n | test_mode);

  // Frame flag for csr, set at the first rising edge of a frame. Only spi_cs_n
  // clears it, because a frame that clocked bits before rst_n rose must keep
  // it set to its end, so that csr does not arm inside that frame.
  logic active_rst_n;

  assign active_rst_n = ~spi_cs_n | test_mode;

  always_ff @(posedge spi_sck or negedge active_rst_n) begin
    if (!active_rst_n)
      frame_active <= 1'b0;
    else
      frame_active <= 1'b1;
  end

  // frame logic
  logic [2:0]  command_count;
  logic        command_done;
  logic [7:0]  command;
  logic [3:0]  data_count;
  logic [14:0] data_shift;
  logic        read_done;
  logic [14:0] read_shift;
  logic        read_frame;
  logic        write_commit;

  assign read_frame   = command_done & command[7] & armed & ~read_done;
  assign write_commit = command_done & ~command[7] & armed & (data_count == 4'd15);
  assign rd_addr      = command[6:0];

  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      command_count <= 3'd0;
      command_done  <= 1'b0;
      command       <= 8'd0;
      data_count    <= 4'd0;
      data_shift    <= 15'd0;
      read_done     <= 1'b0;
    end else if (!command_done) begin
      command       <= {command[6:0], spi_mosi};
      command_count <= command_count + 3'd1;
      command_done  <= (command_count == 3'd7);
    end else begin
      data_count <= data_count + 4'd1;
      data_shift <= {data_shift[13:0], spi_mosi};
      if (data_count == 4'd15)
        read_done <= 1'b1;
    end
  end

  // read shift
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso   <= 1'b0;
      read_shift <= 15'd0;
    end else if (read_frame && data_count == 4'd0) begin
      spi_miso   <= rd_data[15];
      read_shift <= rd_data[14:0];
    end else if (read_frame) begin
      spi_miso   <= read_shift[14];
      read_shift <= {read_shift[13:0], 1'b0};
    end else begin
      spi_miso <= 1'b0;
    end
  end

  // write commit
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      wr_toggle <= 1'b0;
      wr_addr   <= 7'd0;
      wr_data   <= 16'd0;
    end else if (write_commit) begin
      wr_toggle <= ~wr_toggle;
      wr_addr   <= command[6:0];
      wr_data   <= {data_shift, spi_mosi};
    end
  end

endmodule
