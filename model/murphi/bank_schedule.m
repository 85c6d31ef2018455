-- One bank's scheduler at the hub: write slots, priorities and waits

const
  QUEUE_DEPTH: 4;
  UPDATE_GAP: 4;
  SCANOUT_GAP: 4;
  SCANOUT_WAIT_MAX: 3;
  UPDATE_WAIT_MAX: 5;
  DECAY_WAIT_MAX: 18;
  QUEUE_FILL_MAX: 2;

type
  fill_t: 0..QUEUE_DEPTH;
  update_age_t: 0..UPDATE_WAIT_MAX+1;
  scanout_age_t: 0..SCANOUT_WAIT_MAX+1;
  decay_age_t: 0..DECAY_WAIT_MAX+1;
  update_gap_t: 0..UPDATE_GAP-1;
  scanout_gap_t: 0..SCANOUT_GAP-1;

  -- an update's age counts the edges since it entered the merge register
  entry_t: record
    valid: boolean;
    age: update_age_t;
  end;

var
  rmw_loaded: array [1..3] of boolean;
  merge: entry_t;
  queue: array [0..QUEUE_DEPTH-1] of entry_t;
  queue_count: fill_t;
  update_gap: update_gap_t;

  scanout_valid: boolean;
  scanout_age: scanout_age_t;
  scanout_gap: scanout_gap_t;

  decay_valid: boolean;
  decay_age: decay_age_t;


procedure age_update(var entry: entry_t);
begin
  if entry.valid & entry.age <= UPDATE_WAIT_MAX then
    entry.age := entry.age + 1;
  endif;
end;


startstate "idle"
  for i: 1..3 do
    rmw_loaded[i] := false;
  endfor;
  undefine merge;
  merge.valid := false;
  undefine queue;
  for i: 0..QUEUE_DEPTH-1 do
    queue[i].valid := false;
  endfor;
  queue_count := 0;
  update_gap := 0;
  scanout_valid := false;
  undefine scanout_age;
  scanout_gap := 0;
  decay_valid := false;
  undefine decay_age;
end;


-- A lane sends this bank at most one block every UPDATE_GAP walk steps, and
-- scan-out at most one read every SCANOUT_GAP edges. Decay may ask at any
-- edge. Every requester holds its request until it is taken.
ruleset new_update: boolean; new_read: boolean; new_decay: boolean do
rule "clk_core edge"
  var
    slot_free: boolean;
    take_scanout: boolean;
    take_update: boolean;
    take_decay: boolean;
    direct: boolean;
    merge_moves: boolean;
  begin
    -- scan-out first, then the queue head or the merge register, then decay
    slot_free := !rmw_loaded[3];
    take_scanout := slot_free & scanout_valid;
    take_update := slot_free & !take_scanout & (queue_count > 0 | merge.valid);
    take_decay := slot_free & !take_scanout & !take_update & decay_valid;
    direct := take_update & queue_count = 0;

    rmw_loaded[3] := rmw_loaded[2];
    rmw_loaded[2] := rmw_loaded[1];
    rmw_loaded[1] := take_update | take_decay;

    -- update queue; upd_stall is the fill before this edge
    merge_moves := merge.valid & queue_count < QUEUE_DEPTH;
    if take_update & !direct then
      for i: 0..QUEUE_DEPTH-2 do
        queue[i] := queue[i+1];
      endfor;
      undefine queue[QUEUE_DEPTH-1];
      queue[QUEUE_DEPTH-1].valid := false;
      queue_count := queue_count - 1;
    endif;
    for i: 0..QUEUE_DEPTH-1 do
      age_update(queue[i]);
    endfor;
    if merge_moves & !direct then
      queue[queue_count] := merge;
      age_update(queue[queue_count]);
      queue_count := queue_count + 1;
    endif;

    -- merge register, held while the walk stalls
    if merge.valid & !merge_moves then
      age_update(merge);
    else
      undefine merge;
      merge.valid := false;
      if update_gap > 0 then
        update_gap := update_gap - 1;
      elsif new_update then
        merge.valid := true;
        merge.age := 0;
        update_gap := UPDATE_GAP - 1;
      endif;
    endif;

    -- scan-out
    if scanout_gap > 0 then
      scanout_gap := scanout_gap - 1;
    endif;
    if scanout_valid & !take_scanout then
      if scanout_age <= SCANOUT_WAIT_MAX then
        scanout_age := scanout_age + 1;
      endif;
    else
      scanout_valid := false;
      undefine scanout_age;
      if new_read & scanout_gap = 0 then
        scanout_valid := true;
        scanout_age := 0;
        scanout_gap := SCANOUT_GAP - 1;
      endif;
    endif;

    -- decay
    if decay_valid & !take_decay then
      if decay_age <= DECAY_WAIT_MAX then
        decay_age := decay_age + 1;
      endif;
    else
      decay_valid := false;
      undefine decay_age;
      if new_decay then
        decay_valid := true;
        decay_age := 0;
      endif;
    endif;
  end;
endruleset;


invariant "scan-out read waits at most three edges"
  scanout_valid -> scanout_age <= SCANOUT_WAIT_MAX;

invariant "pixel update waits a bounded time"
  (merge.valid -> merge.age <= UPDATE_WAIT_MAX) &
  forall i: 0..QUEUE_DEPTH-1 do
    queue[i].valid -> queue[i].age <= UPDATE_WAIT_MAX
  endforall;

invariant "decay waits a bounded time"
  decay_valid -> decay_age <= DECAY_WAIT_MAX;

invariant "queue fill stays low"
  queue_count <= QUEUE_FILL_MAX;
