// Sample window of the spoke being drawn. Sixteen words of the spoke's line
// buffer half are held in slot (word mod 16) with a tag, and the lanes pick
// their samples from them with the low seven bits of the sample index. A step
// waits at the pick stage until every word between its lowest and highest
// needed sample is present. Missing words are fetched one a cycle, and idle
// read cycles prefetch a target range of sixteen words that follows the walk.
// The advance of the walk and the lanes is a register, decided one cycle ahead
// from the words the pick stage will need and the slots that will still hold
// them.
module sample_window #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  raster_rst,

  input  logic                  fan_claim,
  input  logic                  fan_half,
  input  logic [11:0]           fan_count,

  input  logic                  step_valid,
  input  logic                  step_last,
  input  logic                  step_group,
  input  logic [LANES-1:0]      lane_need,
  input  logic [LANES-1:0][7:0] lane_low,
  input  logic [LANES-1:0][7:0] lane_high,

  input  logic                  upd_stall_next,
  output logic                  advance,
  output logic [511:0]          window_data,

  output logic                  lb_rd_en,
  output logic [8:0]            lb_rd_addr,
  input  logic [31:0]           lb_rd_data,

  output logic                  half_free,
  output logic                  half_free_id,
  output logic                  window_busy
);

  localparam int SLOTS = 16;

  logic       owned;
  logic       half;
  logic [7:0] last_word;

  // step pipeline, level with the lane registers
  logic       a_valid;
  logic       a_last;
  logic       a_group;
  logic       b_valid;
  logic       b_last;
  logic       b_group;
  logic       b_need;
  logic [7:0] b_low;
  logic [7:0] b_high;
  logic       pass;

  // words needed by the step in the lanes' first stage
  logic       union_need;
  logic [7:0] union_low;
  logic [7:0] union_high;

  always_comb begin
    union_need = 1'b0;
    union_low = 8'hff;
    union_high = 8'h00;
    for (int k = 0; k < LANES; k++) begin
      if (lane_need[k]) begin
        union_need = 1'b1;
        if (lane_low[k] < union_low) begin
          union_low = lane_low[k];
        end
        if (lane_high[k] > union_high) begin
          union_high = lane_high[k];
        end
      end
    end
  end

  assign pass = advance && b_valid;
  assign window_busy = owned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      b_need <= 1'b0;
    end else if (raster_rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      b_need <= 1'b0;
    end else if (advance) begin
      a_valid <= step_valid;
      b_valid <= a_valid;
      b_need <= union_need;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a_last <= step_last;
      a_group <= step_group;
      b_last <= a_last;
      b_group <= a_group;
      b_low <= union_low;
      b_high <= union_high;
    end
  end

  // slots
  logic [7:0]       tag [SLOTS];
  logic [SLOTS-1:0] tag_valid;
  logic [SLOTS-1:0] data_valid;
  logic [31:0]      slot_data [SLOTS];

  for (genvar k = 0; k < SLOTS; k++) begin : g_data
    assign window_data[32*k +: 32] = slot_data[k];
  end

  // demand from the pick stage
  logic [8:0]       need_word [SLOTS];
  logic [SLOTS-1:0] need_range;
  logic [SLOTS-1:0] needed;
  logic [SLOTS-1:0] present;
  logic [SLOTS-1:0] missing;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      needed[k] = b_need && need_range[k];
      present[k] = tag_valid[k] && data_valid[k] && tag[k] == need_word[k][7:0];
      missing[k] = needed[k] && !(tag_valid[k] && tag[k] == need_word[k][7:0]);
    end
  end

  logic window_ready;

  assign window_ready = &(~needed | present);

  // prefetch of the target range, never over a slot the pick stage needs
  logic signed [9:0] target_low;
  logic [9:0]        prefetch_word [SLOTS];
  logic [SLOTS-1:0]  wanted;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logic [5:0] upper;
      upper = target_low[9:4] + {5'd0, 4'(k) < target_low[3:0]};
      prefetch_word[k] = {upper, 4'(k)};
      wanted[k] = !prefetch_word[k][9]
               && prefetch_word[k][8:0] <= {1'b0, last_word}
               && !(tag_valid[k] && tag[k] == prefetch_word[k][7:0])
               && !needed[k];
    end
  end

  // read pipeline stages, issue to slot write
  logic        fetch_valid [2];
  logic [3:0]  fetch_slot [3];
  logic [7:0]  fetch_word [2];

  // Prefetch candidate, the lowest wanted word from the bottom of the target
  // range, chosen a cycle ahead to keep the search off the tag write. The
  // candidate in hand is left out of the search, and it is dropped if last
  // cycle's read went to its slot or the pick stage now needs the slot.
  logic [SLOTS-1:0] wanted_rotated;
  logic [3:0]       wanted_first;
  logic [4:0]       search_sum;
  logic [3:0]       search_slot;
  logic             candidate_valid;
  logic [3:0]       candidate_slot;
  logic [SLOTS-1:0] candidate_hot;
  logic [7:0]       candidate_word;
  logic             candidate_ok;
  logic [SLOTS-1:0] searched;

  assign searched = wanted & ~(candidate_valid ? candidate_hot : '0);
  assign wanted_rotated = (searched >> target_low[3:0]) | (searched << (5'd16 - {1'b0, target_low[3:0]}));

  always_comb begin
    wanted_first = 4'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (wanted_rotated[i]) begin
        wanted_first = 4'(i);
      end
    end
  end

  // The search wraps past slot 15 exactly when the slot lies below the
  // bottom of the target range, which then continues in the next block.
  assign search_sum = {1'b0, wanted_first} + {1'b0, target_low[3:0]};
  assign search_slot = search_sum[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (raster_rst || fan_claim) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= owned && |searched;
    end
  end

  always_ff @(posedge clk) begin
    candidate_slot <= search_slot;
    candidate_hot <= SLOTS'(1) << search_slot;
    candidate_word <= {target_low[7:4] + {3'd0, search_sum[4]}, search_slot};
  end

  assign candidate_ok = candidate_valid
                     && !(fetch_valid[0] && fetch_slot[0] == candidate_slot)
                     && !(|(needed & candidate_hot));

  // read issue, demand misses first
  logic       issue;
  logic [3:0] issue_slot;
  logic [7:0] issue_word;

  always_comb begin
    issue = 1'b0;
    issue_slot = 4'd0;
    issue_word = 8'd0;
    if (owned) begin
      if (|missing) begin
        issue = 1'b1;
        for (int k = SLOTS - 1; k >= 0; k--) begin
          if (missing[k]) begin
            issue_slot = 4'(k);
          end
        end
        issue_word = need_word[issue_slot][7:0];
      end else if (candidate_ok) begin
        issue = 1'b1;
        issue_slot = candidate_slot;
        issue_word = candidate_word;
      end
    end
  end

  // Read pipeline: address register, macro, capture register at the second
  // edge, then the slot write.
  logic [31:0] capture;
  logic        fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_rd_en <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        fetch_valid[i] <= 1'b0;
      end
    end else if (raster_rst || fan_claim) begin
      lb_rd_en <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        fetch_valid[i] <= 1'b0;
      end
    end else begin
      lb_rd_en <= issue;
      fetch_valid[0] <= issue;
      fetch_valid[1] <= fetch_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    lb_rd_addr <= {half, issue_word};
    fetch_slot[0] <= issue_slot;
    fetch_word[0] <= issue_word;
    fetch_slot[1] <= fetch_slot[0];
    fetch_word[1] <= fetch_word[0];
    fetch_slot[2] <= fetch_slot[1];
    capture <= lb_rd_data;
  end

  // A word is written only if its slot still carries its tag, so a read that
  // was overtaken by a newer one for the same slot is dropped. The test is
  // made a cycle ahead, on the tags as this cycle's issue leaves them, to keep
  // it off the advance decision. A read issued to the slot never carries the
  // word the slot is tagged with, so it always drops the fill.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 1'b0;
    end else if (raster_rst || fan_claim) begin
      fill <= 1'b0;
    end else begin
      fill <= fetch_valid[1]
           && tag_valid[fetch_slot[1]]
           && tag[fetch_slot[1]] == fetch_word[1]
           && !(issue && issue_slot == fetch_slot[1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      data_valid <= '0;
    end else if (raster_rst || fan_claim) begin
      tag_valid <= '0;
      data_valid <= '0;
    end else begin
      if (fill) begin
        data_valid[fetch_slot[2]] <= 1'b1;
      end
      if (issue) begin
        tag_valid[issue_slot] <= 1'b1;
        data_valid[issue_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tag[issue_slot] <= issue_word;
    end
    if (fill) begin
      slot_data[fetch_slot[2]] <= capture;
    end
  end

  // Next advance. If we advance now, the pick stage of the next cycle holds
  // the step now in the lanes' first stage, else the same step again. A slot
  // counts as present for the new step only if it is neither missing nor the
  // prefetch candidate now, because this cycle's read may overwrite either.
  // The rule may hold a step for a cycle that could have gone, but never
  // passes one whose words are not all in the window. Both outcomes are
  // formed before the select, since advance arrives late through its fan-out
  // tree.
  logic [8:0]       advanced_word [SLOTS];
  logic [SLOTS-1:0] advanced_range;
  logic [SLOTS-1:0] advanced_needed;
  logic [SLOTS-1:0] advanced_present;
  logic [SLOTS-1:0] held_present;
  logic [SLOTS-1:0] filling;
  logic             advanced_ready;
  logic             held_ready;
  logic             next_ready;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logic [4:0] upper;
      upper = {1'b0, union_low[7:4]} + {4'd0, 4'(k) < union_low[3:0]};
      advanced_word[k] = {upper, 4'(k)};
      advanced_range[k] = advanced_word[k] <= {1'b0, union_high};
      advanced_needed[k] = union_need && advanced_range[k];
      filling[k] = fill && fetch_slot[2] == 4'(k);
      held_present[k] = tag_valid[k]
                     && (data_valid[k] || filling[k])
                     && tag[k] == need_word[k][7:0];
      advanced_present[k] = !missing[k]
                         && !(candidate_valid && candidate_hot[k])
                         && tag_valid[k]
                         && (data_valid[k] || filling[k])
                         && tag[k] == advanced_word[k][7:0];
    end
  end

  // The words of the pick stage are registered with the step, so that the
  // demand fetch starts from registers.
  always_ff @(posedge clk) begin
    if (advance) begin
      need_word <= advanced_word;
      need_range <= advanced_range;
    end
  end

  assign advanced_ready = &(~advanced_needed | advanced_present);
  assign held_ready = &(~needed | held_present);
  assign next_ready = raster_rst || (!fan_claim && (advance ? advanced_ready : held_ready));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= !upd_stall_next && next_ready;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) advance |-> window_ready);

  // Half ownership. A claim that meets the first cycle of a rasterizer reset
  // is freed along with it, from the claim's own half number.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= 1'b0;
      half_free <= 1'b0;
      half_free_id <= 1'b0;
    end else begin
      half_free <= raster_rst ? (owned || fan_claim) : (owned && pass && b_last);
      half_free_id <= fan_claim ? fan_half : half;
      if (raster_rst || (pass && b_last)) begin
        owned <= 1'b0;
      end else if (fan_claim) begin
        owned <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fan_claim) begin
      half <= fan_half;
      last_word <= 8'((fan_count - 12'd1) >> 3);
    end
  end

  // Target range. Within a row group it follows the walk in the direction the
  // needed words move. When a group has passed the fan, it moves to the range
  // extrapolated from the lowest words of this group and the one before.
  logic              current_group;
  logic              group_seen;
  logic              crossed;
  logic signed [9:0] group_low;
  logic [7:0]        last_low;
  logic              previous_valid;
  logic signed [9:0] previous_low;
  logic              predicted_valid;
  logic signed [9:0] predicted_low;

  logic              new_group;
  logic              seen;
  logic              ending;
  logic signed [9:0] low;
  logic signed [9:0] high_base;
  logic signed [9:0] extrapolated;
  logic signed [9:0] prediction;
  logic              prediction_valid;
  logic signed [9:0] base;
  logic signed [9:0] target_next;

  assign new_group = b_group != current_group;
  assign seen = !new_group && group_seen;
  assign ending = (!b_need && seen && !crossed) || (new_group && group_seen && !crossed);
  assign low = $signed({2'b00, b_low});
  assign high_base = $signed({2'b00, b_high}) - 10'sd15;
  assign extrapolated = previous_valid ? (group_low <<< 1) - previous_low : group_low - 10'sd6;
  assign prediction = ending ? extrapolated : predicted_low;
  assign prediction_valid = ending || predicted_valid;

  always_comb begin
    if (!seen) begin
      base = prediction_valid ? prediction : low - 10'sd6;
    end else if (b_low > last_low) begin
      base = low;
    end else if (b_low < last_low) begin
      base = high_base;
    end else begin
      base = target_low;
    end

    if (!b_need) begin
      target_next = ending ? extrapolated : target_low;
    end else if (base > low) begin
      target_next = low;
    end else if (base < high_base) begin
      target_next = high_base;
    end else begin
      target_next = base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_group <= 1'b0;
      group_seen <= 1'b0;
      crossed <= 1'b0;
      previous_valid <= 1'b0;
      predicted_valid <= 1'b0;
      target_low <= 10'sd0;
    end else if (raster_rst || fan_claim) begin
      current_group <= 1'b0;
      group_seen <= 1'b0;
      crossed <= 1'b0;
      previous_valid <= 1'b0;
      predicted_valid <= 1'b0;
      target_low <= 10'sd0;
    end else if (pass) begin
      current_group <= b_group;
      group_seen <= seen || b_need;
      crossed <= !new_group && (crossed || (!b_need && group_seen));
      target_low <= target_next;
      if (ending) begin
        previous_valid <= 1'b1;
        predicted_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      if (b_need) begin
        group_low <= (seen && group_low < low) ? group_low : low;
        last_low <= b_low;
      end
      if (ending) begin
        previous_low <= group_low;
        predicted_low <= extrapolated;
      end
    end
  end

endmodule
