-- Gather, dispatch and credit protocol

const
  ENGINES: 2;
  BANKS: 2;
  SLOTS: 3;
  QUEUE_DEPTH: 1;
  ROWS: 2;
  WORDS: 2;
  CREDITS: 2;
  MEMORY_DEPTH: 2;
  ROUTE_DEPTH: 2;
  MAX_RESETS: 1;

  -- Slot numbers repeat every SLOTS sequence numbers
  SEQUENCES: 6;

  -- Grant the starting credits only after gth_req_ready was seen high
  CREDIT_RULE: true;

  -- Ignore disp_ready of an engine until its view has caught up with a start
  HOLD_OFF: true;

  -- Keep disp_ready high while one bank fills and the other is free
  START_WHILE_FILLING: true;

  -- Count a cycle that transfers a row request as a sample of gth_req_ready
  READY_SAMPLE_ON_TRANSFER: true;

  -- The memory drops its accepted requests on rst_n
  MEMORY_DROPS_REQUESTS: true;

  -- Check that credits are conserved (off only to expose the deadlock)
  CHECK_CONSERVATION: true;

type
  engine_t: scalarset(ENGINES);
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQUENCES-1;
  row_t: 0..ROWS-1;
  word_t: 0..WORDS-1;
  address_t: 0..ROWS*WORDS-1;
  fill_t: 0..ROWS*WORDS;
  credit_t: 0..CREDITS;
  epoch_t: 0..MAX_RESETS;

  -- Identity of a detection, carried only by the model to check data
  tag_t: record
    seq: seq_t;
    epoch: epoch_t;
  end;

  bank_state_t: enum { FREE, RESERVED, FILLING, FULL, PROCESSING };

  bank_rec: record
    state: bank_state_t;
    tag: tag_t;
    fill: fill_t;
  end;

  engine_rec: record
    bank: array [bank_t] of bank_rec;
    result_valid: boolean;
    result_tag: tag_t;
    result_slot: slot_t;
    ready_view: boolean;
    hold: boolean;
  end;

  slot_rec: record
    used: boolean;
    done: boolean;
    tag: tag_t;
  end;

  request_rec: record
    tag: tag_t;
    row: row_t;
  end;

  word_rec: record
    tag: tag_t;
    row: row_t;
    word: word_t;
  end;

var
  -- resets
  block_in_reset: boolean;
  memory_in_reset: boolean;
  reset_budget: epoch_t;
  epoch: epoch_t;

  -- descriptor queue, dispatch and merger
  queue_count: 0..QUEUE_DEPTH;
  dispatch_seq: seq_t;
  emit_seq: seq_t;
  slots: array [slot_t] of slot_rec;
  engines: array [engine_t] of engine_rec;

  -- gather request side
  request_active: boolean;
  request_tag: tag_t;
  request_row: row_t;

  -- gather word routing, one entry per detection with words to come
  route: array [0..ROUTE_DEPTH-1] of engine_t;
  route_count: 0..ROUTE_DEPTH;
  route_address: address_t;

  -- block credit state
  ready_seen: boolean;
  grants_left: credit_t;

  -- spectrum memory
  memory_queue: array [0..MEMORY_DEPTH-1] of request_rec;
  memory_count: 0..MEMORY_DEPTH;
  memory_word: word_t;
  memory_credits: credit_t;

  -- words between the memory and the engine banks, credits on the way back
  flight: array [0..CREDITS-1] of word_rec;
  flight_count: credit_t;
  returns: credit_t;

-- Helpers

function slot_of(seq: seq_t): slot_t;
begin
  return seq % SLOTS;
end;

function fill_bank_count(e: engine_t): 0..BANKS;
var count: 0..BANKS;
begin
  count := 0;
  for b: bank_t do
    if engines[e].bank[b].state = FILLING then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function used_slot_count(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: slot_t do
    if slots[s].used then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function engine_ready(e: engine_t): boolean;
begin
  return (START_WHILE_FILLING | fill_bank_count(e) = 0)
         & exists b: bank_t do engines[e].bank[b].state = FREE endexists;
end;

function memory_ready(): boolean;
begin
  return !memory_in_reset & memory_count < MEMORY_DEPTH;
end;

procedure clear_bank(e: engine_t; b: bank_t);
begin
  engines[e].bank[b].state := FREE;
  undefine engines[e].bank[b].tag;
  undefine engines[e].bank[b].fill;
end;

procedure start_processing(e: engine_t);
begin
  if !(exists b: bank_t do engines[e].bank[b].state = PROCESSING endexists) then
    for b: bank_t do
      if engines[e].bank[b].state = FULL then
        engines[e].bank[b].state := PROCESSING;
      endif;
    endfor;
  endif;
end;

-- Clear the block and the spectrum memory together

procedure clear_block();
begin
  queue_count := 0;
  dispatch_seq := 0;
  emit_seq := 0;
  for s: slot_t do
    slots[s].used := false;
    slots[s].done := false;
    undefine slots[s].tag;
  endfor;
  for e: engine_t do
    for b: bank_t do
      clear_bank(e, b);
    endfor;
    engines[e].result_valid := false;
    undefine engines[e].result_tag;
    undefine engines[e].result_slot;
    engines[e].ready_view := false;
    engines[e].hold := false;
  endfor;
  request_active := false;
  undefine request_tag;
  undefine request_row;
  undefine route;
  route_count := 0;
  undefine route_address;
  ready_seen := false;
  grants_left := CREDITS;
end;

procedure clear_memory(drop_requests: boolean);
begin
  if drop_requests then
    undefine memory_queue;
    memory_count := 0;
    undefine memory_word;
  elsif memory_count > 0 then
    memory_word := 0;
  endif;
  memory_credits := 0;
end;

procedure clear_links();
begin
  undefine flight;
  flight_count := 0;
  returns := 0;
end;

-- Power on with rst_n low, and choose how many core resets may follow

ruleset budget: epoch_t do
  startstate "power on"
  begin
    block_in_reset := true;
    memory_in_reset := true;
    reset_budget := budget;
    epoch := 0;
    clear_block();
    clear_memory(true);
    clear_links();
  end;
end;

-- Resets

rule "rst_n asserted"
  epoch < reset_budget & !(block_in_reset & memory_in_reset)
==>
begin
  cover "rst_n with words in flight" flight_count > 0;
  cover "rst_n with rows queued in the memory" memory_count > 0;
  cover "rst_n while starting credits are granted" !block_in_reset & grants_left > 0 & grants_left < CREDITS;
  cover "rst_n while only the memory is in reset" !block_in_reset & memory_in_reset;

  block_in_reset := true;
  memory_in_reset := true;
  epoch := epoch + 1;
  clear_block();
  clear_memory(MEMORY_DROPS_REQUESTS);
  clear_links();
end;

rule "block leaves reset"
  block_in_reset
==>
begin
  block_in_reset := false;
end;

rule "memory leaves reset"
  memory_in_reset
==>
begin
  cover "memory leaves reset after the block, with a row request waiting" !block_in_reset & request_active;
  cover "memory leaves reset first" block_in_reset;

  memory_in_reset := false;
end;

-- Descriptor queue

rule "descriptor accepted"
  !block_in_reset & queue_count < QUEUE_DEPTH
==>
begin
  queue_count := queue_count + 1;
end;

-- Dispatch reserves a slot and a fill bank, then the gather requests rows

ruleset e: engine_t do
  rule "dispatch"
    !block_in_reset & queue_count > 0 & !request_active & route_count < ROUTE_DEPTH
    & !slots[slot_of(dispatch_seq)].used & engines[e].ready_view & !engines[e].hold
  ==>
  var tag: tag_t;
  var placed: boolean;
  var filling: boolean;
  begin
    tag.seq := dispatch_seq;
    tag.epoch := epoch;

    -- engine takes disp_start
    if !START_WHILE_FILLING & fill_bank_count(e) != 0 then
      error "disp_start while a fill bank is already reserved";
    endif;
    if exists b: bank_t do engines[e].bank[b].state = RESERVED endexists then
      error "disp_start while a bank waits to be filled";
    endif;
    filling := fill_bank_count(e) != 0;
    cover "disp_start while the engine fills another bank" !START_WHILE_FILLING | filling;
    placed := false;
    for b: bank_t do
      if !placed & engines[e].bank[b].state = FREE then
        engines[e].bank[b].tag := tag;
        if filling then
          engines[e].bank[b].state := RESERVED;
        else
          engines[e].bank[b].state := FILLING;
          engines[e].bank[b].fill := 0;
        endif;
        placed := true;
      endif;
    endfor;
    if !placed then
      error "disp_start with no free bank";
    endif;
    if HOLD_OFF then
      engines[e].hold := true;
    endif;

    -- reserve the reorder slot
    slots[slot_of(dispatch_seq)].used := true;
    slots[slot_of(dispatch_seq)].done := false;
    slots[slot_of(dispatch_seq)].tag := tag;

    queue_count := queue_count - 1;
    dispatch_seq := (dispatch_seq + 1) % SEQUENCES;

    request_active := true;
    request_tag := tag;
    request_row := 0;

    if route_count = 0 then
      route_address := 0;
    endif;
    route[route_count] := e;
    route_count := route_count + 1;
  end;

  -- disp_ready reaches the dispatch logic some cycles late
  rule "disp_ready seen"
    !block_in_reset & (engines[e].ready_view != engine_ready(e) | engines[e].hold)
  ==>
  begin
    cover "disp_ready falls with a slot free and a descriptor waiting"
      !engine_ready(e) & queue_count > 0 & !slots[slot_of(dispatch_seq)].used;

    engines[e].ready_view := engine_ready(e);
    engines[e].hold := false;
  end;
end;

-- Row requests

-- A transfer is also a cycle with gth_req_ready high, so it counts as the
-- sample that releases the starting credits. Without that the block can fill
-- the memory's request queue before it samples ready and then wait forever.
rule "row request accepted"
  !block_in_reset & request_active & memory_ready()
==>
begin
  if READY_SAMPLE_ON_TRANSFER then
    ready_seen := true;
  endif;

  memory_queue[memory_count].tag := request_tag;
  memory_queue[memory_count].row := request_row;
  if memory_count = 0 then
    memory_word := 0;
  endif;
  memory_count := memory_count + 1;

  if request_row = ROWS - 1 then
    request_active := false;
    undefine request_tag;
    undefine request_row;
  else
    request_row := request_row + 1;
  endif;
end;

-- Credits from the block

rule "gth_req_ready sampled high"
  !block_in_reset & !ready_seen & memory_ready()
==>
begin
  ready_seen := true;
end;

rule "starting credit granted"
  !block_in_reset & grants_left > 0 & (ready_seen | !CREDIT_RULE)
==>
begin
  grants_left := grants_left - 1;
  returns := returns + 1;
end;

-- A credit pulse that arrives while the memory is in reset is lost
rule "credit pulse reaches the memory"
  returns > 0
==>
begin
  returns := returns - 1;
  if !memory_in_reset then
    memory_credits := memory_credits + 1;
  endif;
end;

-- Spectrum memory answers rows in order, one word per credit

rule "memory sends a word"
  !memory_in_reset & memory_count > 0 & memory_credits > 0
==>
begin
  if flight_count = CREDITS then
    error "more words in flight than credits";
  endif;
  if flight_count > 0 then
    cover "words of two detections in flight" flight[flight_count - 1].tag != memory_queue[0].tag;
  endif;
  flight[flight_count].tag := memory_queue[0].tag;
  flight[flight_count].row := memory_queue[0].row;
  flight[flight_count].word := memory_word;
  flight_count := flight_count + 1;
  memory_credits := memory_credits - 1;

  if memory_word = WORDS - 1 then
    for i: 0..MEMORY_DEPTH-2 do
      if i + 1 < memory_count then
        memory_queue[i] := memory_queue[i + 1];
      else
        undefine memory_queue[i];
      endif;
    endfor;
    undefine memory_queue[MEMORY_DEPTH - 1];
    memory_count := memory_count - 1;
    if memory_count = 0 then
      undefine memory_word;
    else
      memory_word := 0;
    endif;
  else
    memory_word := memory_word + 1;
  endif;
end;

-- Word written into the routed engine bank, credit returned

rule "word written into an engine bank"
  flight_count > 0
==>
var word: word_rec;
var e: engine_t;
var written: boolean;
begin
  word := flight[0];
  for i: 0..CREDITS-2 do
    if i + 1 < flight_count then
      flight[i] := flight[i + 1];
    else
      undefine flight[i];
    endif;
  endfor;
  undefine flight[CREDITS - 1];
  flight_count := flight_count - 1;

  if block_in_reset then
    error "read word while the core is in reset";
  endif;
  if route_count = 0 then
    error "read word with no detection to route it to";
  endif;

  e := route[0];
  written := false;
  for b: bank_t do
    if engines[e].bank[b].state = FILLING then
      if engines[e].bank[b].tag != word.tag then
        error "word lands in a bank reserved for another detection";
      endif;
      if engines[e].bank[b].fill != route_address | route_address != word.row * WORDS + word.word then
        error "word lands at the wrong address";
      endif;
      engines[e].bank[b].fill := engines[e].bank[b].fill + 1;
      if engines[e].bank[b].fill = ROWS * WORDS then
        engines[e].bank[b].state := FULL;
        undefine engines[e].bank[b].fill;
      endif;
      written := true;
    endif;
  endfor;
  if !written then
    error "word for an engine with no fill bank";
  endif;
  for b: bank_t do
    if fill_bank_count(e) = 0 & engines[e].bank[b].state = RESERVED then
      engines[e].bank[b].state := FILLING;
      engines[e].bank[b].fill := 0;
    endif;
  endfor;
  start_processing(e);
  cover "word returned while starting credits are still owed" grants_left > 0;

  if route_address = ROWS * WORDS - 1 then
    for i: 0..ROUTE_DEPTH-2 do
      if i + 1 < route_count then
        route[i] := route[i + 1];
      else
        undefine route[i];
      endif;
    endfor;
    undefine route[ROUTE_DEPTH - 1];
    route_count := route_count - 1;
    if route_count = 0 then
      undefine route_address;
    else
      route_address := 0;
    endif;
  else
    route_address := route_address + 1;
  endif;

  returns := returns + 1;
end;

-- Engine finishes a bank and offers its result

ruleset e: engine_t; b: bank_t do
  rule "engine finishes"
    !block_in_reset & engines[e].bank[b].state = PROCESSING & !engines[e].result_valid
  ==>
  begin
    engines[e].result_valid := true;
    engines[e].result_tag := engines[e].bank[b].tag;
    engines[e].result_slot := slot_of(engines[e].bank[b].tag.seq);
    clear_bank(e, b);
    start_processing(e);
  end;
end;

-- Merger writes results into their slots and emits them in order

ruleset e: engine_t do
  rule "merger takes a result"
    !block_in_reset & engines[e].result_valid
  ==>
  var s: slot_t;
  begin
    s := engines[e].result_slot;
    cover "result arrives ahead of an older detection" s != slot_of(emit_seq);
    cover "every engine offers a result at once" forall other: engine_t do engines[other].result_valid endforall;
    if !slots[s].used | slots[s].done then
      error "result for a slot that is not waiting";
    endif;
    if slots[s].tag != engines[e].result_tag then
      error "result written into another detection's slot";
    endif;
    slots[s].done := true;
    engines[e].result_valid := false;
    undefine engines[e].result_tag;
    undefine engines[e].result_slot;
  end;
end;

rule "merger emits a detection"
  !block_in_reset & slots[slot_of(emit_seq)].done
==>
var s: slot_t;
begin
  s := slot_of(emit_seq);
  if slots[s].tag.seq != emit_seq | slots[s].tag.epoch != epoch then
    error "detection leaves out of descriptor order";
  endif;
  slots[s].used := false;
  slots[s].done := false;
  undefine slots[s].tag;
  emit_seq := (emit_seq + 1) % SEQUENCES;
end;

-- Credits

invariant "credits conserved"
  !CHECK_CONSERVATION
  | memory_credits + flight_count + returns + grants_left = CREDITS;

invariant "credit pulses reach a memory out of reset"
  !CHECK_CONSERVATION | returns = 0 | !memory_in_reset | block_in_reset;

invariant "no credits held across the memory reset"
  !memory_in_reset | memory_credits = 0;

-- Ownership

invariant "one fill bank per engine"
  forall e: engine_t do fill_bank_count(e) <= 1 endforall;

invariant "a detection owns one bank"
  forall e1: engine_t do forall b1: bank_t do forall e2: engine_t do forall b2: bank_t do
    (e1 = e2 & b1 = b2)
    | engines[e1].bank[b1].state = FREE
    | engines[e2].bank[b2].state = FREE
    | engines[e1].bank[b1].tag != engines[e2].bank[b2].tag
  endforall endforall endforall endforall;

invariant "every busy bank holds its reserved slot"
  forall e: engine_t do forall b: bank_t do
    engines[e].bank[b].state = FREE
    | (slots[slot_of(engines[e].bank[b].tag.seq)].used
       & !slots[slot_of(engines[e].bank[b].tag.seq)].done
       & slots[slot_of(engines[e].bank[b].tag.seq)].tag = engines[e].bank[b].tag)
  endforall endforall;

invariant "slots in use match the detections in flight"
  (dispatch_seq + SEQUENCES - emit_seq) % SEQUENCES = used_slot_count();

-- Routing

invariant "every routed detection has its fill bank"
  forall i: 0..ROUTE_DEPTH-1 do
    i >= route_count | fill_bank_count(route[i]) = 1
  endforall;

-- Progress

liveness "every accepted descriptor completes"
  queue_count = 0 & forall s: slot_t do !slots[s].used endforall;
