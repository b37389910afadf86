-- Merger pipeline model

-- Each rule firing is one clk cycle. The merger state below follows the
-- registers of rtl/merger.sv, and the environment (dispatch, engines, target
-- consumer) picks its inputs freely in every cycle.

const
  NSLOT: 4;
  NENG: 2;
  MAXC: 2;
  NCREDIT: 3;
  NFIFO: 2;
  NQUEUE: 8;
  NADDR: 4;
  NHELD: 1;

  -- Select a known fault: 0 none, 1 read not stalled by a bank conflict,
  -- 2 empty slot freed while records are still in flight.
  BROKEN: 0;

type
  slot_t: 0..NSLOT-1;
  ptr_t: 0..2*NSLOT-1;
  eng_t: 0..NENG-1;
  rank_t: 0..MAXC-1;
  count_t: 0..MAXC;
  bank_t: 0..1;
  addr_t: 0..NADDR-1;
  credit_t: 0..NCREDIT;
  fifo_len_t: 0..NFIFO;
  fifo_t: 0..NFIFO-1;
  queue_len_t: 0..NQUEUE;
  queue_t: 0..NQUEUE-1;
  choice_t: 0..MAXC+1;
  alloc_choice_t: 0..NENG;
  held_t: 0..NHELD;

  -- record identity, good is false for a word that was never written
  word_t: record
    good: boolean;
    slot: slot_t;
    rank: rank_t;
  end;

  cell_t: record
    unread: boolean;
    data: word_t;
  end;

  entry_t: record
    data: word_t;
    last: boolean;
  end;

  -- an engine works through the detections given to it in order
  engine_t: record
    held: held_t;
    slots: array [0..NHELD-1] of slot_t;
    active: boolean;
    valid: boolean;
    count: count_t;
    beat: rank_t;
  end;

  phase_t: enum { PENDING, BURST, DELIVERED };

  detection_t: record
    slot: slot_t;
    phase: phase_t;
    count: count_t;
    sent: count_t;
    freed: boolean;
  end;

var
  -- slot pointers
  head: ptr_t;
  tail: ptr_t;
  alloc_ready: boolean;

  -- slot table
  done: array [slot_t] of boolean;
  count: array [slot_t] of count_t;

  -- result arbiter
  grant: array [eng_t] of boolean;
  last_grant: eng_t;
  rank: array [eng_t] of rank_t;

  -- write stage
  write_valid: boolean;
  write_slot: slot_t;
  write_rank: rank_t;
  write_count: count_t;
  write_last: boolean;
  write_data: word_t;

  -- head slot and read stages
  head_done: boolean;
  head_count: count_t;
  read_rank: rank_t;
  stage1_valid: boolean;
  stage1: entry_t;
  stage2_valid: boolean;
  stage2: entry_t;

  -- reorder banks
  memory: array [bank_t] of array [addr_t] of cell_t;

  -- output register and queue
  out_valid: boolean;
  out: entry_t;
  fifo: array [fifo_t] of entry_t;
  fifo_len: fifo_len_t;
  credit: credit_t;

  -- status outputs
  detection_done: boolean;
  busy: boolean;

  -- environment
  engine: array [eng_t] of engine_t;
  queue: array [queue_t] of detection_t;
  queue_len: queue_len_t;

-- slot allocated in the merger
function occupied(slot: slot_t): boolean;
var
  used: 0..2*NSLOT;
  offset: slot_t;
begin
  used := (tail + 2*NSLOT - head) % (2*NSLOT);
  offset := (slot + NSLOT - (head % NSLOT)) % NSLOT;
  return offset < used;
end;

-- transfers of one result burst
function beats(count: count_t): count_t;
begin
  if count = 0 then
    return 1;
  endif;
  return count;
end;

-- open detection of a slot
function find_open(slot: slot_t): queue_len_t;
begin
  for i: queue_t do
    if i < queue_len then
      if queue[i].slot = slot & !queue[i].freed then
        return i;
      endif;
    endif;
  end;
  return NQUEUE;
end;

function transfers(e: eng_t): boolean;
begin
  return grant[e] & engine[e].valid;
end;

-- engine free for a new burst after this cycle
function idle_after(e: eng_t): boolean;
begin
  if !engine[e].active then
    return true;
  endif;
  return transfers(e) & engine[e].beat = beats(engine[e].count) - 1;
end;

-- detections given to an engine and not started after this cycle
function waiting_after(e: eng_t): held_t;
begin
  if engine[e].active then
    return engine[e].held - 1;
  endif;
  return engine[e].held;
end;

-- legal engine input for this cycle
function choice_ok(e: eng_t; c: choice_t): boolean;
begin
  if c = 0 then
    return true;
  endif;
  if !idle_after(e) then
    -- bursts go back to back
    return false;
  endif;
  return waiting_after(e) > 0;
end;

procedure drop_head_detection();
begin
  for i: queue_t do
    if i + 1 < queue_len then
      queue[i] := queue[i + 1];
    endif;
  end;
  queue_len := queue_len - 1;
  undefine queue[queue_len];
end;

procedure push_fifo(data: entry_t);
begin
  if fifo_len = NFIFO then
    error "output queue overflow";
  endif;
  fifo[fifo_len] := data;
  fifo_len := fifo_len + 1;
end;

procedure pop_fifo(var data: entry_t);
begin
  data := fifo[0];
  for i: fifo_t do
    if i + 1 < fifo_len then
      fifo[i] := fifo[i + 1];
    endif;
  end;
  fifo_len := fifo_len - 1;
  undefine fifo[fifo_len];
end;

ruleset choice0: choice_t; choice1: choice_t; alloc: alloc_choice_t; ready: boolean do
rule "cycle"
  choice_ok(0, choice0) & choice_ok(1, choice1)
  & (alloc = 0 | (alloc_ready & engine[alloc - 1].held < NHELD))
==>
var
  xfer: array [eng_t] of boolean;
  accepted: boolean;
  winner: eng_t;
  tag: slot_t;
  last_beat: boolean;
  pop: boolean;
  index: queue_len_t;
  found: boolean;
  head_slot: slot_t;
  next_slot: slot_t;
  read_bank: bank_t;
  address: addr_t;
  write_active: boolean;
  want: boolean;
  conflict: boolean;
  issue: boolean;
  empty_free: boolean;
  last_read: boolean;
  advance: boolean;
  read_word: word_t;
  next_head_done: boolean;
  next_head_count: count_t;
  incoming_valid: boolean;
  incoming: entry_t;
  old_valid: boolean;
  old_out: entry_t;
  request: boolean;
  pick: eng_t;
  e: eng_t;
  c: choice_t;
begin
  -- check completion pulse
  if detection_done then
    if queue_len = 0 then
      error "completion pulse with no detection open";
    endif;
    if !(queue[0].phase = DELIVERED & queue[0].freed) then
      error "completion pulse before the slot was freed";
    endif;
    if queue[0].sent != queue[0].count then
      error "completion pulse before every record was sent";
    endif;
    drop_head_detection();
  endif;

  -- check output transfer
  pop := out_valid & ready;
  if pop then
    found := false;
    for i: queue_t do
      if !found & i < queue_len then
        if !(queue[i].phase = DELIVERED & queue[i].sent = queue[i].count) then
          found := true;
          index := i;
        endif;
      endif;
    end;
    if !found then
      error "record sent with no detection owing one";
    endif;
    if queue[index].phase != DELIVERED then
      error "record sent before its detection was delivered";
    endif;
    if !out.data.good then
      error "record data was never written";
    endif;
    if out.data.slot != queue[index].slot | out.data.rank != queue[index].sent then
      error "record out of order or wrong data";
    endif;
    if out.last != (queue[index].sent + 1 = queue[index].count) then
      error "tgt_last not on the last record of the detection";
    endif;
    queue[index].sent := queue[index].sent + 1;
  endif;

  -- find accepted result
  accepted := false;
  for i: eng_t do
    xfer[i] := transfers(i);
    if xfer[i] then
      if accepted then
        error "two results accepted in one cycle";
      endif;
      accepted := true;
      winner := i;
    endif;
  end;
  if accepted then
    tag := engine[winner].slots[0];
    last_beat := engine[winner].beat = beats(engine[winner].count) - 1;
    if !occupied(tag) then
      error "result for a slot not allocated";
    endif;
    if done[tag] then
      error "second result burst for a done slot";
    endif;
  endif;

  -- decide read of head slot
  head_slot := head % NSLOT;
  read_bank := head_slot % 2;
  write_active := false;
  if write_valid then
    write_active := write_count > 0;
  endif;
  want := false;
  empty_free := false;
  if head_done then
    want := head_count > 0 & credit < NCREDIT;
    empty_free := head_count = 0 & (credit = 0 | BROKEN = 2);
  endif;
  conflict := false;
  if write_active then
    conflict := write_slot % 2 = read_bank;
  endif;
  issue := want & (!conflict | BROKEN = 1);
  last_read := false;
  if issue then
    last_read := read_rank = head_count - 1;
  endif;
  advance := last_read | empty_free;

  -- read bank
  undefine read_word;
  if issue then
    address := (head_slot / 2) * MAXC + read_rank;
    if conflict then
      -- the write takes the port and the read returns a stale word
      read_word.good := false;
    else
      if !memory[read_bank][address].unread then
        error "read of an address holding no unread record";
      endif;
      read_word := memory[read_bank][address].data;
      memory[read_bank][address].unread := false;
      undefine memory[read_bank][address].data;
    endif;
  endif;

  -- write bank
  if write_active then
    address := (write_slot / 2) * MAXC + write_rank;
    if memory[write_slot % 2][address].unread then
      error "bank address overwritten before it was read";
    endif;
    memory[write_slot % 2][address].unread := true;
    memory[write_slot % 2][address].data := write_data;
  endif;

  -- sample head slot status before the table changes
  if advance then
    next_slot := (head + 1) % NSLOT;
  else
    next_slot := head_slot;
  endif;
  next_head_done := done[next_slot];
  undefine next_head_count;
  if next_head_done then
    next_head_count := count[next_slot];
  endif;

  -- free head slot
  if advance then
    index := NQUEUE;
    for i: queue_t do
      if index = NQUEUE & i < queue_len then
        if !queue[i].freed then
          index := i;
        endif;
      endif;
    end;
    if index = NQUEUE then
      error "slot freed with no detection open";
    endif;
    if queue[index].slot != head_slot | queue[index].phase != DELIVERED then
      error "slot freed before its results arrived";
    endif;
    queue[index].freed := true;
    done[head_slot] := false;
    undefine count[head_slot];
    head := (head + 1) % (2*NSLOT);
    read_rank := 0;
  elsif issue then
    read_rank := read_rank + 1;
  endif;

  -- mark slot done
  if write_valid then
    if write_last then
      done[write_slot] := true;
      count[write_slot] := write_count;
    endif;
  endif;

  head_done := next_head_done;
  if next_head_done then
    head_count := next_head_count;
  else
    undefine head_count;
  endif;

  -- load write stage
  if accepted then
    write_valid := true;
    write_slot := tag;
    write_rank := rank[winner];
    write_count := engine[winner].count;
    write_last := last_beat;
    write_data.good := true;
    write_data.slot := tag;
    write_data.rank := engine[winner].beat;
    if last_beat then
      rank[winner] := 0;
    else
      rank[winner] := rank[winner] + 1;
    endif;
  else
    write_valid := false;
    undefine write_slot;
    undefine write_rank;
    undefine write_count;
    undefine write_last;
    undefine write_data;
  endif;

  -- grant next result, others before the same engine
  request := false;
  for k := 1 to NENG do
    e := (last_grant + k) % NENG;
    if !request & engine[e].valid & !xfer[e] then
      request := true;
      pick := e;
    endif;
  end;
  for i: eng_t do
    grant[i] := false;
  end;
  if request then
    grant[pick] := true;
    last_grant := pick;
  elsif accepted & !last_beat then
    grant[winner] := true;
    last_grant := winner;
  endif;

  -- advance read stages
  incoming_valid := stage2_valid;
  incoming := stage2;
  stage2_valid := stage1_valid;
  stage2 := stage1;
  stage1_valid := issue;
  undefine stage1;
  if issue then
    stage1.data := read_word;
    stage1.last := last_read;
  endif;

  -- update output register and queue
  old_valid := out_valid;
  old_out := out;
  if !out_valid | pop then
    if fifo_len > 0 then
      pop_fifo(out);
      out_valid := true;
      if incoming_valid then
        push_fifo(incoming);
      endif;
    elsif incoming_valid then
      out := incoming;
      out_valid := true;
    else
      out_valid := false;
      undefine out;
    endif;
  elsif incoming_valid then
    push_fifo(incoming);
  endif;

  -- check output held under backpressure
  if old_valid & !ready then
    if !out_valid | out.last != old_out.last | out.data.good != old_out.data.good then
      error "output changed while tgt_ready was low";
    endif;
    if out.data.good then
      if out.data.slot != old_out.data.slot | out.data.rank != old_out.data.rank then
        error "output changed while tgt_ready was low";
      endif;
    endif;
  endif;

  if issue & !pop then
    credit := credit + 1;
  elsif pop & !issue then
    credit := credit - 1;
  endif;

  detection_done := empty_free;
  if pop then
    detection_done := old_out.last | empty_free;
  endif;

  -- allocate slot
  if alloc != 0 then
    if find_open(tail % NSLOT) != NQUEUE then
      error "slot allocated twice before it was freed";
    endif;
    if queue_len = NQUEUE then
      error "model queue too short";
    endif;
    queue[queue_len].slot := tail % NSLOT;
    queue[queue_len].phase := PENDING;
    queue[queue_len].sent := 0;
    queue[queue_len].freed := false;
    queue_len := queue_len + 1;
    engine[alloc - 1].slots[engine[alloc - 1].held] := tail % NSLOT;
    engine[alloc - 1].held := engine[alloc - 1].held + 1;
    tail := (tail + 1) % (2*NSLOT);
  endif;

  alloc_ready := (tail + 2*NSLOT - head) % (2*NSLOT) != NSLOT;
  busy := head != tail | credit != 0;

  -- step engines
  for i: eng_t do
    if xfer[i] then
      if engine[i].beat = beats(engine[i].count) - 1 then
        index := find_open(engine[i].slots[0]);
        queue[index].phase := DELIVERED;
        for j: 0..NHELD-1 do
          if j + 1 < engine[i].held then
            engine[i].slots[j] := engine[i].slots[j + 1];
          endif;
        end;
        engine[i].held := engine[i].held - 1;
        undefine engine[i].slots[engine[i].held];
        engine[i].active := false;
        engine[i].valid := false;
        undefine engine[i].count;
        undefine engine[i].beat;
      else
        engine[i].beat := engine[i].beat + 1;
      endif;
    endif;
    if i = 0 then
      c := choice0;
    else
      c := choice1;
    endif;
    if c != 0 then
      if engine[i].active then
        engine[i].valid := true;
      else
        index := find_open(engine[i].slots[0]);
        queue[index].phase := BURST;
        queue[index].count := c - 1;
        engine[i].active := true;
        engine[i].valid := true;
        engine[i].count := c - 1;
        engine[i].beat := 0;
      endif;
    endif;
  end;
end;
endruleset;

startstate "reset"
begin
  head := 0;
  tail := 0;
  alloc_ready := true;
  for s: slot_t do
    done[s] := false;
    undefine count[s];
  end;
  for e: eng_t do
    grant[e] := false;
    rank[e] := 0;
    undefine engine[e];
    engine[e].held := 0;
    engine[e].active := false;
    engine[e].valid := false;
  end;
  last_grant := NENG - 1;
  write_valid := false;
  undefine write_slot;
  undefine write_rank;
  undefine write_count;
  undefine write_last;
  undefine write_data;
  head_done := false;
  undefine head_count;
  read_rank := 0;
  stage1_valid := false;
  undefine stage1;
  stage2_valid := false;
  undefine stage2;
  for b: bank_t do
    for a: addr_t do
      memory[b][a].unread := false;
      undefine memory[b][a].data;
    end;
  end;
  out_valid := false;
  undefine out;
  undefine fifo;
  fifo_len := 0;
  credit := 0;
  detection_done := false;
  busy := false;
  undefine queue;
  queue_len := 0;
end;

invariant "one grant at most"
  !(grant[0] & grant[1]);

invariant "busy while a slot is allocated or a record is in flight"
  busy = (head != tail | credit != 0);

invariant "credits count the records in flight"
  credit = (stage1_valid ? 1 : 0) + (stage2_valid ? 1 : 0)
           + (out_valid ? 1 : 0) + fifo_len;

invariant "output register filled before the queue"
  out_valid | fifo_len = 0;

liveness "every detection completes"
  detection_done | queue_len = 0;
