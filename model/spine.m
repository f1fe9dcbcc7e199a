const
  SOURCES: 2;
  BANKS: 2;
  OPS: 4;
  HOLD_DEPTH: 2;
  SIDE_DEPTH: 1;
  LANE_DEPTH: 1;
  BANK_CREDITS: 1;
  RSP_DEPTH: 1;
  OUT_DEPTH: 2;
  COUNT_MAX: 4;
  SEQ_MAX: 7;

  -- false gives the rule of the first plan, for the counterexamples
  HOLD_BY_SECTOR: true;
  RETRY_WHEN_SIDE_FULL: true;
  L1_WAITS_FOR_INV: true;
  COUNT_AT_LANE: true;

  -- false lets the network deliver a taken message after later responses;
  -- the L1 then also needs to wait for a message delivered after its acquire
  NETWORK_ORDERED: true;
  L1_WAITS_FOR_NEW_MESSAGE: false;

  -- sector D is in bank 0 and flag F in bank 1, op 0 of a source is its flush write
  SECTOR_D: 0;
  SECTOR_F: 1;
  FLUSH_OP: 0;
  PRODUCER: 0;
  CONSUMER: 1;

type
  source_t: 0..SOURCES-1;
  bank_t: 0..BANKS-1;
  op_t: 0..OPS-1;
  value_t: 0..2;
  seq_t: 0..SEQ_MAX;
  count_t: 0..COUNT_MAX;

  kind_t: enum { READ, WRITE, ACQUIRE, RELEASE, ACQUIRE_RELEASE, REMOTE_ACQUIRE, REMOTE_RELEASE };
  status_t: enum { IDLE, QUEUED, INFLIGHT, PERFORMED, RETRIED, WAIT_INV, DONE, SKIPPED };

  ref_t: record
    source: source_t;
    op: op_t;
  end;

  op_rec: record
    kind: kind_t;
    bank: bank_t;
    value: value_t;
    owner: source_t;
    has_after: boolean;
    after: op_t;
    has_check: boolean;
    check: op_t;
    status: status_t;
    seq: seq_t;
    result: value_t;
    invalidated: boolean;
  end;

  line_t: record
    valid: boolean;
    value: value_t;
  end;

  l1_t: record
    ops: array[op_t] of op_rec;
    out: array[0..OUT_DEPTH-1] of op_t;
    out_count: 0..OUT_DEPTH;
    cache: array[bank_t] of line_t;
    dirty: boolean;
    dirty_value: value_t;
    pending: boolean;
    in_network: boolean;
    flushing: boolean;
  end;

  slot_t: record
    valid: boolean;
    ref: ref_t;
  end;

  rsp_t: record
    ref: ref_t;
    data: value_t;
    inv: boolean;
  end;

  side_state_t: enum { FREE, RESERVED, PARKED, TAKEN };
  side_t: record
    state: side_state_t;
    ref: ref_t;
    target: source_t;
    data: value_t;
  end;

  dest_t: enum { NOWHERE, TO_HOLD, TO_LANE, TO_RETRY };
  route_t: record
    ok: boolean;
    dest: array[bank_t] of dest_t;
  end;

var
  l1: array[source_t] of l1_t;
  beat: array[bank_t] of slot_t;
  hold: array[0..HOLD_DEPTH-1] of ref_t;
  hold_count: 0..HOLD_DEPTH;
  lane: array[bank_t] of array[0..LANE_DEPTH-1] of ref_t;
  lane_count: array[bank_t] of 0..LANE_DEPTH;
  credits: array[bank_t] of 0..BANK_CREDITS;
  bank: array[bank_t] of array[0..BANK_CREDITS-1] of ref_t;
  bank_count: array[bank_t] of 0..BANK_CREDITS;
  rsp: array[bank_t] of array[0..RSP_DEPTH-1] of rsp_t;
  rsp_count: array[bank_t] of 0..RSP_DEPTH;
  side: array[0..SIDE_DEPTH-1] of side_t;
  retry: array[bank_t] of slot_t;
  count: array[source_t] of count_t;
  memory: array[bank_t] of value_t;

-- op classes

function op_of(r: ref_t): op_rec;
begin
  return l1[r.source].ops[r.op];
end;

function kind_of(r: ref_t): kind_t;
begin
  return l1[r.source].ops[r.op].kind;
end;

function bank_of(r: ref_t): bank_t;
begin
  return l1[r.source].ops[r.op].bank;
end;

function is_release(k: kind_t): boolean;
begin
  return k = RELEASE | k = ACQUIRE_RELEASE | k = REMOTE_RELEASE;
end;

function is_message(k: kind_t): boolean;
begin
  return k = ACQUIRE | k = ACQUIRE_RELEASE | k = REMOTE_ACQUIRE | k = REMOTE_RELEASE;
end;

function is_remote(k: kind_t): boolean;
begin
  return k = REMOTE_ACQUIRE | k = REMOTE_RELEASE;
end;

function returns_data(k: kind_t): boolean;
begin
  return k = READ | k = ACQUIRE | k = ACQUIRE_RELEASE | k = REMOTE_ACQUIRE;
end;

function writes_data(k: kind_t): boolean;
begin
  return k = WRITE | k = RELEASE | k = ACQUIRE_RELEASE | k = REMOTE_RELEASE;
end;

function message_target(r: ref_t): source_t;
begin
  if is_remote(l1[r.source].ops[r.op].kind) then
    return l1[r.source].ops[r.op].owner;
  end;
  return r.source;
end;

function flushing_any(): boolean;
begin
  return exists s: source_t do l1[s].flushing end;
end;

function side_free(): 0..SIDE_DEPTH;
var n: 0..SIDE_DEPTH;
begin
  n := 0;
  for i: 0..SIDE_DEPTH-1 do
    if side[i].state = FREE then n := n + 1; end;
  end;
  return n;
end;

-- acceptance order

function next_seq(): seq_t;
var top: 0..SEQ_MAX+1;
begin
  top := 0;
  for s: source_t do
    for o: op_t do
      if l1[s].ops[o].status = INFLIGHT & l1[s].ops[o].seq + 1 > top then
        top := l1[s].ops[o].seq + 1;
      end;
    end;
  end;
  return top;
end;

function seq_used(v: seq_t): boolean;
begin
  return exists s: source_t do exists o: op_t do
    l1[s].ops[o].status = INFLIGHT & l1[s].ops[o].seq = v end end;
end;

function seq_above(v: seq_t): boolean;
begin
  return exists s: source_t do exists o: op_t do
    l1[s].ops[o].status = INFLIGHT & l1[s].ops[o].seq > v end end;
end;

-- Sequence numbers are kept dense so that states that differ only in the
-- age of completed beats are the same state.
procedure compact_seq();
var v: seq_t;
begin
  v := 0;
  while v < SEQ_MAX do
    if !seq_used(v) & seq_above(v) then
      for s: source_t do
        for o: op_t do
          if l1[s].ops[o].status = INFLIGHT & l1[s].ops[o].seq > v then
            l1[s].ops[o].seq := l1[s].ops[o].seq - 1;
          end;
        end;
      end;
    else
      v := v + 1;
    end;
  end;
end;

procedure leave_order(r: ref_t; s: status_t);
begin
  l1[r.source].ops[r.op].status := s;
  undefine l1[r.source].ops[r.op].seq;
  compact_seq();
end;

-- hold rules

function hold_blocks(s: source_t; b: bank_t; limit: 0..HOLD_DEPTH): boolean;
begin
  for j: 0..HOLD_DEPTH-1 do
    if j < limit then
      if hold[j].source = s then return true; end;
      if HOLD_BY_SECTOR & bank_of(hold[j]) = b then return true; end;
    end;
  end;
  return false;
end;

procedure hold_push(r: ref_t);
begin
  assert hold_count < HOLD_DEPTH "hold buffer overflow";
  hold[hold_count] := r;
  hold_count := hold_count + 1;
end;

procedure hold_remove(i: 0..HOLD_DEPTH-1);
begin
  for j: 0..HOLD_DEPTH-1 do
    if j >= i & j + 1 < hold_count then
      hold[j] := hold[j + 1];
    end;
  end;
  hold_count := hold_count - 1;
  undefine hold[hold_count];
end;

-- dispatch toward the lane

procedure count_up(s: source_t);
begin
  assert count[s] < COUNT_MAX "write count overflow";
  count[s] := count[s] + 1;
end;

procedure reserve_side(r: ref_t);
var done: boolean;
begin
  done := false;
  for i: 0..SIDE_DEPTH-1 do
    if !done & side[i].state = FREE then
      side[i].state := RESERVED;
      side[i].ref := r;
      side[i].target := message_target(r);
      done := true;
    end;
  end;
  assert done "side buffer reservation without a free entry";
end;

procedure to_bank(r: ref_t);
var b: bank_t;
begin
  b := bank_of(r);
  assert credits[b] > 0 & bank_count[b] < BANK_CREDITS "request sent without a credit";
  credits[b] := credits[b] - 1;
  bank[b][bank_count[b]] := r;
  bank_count[b] := bank_count[b] + 1;
  if !COUNT_AT_LANE then
    count_up(r.source);
  end;
end;

procedure dispatch(r: ref_t);
var b: bank_t;
begin
  b := bank_of(r);
  if is_message(kind_of(r)) & side_free() = 0 then
    assert RETRY_WHEN_SIDE_FULL "message request dispatched without a side entry";
    assert !retry[b].valid "retry register overflow";
    retry[b].valid := true;
    retry[b].ref := r;
    leave_order(r, RETRIED);
  else
    if is_message(kind_of(r)) then
      reserve_side(r);
    end;
    if COUNT_AT_LANE then
      count_up(r.source);
    end;
    if lane_count[b] = 0 & credits[b] > 0 then
      to_bank(r);
    else
      assert lane_count[b] < LANE_DEPTH "lane queue overflow";
      lane[b][lane_count[b]] := r;
      lane_count[b] := lane_count[b] + 1;
    end;
  end;
end;

-- A request can leave for its lane if the lane has room, or, when it needs
-- a side entry that is not there, if the spine can answer it with RETRY.
function can_dispatch(r: ref_t; side_left: 0..SIDE_DEPTH): boolean;
var b: bank_t;
begin
  b := bank_of(r);
  if is_message(kind_of(r)) & side_left = 0 then
    return RETRY_WHEN_SIDE_FULL & !retry[b].valid;
  end;
  return lane_count[b] < LANE_DEPTH;
end;

-- beat register to hold or lane, whole beat at once

function beat_route(): route_t;
var p: route_t;
    used: 0..HOLD_DEPTH+2;
    side_left: 0..SIDE_DEPTH;
    r: ref_t;
    k: kind_t;
    held_source: array[source_t] of boolean;
    to_hold: boolean;
begin
  p.ok := true;
  used := hold_count;
  side_left := side_free();
  for s: source_t do held_source[s] := false; end;
  for b: bank_t do p.dest[b] := NOWHERE; end;

  -- non-release requests first: a release is the youngest of its source
  for pass: 0..1 do
    for b: bank_t do
      if beat[b].valid then
        r := beat[b].ref;
        k := kind_of(r);
        if is_release(k) = (pass = 1) then
          to_hold := is_release(k)
                     | hold_blocks(r.source, b, hold_count)
                     | held_source[r.source]
                     | (!RETRY_WHEN_SIDE_FULL & is_message(k) & side_left = 0);
          if to_hold then
            p.dest[b] := TO_HOLD;
            used := used + 1;
            held_source[r.source] := true;
            if used > HOLD_DEPTH then p.ok := false; end;
          elsif can_dispatch(r, side_left) then
            if is_message(k) & side_left > 0 then
              p.dest[b] := TO_LANE;
              side_left := side_left - 1;
            elsif is_message(k) then
              p.dest[b] := TO_RETRY;
            else
              p.dest[b] := TO_LANE;
            end;
          else
            p.ok := false;
          end;
        end;
      end;
    end;
  end;

  if forall b: bank_t do !beat[b].valid end then p.ok := false; end;
  return p;
end;

function beat_movable(): boolean;
var p: route_t;
begin
  p := beat_route();
  return p.ok;
end;

rule "beat leaves the beat register"
  beat_movable()
==>
var p: route_t;
    r: ref_t;
begin
  p := beat_route();
  for pass: 0..1 do
    for b: bank_t do
      if beat[b].valid then
        r := beat[b].ref;
        if is_release(kind_of(r)) = (pass = 1) then
          if p.dest[b] = TO_HOLD then
            hold_push(r);
          else
            dispatch(r);
          end;
        end;
      end;
    end;
  end;
  for b: bank_t do
    beat[b].valid := false;
    undefine beat[b].ref;
  end;
end;

-- hold buffer exit

ruleset i: 0..HOLD_DEPTH-1 do
  rule "held request leaves"
    i < hold_count
    & !hold_blocks(hold[i].source, bank_of(hold[i]), i)
    & (!is_release(kind_of(hold[i])) | count[hold[i].source] = 0)
    & (RETRY_WHEN_SIDE_FULL | !is_message(kind_of(hold[i])) | side_free() > 0)
    & can_dispatch(hold[i], side_free())
  ==>
  var r: ref_t;
  begin
    r := hold[i];
    hold_remove(i);
    dispatch(r);
  end;
end;

-- port: the L1s offer their queued requests

ruleset n0: 0..2; n1: 0..2 do
  rule "beat accepted"
    forall b: bank_t do !beat[b].valid end
    & n0 <= l1[0].out_count & n1 <= l1[1].out_count & n0 + n1 > 0
    & (n0 < 2 | (l1[0].ops[l1[0].out[0]].bank != l1[0].ops[l1[0].out[1]].bank
                 & !is_release(l1[0].ops[l1[0].out[0]].kind)))
    & (n1 < 2 | (l1[1].ops[l1[1].out[0]].bank != l1[1].ops[l1[1].out[1]].bank
                 & !is_release(l1[1].ops[l1[1].out[0]].kind)))
    & (forall k0: 0..1 do forall k1: 0..1 do
         (k0 >= n0 | k1 >= n1
          | l1[0].ops[l1[0].out[k0]].bank != l1[1].ops[l1[1].out[k1]].bank) end end)
  ==>
  var v: seq_t;
      n: 0..2;
      o: op_t;
  begin
    v := next_seq();
    for s: source_t do
      if s = 0 then n := n0; else n := n1; end;
      for k: 0..1 do
        if k < n then
          o := l1[s].out[k];
          beat[l1[s].ops[o].bank].valid := true;
          beat[l1[s].ops[o].bank].ref.source := s;
          beat[l1[s].ops[o].bank].ref.op := o;
          l1[s].ops[o].status := INFLIGHT;
          l1[s].ops[o].seq := v;
        end;
      end;
      for k: 0..OUT_DEPTH-1 do
        if k + n < l1[s].out_count then
          l1[s].out[k] := l1[s].out[k + n];
        end;
      end;
      l1[s].out_count := l1[s].out_count - n;
      for k: 0..OUT_DEPTH-1 do
        if k >= l1[s].out_count then undefine l1[s].out[k]; end;
      end;
    end;
  end;
end;

-- lane queue to bank, by credit

ruleset b: bank_t do
  rule "lane sends to bank"
    lane_count[b] > 0 & credits[b] > 0
  ==>
  var r: ref_t;
  begin
    r := lane[b][0];
    for k: 0..LANE_DEPTH-1 do
      if k + 1 < lane_count[b] then lane[b][k] := lane[b][k + 1]; end;
    end;
    lane_count[b] := lane_count[b] - 1;
    undefine lane[b][lane_count[b]];
    to_bank(r);
  end;
end;

-- bank performs; the response reaches the spine band register

-- each bank holds one sector here, so same bank means same sector
procedure check_order(r: ref_t);
var x: op_rec;
    y: op_rec;
begin
  x := op_of(r);
  for s: source_t do
    for o: op_t do
      y := l1[s].ops[o];
      if y.status = INFLIGHT & !(s = r.source & o = r.op) then
        if y.bank = x.bank & y.seq < x.seq then
          error "same sector performed out of acceptance order";
        end;
        if s = r.source & is_release(x.kind) & y.seq <= x.seq then
          error "release performed before an older request of its source";
        end;
        if s = r.source & is_release(y.kind) & y.seq < x.seq then
          error "request performed before an older release of its source";
        end;
      end;
    end;
  end;
end;

ruleset b: bank_t do
  rule "bank performs"
    bank_count[b] > 0 & rsp_count[b] < RSP_DEPTH
  ==>
  var r: ref_t;
      x: op_rec;
  begin
    r := bank[b][0];
    x := op_of(r);
    for k: 0..BANK_CREDITS-1 do
      if k + 1 < bank_count[b] then bank[b][k] := bank[b][k + 1]; end;
    end;
    bank_count[b] := bank_count[b] - 1;
    undefine bank[b][bank_count[b]];
    credits[b] := credits[b] + 1;

    check_order(r);
    rsp[b][rsp_count[b]].ref := r;
    rsp[b][rsp_count[b]].inv := is_message(x.kind);
    if returns_data(x.kind) then
      rsp[b][rsp_count[b]].data := memory[b];
    else
      rsp[b][rsp_count[b]].data := 0;
    end;
    if writes_data(x.kind) then
      memory[b] := x.value;
    end;
    rsp_count[b] := rsp_count[b] + 1;

    assert count[r.source] > 0 "write count underflow";
    count[r.source] := count[r.source] - 1;
    leave_order(r, PERFORMED);
  end;
end;

-- L1 side

procedure finish(s: source_t; o: op_t; v: value_t);
var x: op_rec;
begin
  x := l1[s].ops[o];
  l1[s].ops[o].status := DONE;
  undefine l1[s].ops[o].invalidated;
  if returns_data(x.kind) then
    l1[s].ops[o].result := v;
    if x.has_check then
      if l1[s].ops[x.check].result = 1 & v != 1 then
        error "acquire saw the release but a later read missed its write";
      end;
    end;
  else
    undefine l1[s].ops[o].result;
  end;
end;

procedure receive(r: ref_t; retried: boolean; v: value_t; inv: boolean);
var x: op_rec;
    s: source_t;
begin
  s := r.source;
  x := op_of(r);
  if retried then
    if x.status != RETRIED | !is_message(x.kind) then
      error "unexpected RETRY";
    end;
    l1[s].ops[r.op].status := IDLE;
    undefine l1[s].ops[r.op].seq;
    return;
  end;
  if x.status != PERFORMED then
    error "unexpected response";
  end;
  if inv != is_message(x.kind) then
    error "INV flag does not match the request";
  end;
  if returns_data(x.kind) then
    l1[s].cache[x.bank].valid := true;
    l1[s].cache[x.bank].value := v;
  end;
  if r.op = FLUSH_OP & l1[s].flushing then
    l1[s].flushing := false;
  end;
  -- a remote acquire invalidates the owner, so the requester drops its own
  -- lines itself
  if x.kind = REMOTE_ACQUIRE then
    for b: bank_t do
      l1[s].cache[b].valid := false;
      undefine l1[s].cache[b].value;
    end;
  end;
  if (x.kind = ACQUIRE | x.kind = ACQUIRE_RELEASE) & L1_WAITS_FOR_INV then
    l1[s].ops[r.op].status := WAIT_INV;
    l1[s].ops[r.op].result := v;
  else
    finish(s, r.op, v);
  end;
end;

ruleset b: bank_t do
  rule "response queue head moves"
    rsp_count[b] > 0
  ==>
  var e: rsp_t;
      found: boolean;
  begin
    e := rsp[b][0];
    for k: 0..RSP_DEPTH-1 do
      if k + 1 < rsp_count[b] then rsp[b][k] := rsp[b][k + 1]; end;
    end;
    rsp_count[b] := rsp_count[b] - 1;
    undefine rsp[b][rsp_count[b]];

    if e.inv then
      found := false;
      for i: 0..SIDE_DEPTH-1 do
        if !found & side[i].state = RESERVED & side[i].ref = e.ref then
          side[i].state := PARKED;
          side[i].data := e.data;
          found := true;
        end;
      end;
      if !found then error "INV response without a reserved side entry"; end;
    else
      receive(e.ref, false, e.data, false);
    end;
  end;
end;

ruleset i: 0..SIDE_DEPTH-1 do
  rule "invalidation message taken"
    side[i].state = PARKED & !flushing_any()
  ==>
  begin
    if NETWORK_ORDERED then
      l1[side[i].target].pending := true;
    else
      l1[side[i].target].in_network := true;
    end;
    side[i].state := TAKEN;
  end;

  rule "parked response released"
    side[i].state = TAKEN
  ==>
  begin
    receive(side[i].ref, false, side[i].data, true);
    side[i].state := FREE;
    undefine side[i].ref;
    undefine side[i].target;
    undefine side[i].data;
  end;
end;

ruleset b: bank_t do
  rule "RETRY answered"
    retry[b].valid
  ==>
  begin
    receive(retry[b].ref, true, 0, false);
    retry[b].valid := false;
    undefine retry[b].ref;
  end;
end;

procedure queue_op(s: source_t; o: op_t);
begin
  assert l1[s].out_count < OUT_DEPTH "L1 request queue overflow";
  l1[s].out[l1[s].out_count] := o;
  l1[s].out_count := l1[s].out_count + 1;
  l1[s].ops[o].status := QUEUED;
  if L1_WAITS_FOR_NEW_MESSAGE
     & (l1[s].ops[o].kind = ACQUIRE | l1[s].ops[o].kind = ACQUIRE_RELEASE) then
    l1[s].ops[o].invalidated := false;
  end;
end;

function ready(s: source_t; o: op_t): boolean;
var x: op_rec;
begin
  x := l1[s].ops[o];
  return o != FLUSH_OP & x.status = IDLE
         & (!x.has_after | l1[s].ops[x.after].status = DONE);
end;

ruleset s: source_t; o: op_t do
  rule "L1 issues"
    ready(s, o) & l1[s].out_count < OUT_DEPTH
    & !(is_release(l1[s].ops[o].kind) & l1[s].dirty)
  ==>
  var x: op_rec;
  begin
    x := l1[s].ops[o];
    if x.kind = READ & l1[s].cache[x.bank].valid then
      finish(s, o, l1[s].cache[x.bank].value);
    else
      queue_op(s, o);
    end;
  end;

  rule "L1 flushes before a release"
    ready(s, o) & is_release(l1[s].ops[o].kind) & l1[s].dirty
    & l1[s].out_count < OUT_DEPTH
  ==>
  begin
    l1[s].dirty := false;
    l1[s].ops[FLUSH_OP].value := l1[s].dirty_value;
    undefine l1[s].dirty_value;
    queue_op(s, FLUSH_OP);
  end;
end;

ruleset s: source_t do
  rule "L1 applies invalidations"
    l1[s].pending & !l1[s].flushing
    & (!l1[s].dirty | l1[s].out_count < OUT_DEPTH)
  ==>
  begin
    if l1[s].dirty then
      l1[s].dirty := false;
      l1[s].flushing := true;
      l1[s].ops[FLUSH_OP].value := l1[s].dirty_value;
      undefine l1[s].dirty_value;
      queue_op(s, FLUSH_OP);
    else
      for b: bank_t do
        l1[s].cache[b].valid := false;
        undefine l1[s].cache[b].value;
      end;
      l1[s].pending := false;
      if L1_WAITS_FOR_NEW_MESSAGE then
        for o: op_t do
          if !isundefined(l1[s].ops[o].invalidated) then
            l1[s].ops[o].invalidated := true;
          end;
        end;
      end;
    end;
  end;

  rule "network delivers a message"
    l1[s].in_network
  ==>
  begin
    l1[s].in_network := false;
    l1[s].pending := true;
  end;
end;

ruleset s: source_t; o: op_t do
  rule "L1 completes an acquire"
    l1[s].ops[o].status = WAIT_INV & !l1[s].pending & !l1[s].flushing
    & (!L1_WAITS_FOR_NEW_MESSAGE | l1[s].ops[o].invalidated)
  ==>
  begin
    finish(s, o, l1[s].ops[o].result);
  end;
end;

-- end of run

function all_done(): boolean;
begin
  return forall s: source_t do forall o: op_t do
    l1[s].ops[o].status = DONE | l1[s].ops[o].status = SKIPPED end end
    & forall s: source_t do !l1[s].pending & !l1[s].in_network end;
end;

rule "all requests answered"
  all_done()
==>
begin
end;

-- programs

procedure set_op(s: source_t; o: op_t; k: kind_t; b: bank_t; v: value_t);
begin
  l1[s].ops[o].kind := k;
  l1[s].ops[o].bank := b;
  l1[s].ops[o].value := v;
  l1[s].ops[o].owner := s;
  l1[s].ops[o].has_after := false;
  undefine l1[s].ops[o].after;
  l1[s].ops[o].has_check := false;
  undefine l1[s].ops[o].check;
  l1[s].ops[o].status := IDLE;
  undefine l1[s].ops[o].seq;
  undefine l1[s].ops[o].result;
  undefine l1[s].ops[o].invalidated;
end;

procedure after(s: source_t; o: op_t; a: op_t);
begin
  l1[s].ops[o].has_after := true;
  l1[s].ops[o].after := a;
end;

procedure skip(s: source_t; o: op_t);
begin
  set_op(s, o, READ, SECTOR_D, 0);
  l1[s].ops[o].status := SKIPPED;
end;

ruleset producer_program: 0..3; consumer_program: 0..3 do
  startstate "reset"
  begin
    clear beat;
    for b: bank_t do
      beat[b].valid := false;
      undefine beat[b].ref;
      retry[b].valid := false;
      undefine retry[b].ref;
    end;
    undefine hold;
    hold_count := 0;
    undefine lane;
    undefine bank;
    undefine rsp;
    for b: bank_t do
      lane_count[b] := 0;
      bank_count[b] := 0;
      rsp_count[b] := 0;
      credits[b] := BANK_CREDITS;
      memory[b] := 0;
    end;
    for i: 0..SIDE_DEPTH-1 do
      side[i].state := FREE;
      undefine side[i].ref;
      undefine side[i].target;
      undefine side[i].data;
    end;

    for s: source_t do
      count[s] := 0;
      undefine l1[s].out;
      l1[s].out_count := 0;
      for b: bank_t do
        l1[s].cache[b].valid := false;
        undefine l1[s].cache[b].value;
      end;
      l1[s].dirty := false;
      undefine l1[s].dirty_value;
      l1[s].pending := false;
      l1[s].in_network := false;
      l1[s].flushing := false;
      for o: op_t do skip(s, o); end;
    end;

    -- the producer holds D dirty; its flush write is op 0
    l1[PRODUCER].dirty := true;
    l1[PRODUCER].dirty_value := 1;
    set_op(PRODUCER, FLUSH_OP, WRITE, SECTOR_D, 0);
    set_op(CONSUMER, FLUSH_OP, WRITE, SECTOR_D, 0);
    l1[CONSUMER].ops[FLUSH_OP].status := SKIPPED;

    -- producer, D = 1 dirty:
    --   0 release F = 1
    --   1 acquire F, release F = 1
    --   2 acquire-release exchange F = 1
    --   3 acquire F and release F = 1 from two wavefronts, not ordered
    if producer_program = 0 then
      set_op(PRODUCER, 1, RELEASE, SECTOR_F, 1);
    elsif producer_program = 1 then
      set_op(PRODUCER, 1, ACQUIRE, SECTOR_F, 0);
      set_op(PRODUCER, 2, RELEASE, SECTOR_F, 1);
      after(PRODUCER, 2, 1);
    elsif producer_program = 2 then
      set_op(PRODUCER, 1, ACQUIRE_RELEASE, SECTOR_F, 1);
    else
      set_op(PRODUCER, 1, ACQUIRE, SECTOR_F, 0);
      set_op(PRODUCER, 2, RELEASE, SECTOR_F, 1);
    end;

    -- consumer, the last read of D is checked against what the acquire saw:
    --   0 read D, acquire F, read D
    --   1 remote release F = 2 to the producer, acquire F, read D
    --   2 read D, remote acquire F from the producer, read D
    --   3 remote release F = 2, remote acquire F, read D
    if consumer_program = 0 | consumer_program = 2 then
      set_op(CONSUMER, 1, READ, SECTOR_D, 0);
    else
      set_op(CONSUMER, 1, REMOTE_RELEASE, SECTOR_F, 2);
      l1[CONSUMER].ops[1].owner := PRODUCER;
    end;
    if consumer_program <= 1 then
      set_op(CONSUMER, 2, ACQUIRE, SECTOR_F, 0);
    else
      set_op(CONSUMER, 2, REMOTE_ACQUIRE, SECTOR_F, 0);
      l1[CONSUMER].ops[2].owner := PRODUCER;
    end;
    after(CONSUMER, 2, 1);
    set_op(CONSUMER, 3, READ, SECTOR_D, 0);
    after(CONSUMER, 3, 2);
    l1[CONSUMER].ops[3].has_check := true;
    l1[CONSUMER].ops[3].check := 2;
  end;
end;

function counted(s: source_t): 0..BANKS*(LANE_DEPTH+BANK_CREDITS);
var n: 0..BANKS*(LANE_DEPTH+BANK_CREDITS);
begin
  n := 0;
  for b: bank_t do
    for k: 0..BANK_CREDITS-1 do
      if k < bank_count[b] & bank[b][k].source = s then n := n + 1; end;
    end;
    if COUNT_AT_LANE then
      for k: 0..LANE_DEPTH-1 do
        if k < lane_count[b] & lane[b][k].source = s then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

invariant "write count equals counted requests in flight"
  forall s: source_t do count[s] = counted(s) end;

liveness "every request is answered"
  all_done();

cover "RETRY answered" exists b: bank_t do retry[b].valid end;
cover "hold buffer full" hold_count = HOLD_DEPTH;
cover "response parked while an L1 flushes"
  flushing_any() & exists i: 0..SIDE_DEPTH-1 do side[i].state = PARKED end;
cover "counted write waits for a credit"
  exists b: bank_t do lane_count[b] > 0 & credits[b] = 0 end;
cover "release held with its count nonzero"
  exists i: 0..HOLD_DEPTH-1 do i < hold_count & is_release(kind_of(hold[i]))
    & count[hold[i].source] > 0 end;
cover "acquire waits for its own flush"
  exists s: source_t do l1[s].flushing
    & exists o: op_t do l1[s].ops[o].status = WAIT_INV end end;
