// Line buffer half ownership. A free half is granted to vid_in ahead of time
// with a toggle, vid_in answers with a take toggle when a spoke starts in it and
// with a handover toggle when the spoke is written, and the handed-over spokes
// are offered to wedge_setup in order, which draws or discards each. While
// CTRL.vid_reset is held, halves still with the video input are taken back and
// every toggle returns to 0.
module half_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vid_reset,

  output logic        grant_toggle,
  output logic        grant_half,
  input  logic        take_toggle,
  input  logic        handover_toggle,
  input  logic        handover_half,
  input  logic [12:0] handover_azimuth,
  input  logic [11:0] handover_count,
  input  logic        vid_running,

  output logic        spoke_valid,
  input  logic        spoke_ready,
  output logic        spoke_half,
  output logic [12:0] spoke_azimuth,
  output logic [11:0] spoke_count,
  input  logic        spoke_discard,

  input  logic        half_free,
  input  logic        half_free_id,

  output logic        vid_idle
);

  typedef enum logic [2:0] {
    FREE,
    GRANTED,
    TAKEN,
    HANDED,
    DRAWING
  } half_state_t;

  // toggle synchronizers
  logic take_sync;
  logic take_seen;
  logic handover_sync;
  logic handover_seen;
  logic running_sync;

  sync_bit u_take_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (take_toggle),
    .q    (take_sync)
  );

  sync_bit u_handover_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (handover_toggle),
    .q    (handover_sync)
  );

  sync_bit u_running_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (vid_running),
    .q    (running_sync)
  );

  // The seen copies follow the synchronizers during vid_reset, so the
  // toggles falling back to 0 are never taken as events.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_seen     <= 1'b0;
      handover_seen <= 1'b0;
    end else begin
      take_seen     <= take_sync;
      handover_seen <= handover_sync;
    end
  end

  logic take_event;
  logic handover_event;

  assign take_event     = (take_sync ^ take_seen) & ~vid_reset;
  assign handover_event = (handover_sync ^ handover_seen) & ~vid_reset;

  // spoke fields, one set per half
  logic [1:0][12:0] azimuth;
  logic [1:0][11:0] count;

  always_ff @(posedge clk) begin
    if (handover_event) begin
      azimuth[handover_half] <= handover_azimuth;
      count[handover_half]   <= handover_count;
    end
  end

  // half states
  half_state_t [1:0] state;
  logic              next_half;
  logic              any_granted;
  logic              any_free;
  logic              any_handed;
  logic              grant_now;
  logic              grant_pick;
  logic              accept;
  logic              discard;

  assign any_granted = (state[0] == GRANTED) | (state[1] == GRANTED);
  assign any_free    = (state[0] == FREE) | (state[1] == FREE);
  assign any_handed  = (state[0] == HANDED) | (state[1] == HANDED);
  assign grant_now   = ~vid_reset & ~any_granted & any_free;
  assign grant_pick  = (state[0] != FREE);

  assign spoke_valid   = (state[next_half] == HANDED);
  assign spoke_half    = next_half;
  assign spoke_azimuth = azimuth[next_half];
  assign spoke_count   = count[next_half];
  assign accept        = spoke_valid & spoke_ready;
  assign discard       = spoke_valid & spoke_discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {FREE, FREE};
    end else begin
      for (int h = 0; h < 2; h++) begin
        case (state[h])
          FREE:
            if (grant_now && grant_pick == 1'(h))
              state[h] <= GRANTED;
          GRANTED:
            if (vid_reset)
              state[h] <= FREE;
            else if (take_event)
              state[h] <= TAKEN;
          TAKEN:
            if (vid_reset)
              state[h] <= FREE;
            else if (handover_event && handover_half == 1'(h))
              state[h] <= HANDED;
          HANDED:
            if (discard && next_half == 1'(h))
              state[h] <= FREE;
            else if (accept && next_half == 1'(h))
              state[h] <= DRAWING;
          DRAWING:
            if (half_free && half_free_id == 1'(h))
              state[h] <= FREE;
          default:
            state[h] <= FREE;
        endcase
      end
    end
  end

  // Spokes leave in handover order. With two halves the older one is always
  // the other half once the current one has been accepted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_half <= 1'b0;
    else if (accept || discard)
      next_half <= ~next_half;
    else if (handover_event && !any_handed)
      next_half <= handover_half;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_toggle <= 1'b0;
      grant_half   <= 1'b0;
    end else if (vid_reset) begin
      grant_toggle <= 1'b0;
    end else if (grant_now) begin
      grant_toggle <= ~grant_toggle;
      grant_half   <= grant_pick;
    end
  end

  assign vid_idle = running_sync & (state[0] != TAKEN) & (state[1] != TAKEN) &
                    (take_sync == take_seen) & (handover_sync == handover_seen);

endmodule
