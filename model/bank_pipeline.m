const
  ENTRIES: 4;
  SECTORS: 2;
  RSP_CREDITS: 3;
  FORWARD_RUN: 4;
  WAIT_LIMIT: 3;

  -- false gives unbounded forwarding, as first planned
  STARVATION_BOUND: true;
  FORWARD_EN: true;

  -- true counts fills in the bound as well, which the fill-only arrivals need
  FILL_IN_BOUND: false;

  -- true issues a forwarded atomic ahead of older ready requests, counts the
  -- run while any request that needs a read is free of hazards, and ends the
  -- block at the next read
  FORWARD_FIRST: false;

  -- the spine may hold back response credits
  CREDIT_STALLS: true;

  -- 0: any request to any sector; 1: reads to sector 0, atomics and fills
  -- to the others, which is what the port bound needs; 2: reads to sector 0,
  -- fills to the others
  ARRIVALS: 0;

  -- stages after issue: 1 macro read, 2 ALU, 3 write-back and response
  READ_STAGE: 1;
  ALU_STAGE: 2;
  WRITE_STAGE: 3;

type
  entry_t: scalarset(ENTRIES);
  sector_t: 0..SECTORS-1;
  value_t: 0..3;
  age_t: 0..ENTRIES-1;
  stage_t: 0..WRITE_STAGE;
  wait_t: 0..WAIT_LIMIT+1;
  op_t: enum { READ, WRITE, ADD, FILL };
  arrival_t: enum { NONE, ARRIVE_READ, ARRIVE_WRITE, ARRIVE_ADD, ARRIVE_FILL };

  request_t: record
    used: boolean;
    op: op_t;
    sector: sector_t;
    age: age_t;
    has_pred: boolean;
    pred: entry_t;
    stage: stage_t;
    forwarded: boolean;
    expect: value_t;
  end;

var
  buffer: array[entry_t] of request_t;
  memory: array[sector_t] of value_t;
  reference: array[sector_t] of value_t;
  read_data: value_t;
  alu_result: value_t;
  rsp_free: 0..RSP_CREDITS;
  rsp_owed: 0..RSP_CREDITS;
  forward_run: 0..FORWARD_RUN;
  blocked: boolean;
  blocked_for: entry_t;
  waited: wait_t;

-- request classes

function writes(op: op_t): boolean;
begin
  return op != READ;
end;

function responds(op: op_t): boolean;
begin
  return op != FILL;
end;

-- Plain writes set bit 1 and keep bit 0, so a write that reads a stale
-- sector gives a wrong result.
function merged(op: op_t; old: value_t): value_t;
begin
  switch op
  case WRITE: return (old % 2) + 2;
  case ADD: return (old + 1) % 4;
  case FILL: return 0;
  else return old;
  end;
end;

function allocated(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if buffer[e].used then n := n + 1; end;
  end;
  return n;
end;

-- the macro slot of the next cycle holds the write of the request now in the ALU stage
function port_busy_next(): boolean;
begin
  return exists e: entry_t do
    buffer[e].used & buffer[e].stage = ALU_STAGE & writes(buffer[e].op) end;
end;

-- hazard chain

function can_forward(e: entry_t): boolean;
var p: entry_t;
begin
  if !FORWARD_EN | !buffer[e].has_pred | buffer[e].op != ADD then return false; end;
  p := buffer[e].pred;
  return buffer[p].op = ADD & buffer[p].stage = READ_STAGE;
end;

-- A successor of a read may go once the read has issued. Every other
-- successor waits until its predecessor's write is done, which frees the
-- predecessor's entry and clears the pointer.
function chain_clear(e: entry_t): boolean;
var p: entry_t;
begin
  if !buffer[e].has_pred then return true; end;
  p := buffer[e].pred;
  return buffer[p].op = READ & buffer[p].stage >= READ_STAGE;
end;

function has_credit(e: entry_t): boolean;
begin
  return !responds(buffer[e].op) | rsp_free > 0;
end;

function ready_plain(e: entry_t): boolean;
begin
  return buffer[e].used & buffer[e].stage = 0 & chain_clear(e) & has_credit(e)
         & !port_busy_next();
end;

function ready_forward(e: entry_t): boolean;
begin
  return buffer[e].used & buffer[e].stage = 0 & can_forward(e) & has_credit(e)
         & !(STARVATION_BOUND & blocked);
end;

-- fills take no read slot, so they go even while the next slot is a write
function ready_fill(e: entry_t): boolean;
begin
  return buffer[e].used & buffer[e].stage = 0 & buffer[e].op = FILL & chain_clear(e)
         & !(FILL_IN_BOUND & blocked);
end;

function ready(e: entry_t): boolean;
begin
  return ready_plain(e) | ready_forward(e) | ready_fill(e);
end;

-- waits only for the data-macro port
function port_waiter(e: entry_t): boolean;
begin
  return buffer[e].used & buffer[e].stage = 0 & buffer[e].op != FILL
         & chain_clear(e) & has_credit(e) & port_busy_next();
end;

function eligible(e: entry_t): boolean;
begin
  return buffer[e].used & buffer[e].stage = 0 & buffer[e].op != FILL
         & chain_clear(e) & has_credit(e);
end;

-- one clock cycle

procedure arrive(op: op_t; s: sector_t);
var found: boolean;
    youngest: age_t;
    n: 0..ENTRIES;
begin
  n := allocated();
  assert n < ENTRIES "request buffer overflow";
  found := false;
  for e: entry_t do
    if !found & !buffer[e].used then
      found := true;
      buffer[e].used := true;
      buffer[e].op := op;
      buffer[e].sector := s;
      buffer[e].age := n;
      buffer[e].stage := 0;
      buffer[e].forwarded := false;
      buffer[e].has_pred := false;
      undefine buffer[e].pred;
      for f: entry_t do
        if buffer[f].used & !(f = e) & buffer[f].sector = s then
          if !buffer[e].has_pred then
            buffer[e].has_pred := true;
            buffer[e].pred := f;
            youngest := buffer[f].age;
          elsif buffer[f].age > youngest then
            buffer[e].pred := f;
            youngest := buffer[f].age;
          end;
        end;
      end;

      -- sequential reference in arrival order
      if responds(op) then
        if op = WRITE then
          buffer[e].expect := 0;
        else
          buffer[e].expect := reference[s];
        end;
      else
        undefine buffer[e].expect;
      end;
      reference[s] := merged(op, reference[s]);
    end;
  end;
end;

procedure free_entry(e: entry_t);
var a: age_t;
begin
  a := buffer[e].age;
  undefine buffer[e];
  buffer[e].used := false;
  for f: entry_t do
    if buffer[f].used then
      if buffer[f].age > a then buffer[f].age := buffer[f].age - 1; end;
      if buffer[f].has_pred then
        if buffer[f].pred = e then
          buffer[f].has_pred := false;
          undefine buffer[f].pred;
        end;
      end;
    end;
  end;
end;

ruleset arrival: arrival_t; s: sector_t; credit_back: boolean do
  rule "clock"
    (arrival = NONE | allocated() < ENTRIES)
    & (arrival != NONE | s = 0)
    & (!credit_back | rsp_owed > 0)
    & (CREDIT_STALLS | credit_back = (rsp_owed > 0))
    & (ARRIVALS = 0 | arrival = NONE
       | (s = 0 & arrival = ARRIVE_READ)
       | (s > 0 & ARRIVALS = 1 & (arrival = ARRIVE_ADD | arrival = ARRIVE_FILL))
       | (s > 0 & ARRIVALS = 2 & arrival = ARRIVE_FILL))
  ==>
  var port_ops: 0..2;
      new_read: value_t;
      new_alu: value_t;
      operand: value_t;
      chosen: entry_t;
      have_chosen: boolean;
      chosen_forward: boolean;
      read_free: boolean;
      older_waiter: boolean;
      oldest_waiter: entry_t;
      oldest_age: age_t;
      have_eligible: boolean;
      oldest_eligible: entry_t;
  begin
    port_ops := 0;
    undefine new_read;
    undefine new_alu;

    -- write-back and response
    for e: entry_t do
      if buffer[e].used & buffer[e].stage = WRITE_STAGE then
        if writes(buffer[e].op) then
          port_ops := port_ops + 1;
          memory[buffer[e].sector] := alu_result;
        end;
        if responds(buffer[e].op) then
          assert rsp_owed < RSP_CREDITS "response without a credit";
          rsp_owed := rsp_owed + 1;
        end;
      end;
    end;

    -- ALU
    for e: entry_t do
      if buffer[e].used & buffer[e].stage = ALU_STAGE then
        if buffer[e].op = FILL then
          new_alu := merged(FILL, 0);
        else
          if buffer[e].forwarded then
            operand := alu_result;
          else
            operand := read_data;
          end;
          if buffer[e].op != WRITE then
            assert operand = buffer[e].expect "response value differs from the sequential result";
          end;
          new_alu := merged(buffer[e].op, operand);
        end;
      end;
    end;

    -- macro read
    for e: entry_t do
      if buffer[e].used & buffer[e].stage = READ_STAGE
         & buffer[e].op != FILL & !buffer[e].forwarded then
        port_ops := port_ops + 1;
        new_read := memory[buffer[e].sector];
      end;
    end;
    assert port_ops <= 1 "two data-macro operations in one cycle";

    -- hazard check and buffer write
    if arrival != NONE then
      switch arrival
      case ARRIVE_READ: arrive(READ, s);
      case ARRIVE_WRITE: arrive(WRITE, s);
      case ARRIVE_ADD: arrive(ADD, s);
      case ARRIVE_FILL: arrive(FILL, s);
      end;
    end;

    -- issue select: oldest ready request
    have_chosen := false;
    for e: entry_t do
      if ready(e) then
        if !have_chosen then
          chosen := e;
          have_chosen := true;
        elsif buffer[e].age < buffer[chosen].age then
          chosen := e;
        end;
      end;
    end;
    if FORWARD_FIRST then
      for e: entry_t do
        if ready_forward(e) then
          chosen := e;
          have_chosen := true;
        end;
      end;
    end;

    older_waiter := false;
    if have_chosen then
      chosen_forward := !ready_plain(chosen) & !ready_fill(chosen);
      read_free := chosen_forward | (FILL_IN_BOUND & buffer[chosen].op = FILL);
      for e: entry_t do
        if (FORWARD_FIRST & eligible(e) & !(e = chosen))
           | (!FORWARD_FIRST & port_waiter(e) & buffer[e].age < buffer[chosen].age) then
          if !older_waiter | buffer[e].age < oldest_age then
            oldest_waiter := e;
            oldest_age := buffer[e].age;
          end;
          older_waiter := true;
        end;
        if buffer[e].used & buffer[e].stage = 0 & !(e = chosen)
           & buffer[e].sector = buffer[chosen].sector
           & buffer[e].age < buffer[chosen].age then
          error "same sector issued out of arrival order";
        end;
      end;

      if read_free & older_waiter then
        forward_run := forward_run + 1;
        if forward_run = FORWARD_RUN then
          forward_run := 0;
          if STARVATION_BOUND then
            blocked := true;
            blocked_for := oldest_waiter;
          end;
        end;
      else
        forward_run := 0;
      end;
      if blocked then
        if blocked_for = chosen
           | (FORWARD_FIRST & !chosen_forward & buffer[chosen].op != FILL) then
          blocked := false;
          undefine blocked_for;
        end;
      end;

      buffer[chosen].forwarded := chosen_forward;
      if responds(buffer[chosen].op) then
        rsp_free := rsp_free - 1;
      end;
    else
      forward_run := 0;
    end;

    -- cycles that the oldest request free of hazards and credit stalls waits
    have_eligible := false;
    for e: entry_t do
      if eligible(e) then
        if !have_eligible | buffer[e].age < buffer[oldest_eligible].age then
          oldest_eligible := e;
        end;
        have_eligible := true;
      end;
    end;
    if have_eligible then
      if have_chosen & oldest_eligible = chosen then
        waited := 0;
      else
        waited := waited + 1;
        assert waited <= WAIT_LIMIT "request starved of the data-macro port";
      end;
    else
      waited := 0;
    end;

    -- advance
    for e: entry_t do
      if buffer[e].used then
        if buffer[e].stage = WRITE_STAGE then
          free_entry(e);
        elsif buffer[e].stage > 0 then
          buffer[e].stage := buffer[e].stage + 1;
        end;
      end;
    end;
    if have_chosen then
      buffer[chosen].stage := READ_STAGE;
    end;

    if isundefined(new_read) then undefine read_data; else read_data := new_read; end;
    if isundefined(new_alu) then undefine alu_result; else alu_result := new_alu; end;

    if credit_back then
      rsp_owed := rsp_owed - 1;
      rsp_free := rsp_free + 1;
    end;
  end;
end;

startstate "reset"
begin
  for e: entry_t do
    undefine buffer[e];
    buffer[e].used := false;
  end;
  for s: sector_t do
    memory[s] := 0;
    reference[s] := 0;
  end;
  undefine read_data;
  undefine alu_result;
  rsp_free := RSP_CREDITS;
  rsp_owed := 0;
  forward_run := 0;
  blocked := false;
  undefine blocked_for;
  waited := 0;
end;

-- checks

invariant "idle sector holds the sequential result"
  forall s: sector_t do
    (exists e: entry_t do buffer[e].used & buffer[e].sector = s end)
    | memory[s] = reference[s]
  end;

invariant "chain links an older request of the same sector"
  forall e: entry_t do
    !buffer[e].used | !buffer[e].has_pred
    | (buffer[buffer[e].pred].used
       & buffer[buffer[e].pred].sector = buffer[e].sector
       & buffer[buffer[e].pred].age < buffer[e].age)
  end;

invariant "chain has one successor per request"
  forall e: entry_t do forall f: entry_t do
    e = f | !buffer[e].used | !buffer[f].used
    | !buffer[e].has_pred | !buffer[f].has_pred
    | !(buffer[e].pred = buffer[f].pred)
  end end;

invariant "a request has a predecessor exactly when an older one of its sector is buffered"
  forall e: entry_t do
    !buffer[e].used
    | (buffer[e].has_pred
       = exists f: entry_t do buffer[f].used & !(f = e)
           & buffer[f].sector = buffer[e].sector & buffer[f].age < buffer[e].age end)
  end;

function reserved(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if buffer[e].used & buffer[e].stage > 0 & responds(buffer[e].op) then n := n + 1; end;
  end;
  return n;
end;

invariant "response credits are conserved"
  rsp_free + rsp_owed + reserved() = RSP_CREDITS;

liveness "bank drains"
  allocated() = 0;

-- A cover that is never hit fails the run. Four forwarded issues in a row
-- need five entries, and fill-only arrivals have no atomics.
cover "forwarded atomic in flight"
  ARRIVALS = 2
  | exists e: entry_t do buffer[e].used & buffer[e].forwarded end;
cover "two forwarded atomics in flight"
  ARRIVALS = 2
  | exists e: entry_t do exists f: entry_t do !(e = f) & buffer[e].used & buffer[e].forwarded
      & buffer[f].used & buffer[f].forwarded end end;
cover "forwarding blocked for an older request"
  ARRIVALS = 2 | ENTRIES < FORWARD_RUN + 1 | blocked;
cover "a request waits the full limit" waited = WAIT_LIMIT;
cover "response credits exhausted" rsp_free = 0;
