// Crossbar at the hub: per-bank update queues, request schedulers and the
// scan-out return bus. Every cycle each bank's bus register is loaded with at
// most one request, a scan-out read first, then the oldest queued update (or
// a merge register block straight away when the queue is empty), then decay.
// A read-modify-write loaded at edge t is written by its bank at edge t + 5,
// so nothing is loaded for that bank at edge t + 3 and the bank never has to
// stall. The lane stall is registered and raised from the queue fills alone,
// early enough that the steps still in flight always fit.
module xbar #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LANES-1:0]      upd_valid,
  input  logic [LANES-1:0][2:0] upd_bank,
  input  logic [LANES-1:0][10:0] upd_word,
  input  logic [LANES-1:0][63:0] upd_data,
  output logic                  upd_stall,
  output logic                  upd_stall_next,

  input  logic                  dec_valid,
  input  logic [2:0]            dec_bank,
  input  logic [10:0]           dec_word,
  input  logic                  dec_op,
  input  logic [3:0]            dec_step,
  output logic                  dec_ready,

  input  logic                  so_valid,
  input  logic [2:0]            so_bank,
  input  logic [10:0]           so_word,
  output logic                  so_ready,
  output logic                  ret_valid,
  output logic [63:0]           ret_data,

  output logic [7:0]            req_valid,
  output logic [7:0][1:0]       req_op,
  output logic [7:0][10:0]      req_word,
  output logic [7:0][63:0]      req_data,
  input  logic [7:0]            rd_valid,
  input  logic [7:0][63:0]      rd_data
);

  localparam int BANKS = 8;
  localparam int DEPTH = 4;

  // Lane k draws block row by0 + k, so only lanes of equal parity can meet
  // in one bank and a bank takes at most RANKS blocks of a step.
  localparam int RANKS = (LANES + 1) / 2;
  localparam int RANK_BITS = (RANKS > 1) ? $clog2(RANKS) : 1;

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_MAX   = 2'd1;
  localparam logic [1:0] OP_DECAY = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // update queues
  logic [10:0] queue_word [BANKS][DEPTH];
  logic [63:0] queue_data [BANKS][DEPTH];
  logic [1:0]  queue_head [BANKS];
  logic [1:0]  queue_tail [BANKS];
  logic [2:0]  queue_count [BANKS];

  // read-modify-writes loaded at the last three edges
  logic [2:0]  rmw_history [BANKS];

  logic [2:0]  need [BANKS];
  logic [10:0] incoming_word [BANKS][RANKS];
  logic [63:0] incoming_data [BANKS][RANKS];
  logic        blocked [BANKS];
  logic        scan_hit [BANKS];
  logic        queued [BANKS];
  logic        direct [BANKS];
  logic        take_scan [BANKS];
  logic        take_update [BANKS];
  logic        take_decay [BANKS];
  logic [2:0]  enqueue_count [BANKS];
  logic        entry_write [BANKS][DEPTH];
  logic [RANK_BITS-1:0] entry_rank [BANKS][DEPTH];

  // blocks of the step per bank, in lane order
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      need[b] = 3'd0;
      for (int r = 0; r < RANKS; r++) begin
        incoming_word[b][r] = 11'd0;
        incoming_data[b][r] = 64'd0;
      end
      for (int k = 0; k < LANES; k++) begin
        if (upd_valid[k] && upd_bank[k] == 3'(b)) begin
          for (int r = 0; r < RANKS; r++) begin
            if (need[b] == 3'(r)) begin
              incoming_word[b][r] = upd_word[k];
              incoming_data[b][r] = upd_data[k];
            end
          end
          need[b] = need[b] + 3'd1;
        end
      end
    end
  end

  // Lane stall. The merge register hands over a step in cycle c only if
  // upd_stall is low, that is if every queue held at most STALL_FILL - 1
  // blocks in cycle c - 1. The steps of cycles c - 1 and c add at most RANKS
  // blocks each, and a fill never grows without a handover, so a queue never
  // holds more than STALL_FILL - 1 + 2 RANKS = DEPTH blocks, counting those
  // of cycle c as written (2 + 2 = 4 for LANES = 2). The merge register and
  // the lanes act on the registered signal, and the sample window registers
  // its advance from upd_stall_next, so no fill reaches the lane register
  // enables in one cycle.
  localparam int STALL_FILL = DEPTH + 1 - 2 * RANKS;

  always_comb begin
    upd_stall_next = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (queue_count[b] >= 3'(STALL_FILL)) begin
        upd_stall_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_stall <= 1'b0;
    end else begin
      upd_stall <= upd_stall_next;
    end
  end

  // Decay requests wait in a two-entry buffer at the hub, so that dec_ready
  // is a register and the handshake with the decay unit, which sits far from
  // the hub, holds no scheduler logic. The last clear of the pass leaves the
  // buffer within a few edges, long before wedge setup can send an update.
  logic        decay_valid;
  logic [1:0]  decay_fill;
  logic        decay_read;
  logic        decay_write;
  logic [2:0]  decay_bank [2];
  logic [10:0] decay_word [2];
  logic        decay_op [2];
  logic [3:0]  decay_step [2];
  logic        decay_push;
  logic        decay_pop;

  assign decay_valid = decay_fill != 2'd0;

  // schedulers
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      blocked[b] = rmw_history[b][2];
      scan_hit[b] = so_valid && so_bank == 3'(b);
      queued[b] = queue_count[b] != 3'd0;
      direct[b] = !upd_stall && need[b] != 3'd0 && !queued[b];
      take_scan[b] = scan_hit[b] && !blocked[b];
      take_update[b] = !blocked[b] && !scan_hit[b] && (queued[b] || direct[b]);
      take_decay[b] = !blocked[b] && !scan_hit[b] && !queued[b] && !direct[b]
                   && decay_valid && decay_bank[decay_read] == 3'(b);
    end
  end

  assign so_ready = !blocked[so_bank];

  // decay buffer
  always_comb begin
    decay_pop = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (take_decay[b]) begin
        decay_pop = 1'b1;
      end
    end
  end

  assign dec_ready = !decay_fill[1];
  assign decay_push = dec_valid && dec_ready;

  // The entries are written only on a push, so the scheduler's choice moves
  // the read index alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decay_fill <= 2'd0;
      decay_read <= 1'b0;
      decay_write <= 1'b0;
    end else begin
      decay_fill <= decay_fill + {1'b0, decay_push} - {1'b0, decay_pop};
      decay_read <= decay_read ^ decay_pop;
      decay_write <= decay_write ^ decay_push;
    end
  end

  always_ff @(posedge clk) begin
    if (decay_push) begin
      decay_bank[decay_write] <= dec_bank;
      decay_word[decay_write] <= dec_word;
      decay_op[decay_write] <= dec_op;
      decay_step[decay_write] <= dec_step;
    end
  end

  // Queue writes. Every block of an accepted step is written from the tail,
  // and a block that went straight to the bus is taken off the head in the
  // same cycle. The write enables thus depend on the merge register and the
  // queue registers only, not on the scheduler.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      enqueue_count[b] = upd_stall ? 3'd0 : need[b];
      for (int e = 0; e < DEPTH; e++) begin
        logic [1:0] offset;
        offset = 2'(e) - queue_tail[b];
        entry_write[b][e] = {1'b0, offset} < enqueue_count[b];
        entry_rank[b][e] = (RANKS > 1) ? RANK_BITS'(offset) : '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        queue_head[b] <= 2'd0;
        queue_tail[b] <= 2'd0;
        queue_count[b] <= 3'd0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        queue_head[b] <= queue_head[b] + {1'b0, take_update[b]};
        queue_tail[b] <= queue_tail[b] + enqueue_count[b][1:0];
        queue_count[b] <= queue_count[b] + enqueue_count[b] - {2'd0, take_update[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_write[b][e]) begin
          queue_word[b][e] <= incoming_word[b][entry_rank[b][e]];
          queue_data[b][e] <= incoming_data[b][entry_rank[b][e]];
        end
      end
    end
  end

  // bank request bus registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= '0;
      for (int b = 0; b < BANKS; b++) begin
        rmw_history[b] <= 3'd0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        req_valid[b] <= take_scan[b] || take_update[b] || take_decay[b];
        rmw_history[b] <= {rmw_history[b][1:0], take_update[b] || take_decay[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (scan_hit[b]) begin
        req_op[b] <= OP_READ;
        req_word[b] <= so_word;
      end else if (queued[b]) begin
        req_op[b] <= OP_MAX;
        req_word[b] <= queue_word[b][queue_head[b]];
      end else if (direct[b]) begin
        req_op[b] <= OP_MAX;
        req_word[b] <= incoming_word[b][0];
      end else begin
        req_op[b] <= decay_op[decay_read] ? OP_CLEAR : OP_DECAY;
        req_word[b] <= decay_word[decay_read];
      end

      if (queued[b]) begin
        req_data[b] <= queue_data[b][queue_head[b]];
      end else if (direct[b]) begin
        req_data[b] <= incoming_data[b][0];
      end else begin
        req_data[b] <= {60'd0, decay_step[decay_read]};
      end
    end
  end

  // return bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= |rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [63:0] data;
    data = 64'd0;
    for (int b = 0; b < BANKS; b++) begin
      data = data | (rd_data[b] & {64{rd_valid[b]}});
    end
    ret_data <= data;
  end

  // one scan-out read returns per cycle at most, the decay buffer holds two,
  // no bank gets more than RANKS blocks a step, no queue overflows, the tail
  // follows head and fill
  assert property (@(posedge clk) disable iff (!rst_n) (rd_valid & (rd_valid - 8'd1)) == 8'd0);
  assert property (@(posedge clk) disable iff (!rst_n) decay_fill <= 2'd2);
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) need[b] <= 3'(RANKS));
    assert property (@(posedge clk) disable iff (!rst_n)
      {1'b0, queue_count[b]} + {1'b0, enqueue_count[b]} <= 4'(DEPTH));
    assert property (@(posedge clk) disable iff (!rst_n)
      queue_tail[b] == queue_head[b] + queue_count[b][1:0]);
  end

endmodule
