-- One frame bank's read-modify-write pipeline, one rising edge of clk_core per rule

const
  WORDS: 2;
  PIXEL_MAX: 3;
  STEP_MAX: 3;

  -- Set to false to forward from the write register alone (known to fail).
  PREV_FORWARD: true;

type
  word_t: 0..WORDS-1;
  pixel_t: 0..PIXEL_MAX;
  op_t: enum { READ, MAX, DECAY };

  -- data: update value or decay step; in the capture register a read
  -- carries the word committed at its sampling edge instead
  request_t: record
    valid: boolean;
    op: op_t;
    word: word_t;
    data: pixel_t;
  end;

  -- op and operand are model-only copies used to replay the writes
  write_t: record
    valid: boolean;
    word: word_t;
    data: pixel_t;
    op: op_t;
    operand: pixel_t;
  end;

  previous_t: record
    valid: boolean;
    word: word_t;
    data: pixel_t;
  end;

var
  -- scheduler history and request bus register at the hub
  rmw_loaded: array [1..3] of boolean;
  bus: request_t;

  -- bank_ctrl and the SRAM
  request: request_t;
  sram_stage: request_t;
  sram: array [word_t] of pixel_t;
  capture: request_t;
  capture_data: pixel_t;
  write_reg: write_t;
  previous: previous_t;

  -- sequential memory in accept order, and the same sequence replayed in write order
  ghost: array [word_t] of pixel_t;
  committed: array [word_t] of pixel_t;


function apply_op(op: op_t; base: pixel_t; data: pixel_t): pixel_t;
begin
  if op = MAX then
    if data > base then
      return data;
    else
      return base;
    endif;
  else
    if base > data then
      return base - data;
    else
      return 0;
    endif;
  endif;
end;

function forward_base(): pixel_t;
begin
  if write_reg.valid then
    if write_reg.word = capture.word then
      return write_reg.data;
    endif;
  endif;
  if PREV_FORWARD & previous.valid then
    if previous.word = capture.word then
      return previous.data;
    endif;
  endif;
  return capture_data;
end;

function rmw_on(stage: request_t; w: word_t): boolean;
begin
  if stage.valid then
    if stage.op != READ & stage.word = w then
      return true;
    endif;
  endif;
  return false;
end;

function in_flight(w: word_t): boolean;
begin
  if rmw_on(bus, w) | rmw_on(request, w) | rmw_on(sram_stage, w) | rmw_on(capture, w) then
    return true;
  endif;
  if write_reg.valid then
    if write_reg.word = w then
      return true;
    endif;
  endif;
  return false;
end;


startstate "after the clear pass"
  for w: word_t do
    sram[w] := 0;
    ghost[w] := 0;
    committed[w] := 0;
  endfor;
  for i: 1..3 do
    rmw_loaded[i] := false;
  endfor;
  undefine bus;
  bus.valid := false;
  undefine request;
  request.valid := false;
  undefine sram_stage;
  sram_stage.valid := false;
  undefine capture;
  capture.valid := false;
  undefine capture_data;
  undefine write_reg;
  write_reg.valid := false;
  undefine previous;
  previous.valid := false;
end;


-- choice: the request that the scheduler loads at this edge, from any
-- requester: 0 none, then a read, an update or a decay step on a word
ruleset choice: 0..WORDS*(1+PIXEL_MAX+STEP_MAX) do
rule "clk_core edge"
  var
    next_write: write_t;
    slot: 0..1+PIXEL_MAX+STEP_MAX;
    word: word_t;
  begin
    -- blend, from the registers as they stand before this edge
    undefine next_write;
    next_write.valid := false;
    if capture.valid then
      if capture.op != READ then
        next_write.valid := true;
        next_write.word := capture.word;
        next_write.data := apply_op(capture.op, forward_base(), capture.data);
        next_write.op := capture.op;
        next_write.operand := capture.data;
      endif;
    endif;

    -- read capture register; the SRAM output still holds the word read at
    -- the previous edge, and no write can have been sampled with that read
    capture := sram_stage;
    undefine capture_data;
    if sram_stage.valid then
      capture_data := sram[sram_stage.word];
      if sram_stage.op = READ then
        capture.data := committed[sram_stage.word];
      endif;
    endif;

    -- SRAM write and previous-write register
    undefine previous;
    previous.valid := false;
    if write_reg.valid then
      previous.valid := true;
      previous.word := write_reg.word;
      previous.data := write_reg.data;
      sram[write_reg.word] := write_reg.data;
      committed[write_reg.word] := apply_op(write_reg.op, committed[write_reg.word], write_reg.operand);
    endif;
    write_reg := next_write;

    -- SRAM read address, then the bank request register
    sram_stage := request;
    request := bus;

    -- scheduler: nothing loaded three edges after a read-modify-write
    undefine bus;
    bus.valid := false;
    if choice > 0 & !rmw_loaded[3] then
      slot := (choice - 1) % (1+PIXEL_MAX+STEP_MAX);
      word := (choice - 1) / (1+PIXEL_MAX+STEP_MAX);
      bus.valid := true;
      bus.word := word;
      if slot = 0 then
        bus.op := READ;
      elsif slot <= PIXEL_MAX then
        bus.op := MAX;
        bus.data := slot;
      else
        bus.op := DECAY;
        bus.data := slot - PIXEL_MAX;
      endif;
      if bus.op != READ then
        ghost[word] := apply_op(bus.op, ghost[word], bus.data);
      endif;
    endif;
    rmw_loaded[3] := rmw_loaded[2];
    rmw_loaded[2] := rmw_loaded[1];
    rmw_loaded[1] := false;
    if bus.valid then
      rmw_loaded[1] := bus.op != READ;
    endif;
  end;
endruleset;


invariant "write register holds the sequential result"
  write_reg.valid -> write_reg.data = apply_op(write_reg.op, committed[write_reg.word], write_reg.operand);

invariant "frame word equals the sequential memory once written"
  forall w: word_t do
    !in_flight(w) -> sram[w] = ghost[w]
  endforall;

invariant "scan-out read returns the word held at its sampling edge"
  capture.valid & capture.op = READ -> capture_data = capture.data;

invariant "no request while the write register is full"
  !(request.valid & write_reg.valid);
