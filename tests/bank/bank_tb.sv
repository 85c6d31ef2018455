// Frame bank pipeline bench: xbar, eight bank_ctrl and frame_bank, forwarding and latency
`timescale 1ns / 1ps

module bank_tb;

  localparam int LANES = 2;
  localparam int BANKS = 8;
  localparam real PERIOD = 11.111;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_MAX = 2'd1;
  localparam logic [1:0] OP_DECAY = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [LANES-1:0]       upd_valid = '0;
  logic [LANES-1:0][2:0]  upd_bank = '0;
  logic [LANES-1:0][10:0] upd_word = '0;
  logic [LANES-1:0][63:0] upd_data = '0;
  logic                   upd_stall;
  logic                   dec_valid = 1'b0;
  logic [2:0]             dec_bank = '0;
  logic [10:0]            dec_word = '0;
  logic                   dec_op = 1'b0;
  logic [3:0]             dec_step = '0;
  logic                   dec_ready;
  logic                   so_valid = 1'b0;
  logic [2:0]             so_bank = '0;
  logic [10:0]            so_word = '0;
  logic                   so_ready;
  logic                   ret_valid;
  logic [63:0]            ret_data;

  logic [7:0]             req_valid;
  logic [7:0][1:0]        req_op;
  logic [7:0][10:0]       req_word;
  logic [7:0][63:0]       req_data;
  logic [7:0]             rd_valid;
  logic [7:0][63:0]       rd_data;
  logic [7:0]             mem_en;
  logic [7:0]             mem_we;
  logic [7:0][10:0]       mem_addr;
  logic [7:0][63:0]       mem_din;
  logic [7:0][63:0]       mem_dout;

  xbar #(.LANES(LANES)) u_xbar (
    .clk       (clk),
    .rst_n     (rst_n),
    .upd_valid (upd_valid),
    .upd_bank  (upd_bank),
    .upd_word  (upd_word),
    .upd_data  (upd_data),
    .upd_stall (upd_stall),
    .dec_valid (dec_valid),
    .dec_bank  (dec_bank),
    .dec_word  (dec_word),
    .dec_op    (dec_op),
    .dec_step  (dec_step),
    .dec_ready (dec_ready),
    .so_valid  (so_valid),
    .so_bank   (so_bank),
    .so_word   (so_word),
    .so_ready  (so_ready),
    .ret_valid (ret_valid),
    .ret_data  (ret_data),
    .req_valid (req_valid),
    .req_op    (req_op),
    .req_word  (req_word),
    .req_data  (req_data),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank_ctrl u_ctrl (
      .clk       (clk),
      .rst_n     (rst_n),
      .req_valid (req_valid[b]),
      .req_op    (req_op[b]),
      .req_word  (req_word[b]),
      .req_data  (req_data[b]),
      .rd_valid  (rd_valid[b]),
      .rd_data   (rd_data[b]),
      .mem_en    (mem_en[b]),
      .mem_we    (mem_we[b]),
      .mem_addr  (mem_addr[b]),
      .mem_din   (mem_din[b]),
      .mem_dout  (mem_dout[b])
    );

    frame_bank u_bank (
      .clk      (clk),
      .mem_en   (mem_en[b]),
      .mem_we   (mem_we[b]),
      .mem_addr (mem_addr[b]),
      .mem_din  (mem_din[b]),
      .mem_dout (mem_dout[b])
    );
  end

  initial begin
    #1;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("[%0t] ERROR: %s", $time, message);
  endtask

  // Sequential reference: every read-modify-write in the order the xbar put
  // it on the bank's bus, which is the order the bank accepts it.
  logic [63:0] reference [BANKS][2048];
  bit          known [BANKS][2048];

  function automatic logic [63:0] apply(input logic [63:0] word, input logic [1:0] op, input logic [63:0] data);
    logic [63:0] result;
    for (int n = 0; n < 16; n++) begin
      logic [3:0] pixel;
      pixel = word[4 * n +: 4];
      case (op)
        OP_MAX:   result[4 * n +: 4] = (data[4 * n +: 4] > pixel) ? data[4 * n +: 4] : pixel;
        OP_DECAY: result[4 * n +: 4] = (pixel > data[3:0]) ? pixel - data[3:0] : 4'd0;
        default:  result[4 * n +: 4] = 4'd0;
      endcase
    end
    return result;
  endfunction

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst_n && req_valid[b] && req_op[b] != OP_READ) begin
        if (req_op[b] == OP_CLEAR) begin
          reference[b][req_word[b]] = 64'h0;
          known[b][req_word[b]] = 1'b1;
        end else if (known[b][req_word[b]]) begin
          reference[b][req_word[b]] = apply(reference[b][req_word[b]], req_op[b], req_data[b]);
        end
      end
    end
  end

  // Edges so far; a process woken by an edge still reads the count before it
  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // inputs change just after a rising edge
  task automatic next();
    @(posedge clk);
    #1;
  endtask

  task automatic idle_inputs();
    upd_valid = '0;
    dec_valid = 1'b0;
    so_valid = 1'b0;
  endtask

  task automatic settle(input int cycles);
    idle_inputs();
    repeat (cycles) next();
  endtask

  task automatic update(input int bank, input int word, input logic [63:0] data);
    upd_valid = 2'b01;
    upd_bank[0] = 3'(bank);
    upd_word[0] = 11'(word);
    upd_data[0] = data;
  endtask

  task automatic decay(input int bank, input int word, input int step, input bit clear);
    dec_valid = 1'b1;
    dec_bank = 3'(bank);
    dec_word = 11'(word);
    dec_op = clear;
    dec_step = 4'(step);
  endtask

  // Scan-out read issued after edge 0: the data must be on the return bus
  // when edge 6 samples it, and not before.
  task automatic read_word(input int bank, input int word, output logic [63:0] data);
    int issued;
    idle_inputs();
    so_valid = 1'b1;
    so_bank = 3'(bank);
    so_word = 11'(word);
    issued = cycle;
    if (!so_ready)
      fail($sformatf("bank %0d not ready for a scan-out read while idle", bank));
    next();
    so_valid = 1'b0;
    while (!(ret_valid === 1'b1) && cycle + 1 - issued < 12)
      @(posedge clk);
    if (cycle + 1 - issued != 6)
      fail($sformatf("bank %0d: read returned at edge %0d, expected 6", bank, cycle + 1 - issued));
    data = ret_data;
    #1;
  endtask

  task automatic check_word(input int bank, input int word, input string what);
    logic [63:0] data;
    read_word(bank, word, data);
    if (data !== reference[bank][word])
      fail($sformatf("%s: bank %0d word %0d is %h, sequential order gives %h", what, bank, word, data,
                     reference[bank][word]));
  endtask

  // Update issued after edge 1 (the merge register): the SRAM samples its
  // write at edge 7.
  task automatic check_update_latency(input int bank, input int word, input logic [63:0] data);
    int issued;
    bit seen;
    idle_inputs();
    update(bank, word, data);
    issued = cycle - 1;
    next();
    idle_inputs();
    seen = 1'b0;
    while (!seen && cycle + 1 - issued < 14) begin
      @(posedge clk);
      if (mem_en[bank] && mem_we[bank] && mem_addr[bank] == 11'(word)) begin
        seen = 1'b1;
        if (cycle + 1 - issued != 7)
          fail($sformatf("bank %0d: update written at edge %0d, expected 7", bank, cycle + 1 - issued));
      end
    end
    if (!seen)
      fail($sformatf("bank %0d: update never written", bank));
    #1;
  endtask

  task automatic set_word(input int bank, input int word, input logic [63:0] data);
    decay(bank, word, 0, 1'b1);
    next();
    idle_inputs();
    repeat (3) next();
    update(bank, word, data);
    next();
    settle(10);
  endtask

  function automatic logic [63:0] pattern(input int seed);
    logic [63:0] data;
    for (int n = 0; n < 16; n++)
      data[4 * n +: 4] = 4'($urandom);
    return data;
  endfunction

  initial begin
    int word;
    int other;
    bit decay_taken;

    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < 2048; w++)
        known[b][w] = 1'b0;

    #100;
    rst_n = 1'b1;
    settle(4);

    for (int b = 0; b < BANKS; b++) begin
      word = 100 + 7 * b;
      other = word + 1;

      // latency
      set_word(b, word, 64'h0);
      check_update_latency(b, word, 64'h0123_4567_89AB_CDEF);
      settle(8);
      check_word(b, word, "latency");

      // case A: decay then update on one word in consecutive cycles
      set_word(b, word, 64'h9999_9999_9999_9999);
      decay(b, word, 2, 1'b0);
      next();
      dec_valid = 1'b0;
      update(b, word, 64'h3333_3333_3333_3333);
      next();
      settle(12);
      check_word(b, word, "decay then update");

      // case B: update, another word, update on the first word
      set_word(b, word, 64'h1111_2222_3333_4444);
      set_word(b, other, 64'h0);
      update(b, word, 64'h5000_0000_0000_0005);
      next();
      update(b, other, 64'h7777_7777_7777_7777);
      next();
      update(b, word, 64'h0600_0000_0000_0060);
      next();
      settle(12);
      check_word(b, word, "update, other word, update");
      check_word(b, other, "update, other word, update (other word)");

      // case B with a decay third: the decay must see the first update
      set_word(b, word, 64'h1111_1111_1111_1111);
      update(b, word, 64'h8888_0000_0000_0000);
      next();
      update(b, other, 64'h2222_2222_2222_2222);
      next();
      idle_inputs();
      decay(b, word, 3, 1'b0);
      next();
      settle(12);
      check_word(b, word, "update, other word, decay");

      // update then decay in consecutive cycles
      set_word(b, word, 64'h4444_4444_4444_4444);
      update(b, word, 64'h0000_0000_0000_00FF);
      next();
      idle_inputs();
      decay(b, word, 1, 1'b0);
      next();
      settle(12);
      check_word(b, word, "update then decay");
    end

    // random traffic on two words of every bank, both lanes, decays held until taken
    for (int b = 0; b < BANKS; b++) begin
      set_word(b, 40, pattern(b));
      set_word(b, 41, pattern(b + 8));
    end
    for (int i = 0; i < 4000; i++) begin
      // a decay is held until the xbar takes it, and no update joins it meanwhile
      if (!(dec_valid && !decay_taken)) begin
        idle_inputs();
        for (int k = 0; k < LANES; k++) begin
          if ($urandom_range(0, 2) == 0) begin
            upd_valid[k] = 1'b1;
            upd_bank[k] = 3'(4 * k + $urandom_range(0, 3));
            upd_word[k] = 11'(40 + $urandom_range(0, 1));
            upd_data[k] = pattern(i);
          end
        end
        if ($urandom_range(0, 3) == 0)
          decay($urandom_range(0, 7), 40 + $urandom_range(0, 1), $urandom_range(0, 5), 1'b0);
      end else begin
        upd_valid = '0;
      end
      #1;
      if (upd_stall)
        upd_valid = '0;
      #1;
      decay_taken = dec_valid && dec_ready;
      next();
    end
    settle(16);
    for (int b = 0; b < BANKS; b++) begin
      check_word(b, 40, "random traffic");
      check_word(b, 41, "random traffic");
    end

    if (errors == 0) begin
      $display("bank pipeline: all checks passed");
      $display("BENCH PASS");
    end else begin
      $display("bank pipeline: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
