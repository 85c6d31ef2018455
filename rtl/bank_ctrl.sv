// Bank controller: the per-bank half of the frame bank pipeline, placed in
// the channel in front of its SRAM. A request from the xbar bus is registered
// here and drives the SRAM, its read data is captured straight off the SRAM
// pins, and read-modify-writes are blended in one cycle and written back two
// edges after the capture. The blend takes the newest write to the same word
// that the SRAM sampled after the read (write register first, then the word
// written at the previous edge), so updates and decays on one word always
// apply in the order the bank accepted them.
module bank_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic [1:0]  req_op,
  input  logic [10:0] req_word,
  input  logic [63:0] req_data,

  output logic        rd_valid,
  output logic [63:0] rd_data,

  output logic        mem_en,
  output logic        mem_we,
  output logic [10:0] mem_addr,
  output logic [63:0] mem_din,
  input  logic [63:0] mem_dout
);

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_MAX   = 2'd1;
  localparam logic [1:0] OP_DECAY = 2'd2;

  // request register
  logic        request_valid;
  logic [1:0]  request_op;
  logic [10:0] request_word;
  logic [63:0] request_data;

  // SRAM access stage
  logic        access_valid;
  logic [1:0]  access_op;
  logic [10:0] access_word;
  logic [63:0] access_data;

  // capture stage
  logic        capture_valid;
  logic [1:0]  capture_op;
  logic [10:0] capture_word;
  logic [63:0] capture_data;
  logic [63:0] read_data;

  // write register and the word written at the previous edge
  logic        write_valid;
  logic [10:0] write_word;
  logic [63:0] write_data;
  logic        written_valid;
  logic [10:0] written_word;
  logic [63:0] written_data;

  logic [63:0] base_data;
  logic [63:0] blend_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
      write_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
      access_valid <= request_valid && !write_valid;
      capture_valid <= access_valid;
      write_valid <= capture_valid && capture_op != OP_READ;
      written_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_op <= req_op;
    request_word <= req_word;
    request_data <= req_data;

    access_op <= request_op;
    access_word <= request_word;
    access_data <= request_data;

    capture_op <= access_op;
    capture_word <= access_word;
    capture_data <= access_data;

    write_word <= capture_word;
    write_data <= blend_data;

    written_word <= write_word;
    written_data <= write_data;
  end

  // Read capture sits at the DOUT pins with nothing in front. Clock to DOUT
  // leaves about 1 ns, so the flops load every cycle and are qualified later.
  always_ff @(posedge clk) begin
    read_data <= mem_dout;
  end

  // SRAM port, write wins
  assign mem_en = write_valid || request_valid;
  assign mem_we = write_valid;
  assign mem_addr = write_valid ? write_word : request_word;
  assign mem_din = write_data;

  // scan-out read return
  assign rd_valid = capture_valid && capture_op == OP_READ;
  assign rd_data = read_data;

  // forwarding
  always_comb begin
    if (write_valid && write_word == capture_word) begin
      base_data = write_data;
    end else if (written_valid && written_word == capture_word) begin
      base_data = written_data;
    end else begin
      base_data = read_data;
    end
  end

  // blend
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      logic [3:0] pixel;
      logic [3:0] update;
      logic [4:0] decayed;
      pixel = base_data[4*n +: 4];
      update = capture_data[4*n +: 4];
      decayed = {1'b0, pixel} - {1'b0, capture_data[3:0]};
      case (capture_op)
        OP_MAX:   blend_data[4*n +: 4] = (update > pixel) ? update : pixel;
        OP_DECAY: blend_data[4*n +: 4] = decayed[4] ? 4'd0 : decayed[3:0];
        default:  blend_data[4*n +: 4] = 4'd0;
      endcase
    end
  end

  // The xbar leaves the slot of every write free
  assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && request_valid));

endmodule
