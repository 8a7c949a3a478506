const
  -- ports share no table and no link ever blocks, so a second port only
  -- copies the first and is run on its own at one slice
  PORTS: 1;
  SLICES: 2;
  CREDITS: 2;
  ADDRESSES: 2;
  QUEUE_ENTRIES: 2;

type
  port_t: scalarset(PORTS);
  slice_t: scalarset(SLICES);
  addr_t: scalarset(ADDRESSES);
  seq_t: 0..CREDITS-1;
  credit_t: 0..CREDITS;
  ahead_t: 0..CREDITS-1;
  queue_count_t: 0..QUEUE_ENTRIES;
  queue_index_t: 0..QUEUE_ENTRIES-1;

  slot_state_t: enum { FREE, WAITING, ISSUED, COMPLETE, ANNOUNCED };

  -- ahead counts the older requests of the same port and address that have
  -- not taken effect, kept apart from the slice's own ordering logic
  slot_t: record
    state: slot_state_t;
    write: boolean;
    addr: addr_t;
    ahead: ahead_t;
    tag: seq_t;
  end;

  response_link_t: record
    count: credit_t;
    tag: array [seq_t] of seq_t;
  end;

  entry_t: record
    slice: slice_t;
    tag: seq_t;
  end;

  response_queue_t: record
    count: queue_count_t;
    item: array [queue_index_t] of entry_t;
  end;

  output_t: record
    valid: boolean;
    slice: slice_t;
    tag: seq_t;
  end;

var
  -- top, per port and slice
  credit: array [port_t] of array [slice_t] of credit_t;
  announced: array [port_t] of array [slice_t] of credit_t;
  next_tag: array [port_t] of array [slice_t] of seq_t;
  expected_tag: array [port_t] of array [slice_t] of seq_t;

  -- top, per port
  reserved: array [port_t] of queue_count_t;
  response_queue: array [port_t] of response_queue_t;
  port_output: array [port_t] of output_t;

  -- links, ordered and of any delay, so any number of stations is covered
  grant_link: array [slice_t] of array [port_t] of credit_t;
  response_link: array [slice_t] of array [port_t] of response_link_t;

  -- slices
  slot: array [slice_t] of array [port_t] of array [seq_t] of slot_t;
  write_data_held: array [slice_t] of array [port_t] of array [seq_t] of boolean;
  write_pointer: array [slice_t] of array [port_t] of seq_t;
  done_pointer: array [slice_t] of array [port_t] of seq_t;
  retire_pointer: array [slice_t] of array [port_t] of seq_t;

function next_seq(k: seq_t): seq_t;
begin
  if k = CREDITS - 1 then
    return 0;
  end;
  return k + 1;
end;

function waiting_same_address(s: slice_t; p: port_t; a: addr_t): 0..CREDITS;
var n: 0..CREDITS;
begin
  n := 0;
  for k: seq_t do
    if slot[s][p][k].state = WAITING then
      if slot[s][p][k].addr = a then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- older waiting request on the same address
function older_waiting(s: slice_t; p: port_t; k: seq_t): boolean;
var i: seq_t;
begin
  i := retire_pointer[s][p];
  while i != k do
    if slot[s][p][i].state = WAITING then
      if slot[s][p][i].addr = slot[s][p][k].addr then
        return true;
      end;
    end;
    i := next_seq(i);
  end;
  return false;
end;

procedure take_effect(s: slice_t; p: port_t; k: seq_t);
begin
  assert slot[s][p][k].ahead = 0 "same-address order broken in a port";
  for j: seq_t do
    if j != k & slot[s][p][j].state = WAITING then
      if slot[s][p][j].addr = slot[s][p][k].addr then
        assert slot[s][p][j].ahead > 0 "same-address count lost";
        slot[s][p][j].ahead := slot[s][p][j].ahead - 1;
      end;
    end;
  end;
end;

startstate
begin
  for p: port_t do
    for s: slice_t do
      credit[p][s] := CREDITS;
      announced[p][s] := 0;
      next_tag[p][s] := 0;
      expected_tag[p][s] := 0;
    end;
    reserved[p] := 0;
    response_queue[p].count := 0;
    undefine response_queue[p].item;
    port_output[p].valid := false;
    undefine port_output[p].slice;
    undefine port_output[p].tag;
  end;

  for s: slice_t do
    for p: port_t do
      grant_link[s][p] := 0;
      response_link[s][p].count := 0;
      undefine response_link[s][p].tag;
      write_pointer[s][p] := 0;
      done_pointer[s][p] := 0;
      retire_pointer[s][p] := 0;
      for k: seq_t do
        undefine slot[s][p][k];
        slot[s][p][k].state := FREE;
        write_data_held[s][p][k] := false;
      end;
    end;
  end;
end;

-- taken by the slice as it is sent, the worst case for the slot checks,
-- because a slot only goes from busy to free until it is filled
ruleset p: port_t; s: slice_t; write: boolean; a: addr_t do
  rule "port sends request"
    credit[p][s] > 0
  ==>
  var k: seq_t;
  begin
    credit[p][s] := credit[p][s] - 1;
    k := write_pointer[s][p];
    if slot[s][p][k].state != FREE then
      error "request for a slot that is still in use";
    end;
    if write & write_data_held[s][p][k] then
      error "write data overwritten before it was read";
    end;
    slot[s][p][k].ahead := waiting_same_address(s, p, a);
    slot[s][p][k].state := WAITING;
    slot[s][p][k].write := write;
    slot[s][p][k].addr := a;
    slot[s][p][k].tag := next_tag[p][s];
    if write then
      write_data_held[s][p][k] := true;
    end;
    write_pointer[s][p] := next_seq(k);
    next_tag[p][s] := next_seq(next_tag[p][s]);
  end;
end;

-- column commands issued
ruleset s: slice_t; p: port_t; k: seq_t do
  rule "slice issues request"
    slot[s][p][k].state = WAITING & !older_waiting(s, p, k)
  ==>
  begin
    take_effect(s, p, k);
    if slot[s][p][k].write then
      slot[s][p][k].state := ISSUED;
    else
      slot[s][p][k].state := COMPLETE;
    end;
    undefine slot[s][p][k].write;
    undefine slot[s][p][k].addr;
    undefine slot[s][p][k].ahead;
  end;
end;

ruleset s: slice_t; p: port_t; k: seq_t do
  rule "slice reads write data burst 1"
    slot[s][p][k].state = ISSUED
  ==>
  begin
    assert write_data_held[s][p][k] "write data missing at its read";
    write_data_held[s][p][k] := false;
    slot[s][p][k].state := COMPLETE;
  end;
end;

-- done in order per port, counted by the top as it is sent
ruleset s: slice_t; p: port_t do
  rule "slice announces done"
    slot[s][p][done_pointer[s][p]].state = COMPLETE
  ==>
  begin
    slot[s][p][done_pointer[s][p]].state := ANNOUNCED;
    done_pointer[s][p] := next_seq(done_pointer[s][p]);
    if announced[p][s] = CREDITS then
      error "done count above the port's slots";
    end;
    announced[p][s] := announced[p][s] + 1;
  end;
end;

-- grant on an announced response and a free queue entry
ruleset p: port_t; s: slice_t do
  rule "top grants"
    announced[p][s] > 0 & reserved[p] < QUEUE_ENTRIES
  ==>
  begin
    announced[p][s] := announced[p][s] - 1;
    reserved[p] := reserved[p] + 1;
    assert grant_link[s][p] < CREDITS "grant link overflow";
    grant_link[s][p] := grant_link[s][p] + 1;
  end;
end;

-- reorder buffer read frees the slot
ruleset s: slice_t; p: port_t do
  rule "slice takes grant"
    grant_link[s][p] > 0
  ==>
  var k: seq_t;
  var n: credit_t;
  begin
    grant_link[s][p] := grant_link[s][p] - 1;
    k := retire_pointer[s][p];
    if slot[s][p][k].state != ANNOUNCED then
      error "grant for a port without an announced response";
    end;
    n := response_link[s][p].count;
    assert n < CREDITS "response link overflow";
    response_link[s][p].tag[n] := slot[s][p][k].tag;
    response_link[s][p].count := n + 1;
    undefine slot[s][p][k];
    slot[s][p][k].state := FREE;
    retire_pointer[s][p] := next_seq(k);
  end;
end;

-- arrival register returns the credit
ruleset s: slice_t; p: port_t do
  rule "top takes response"
    response_link[s][p].count > 0
  ==>
  var tag: seq_t;
  var n: queue_count_t;
  begin
    tag := response_link[s][p].tag[0];
    for i: seq_t do
      if i + 1 < response_link[s][p].count then
        response_link[s][p].tag[i] := response_link[s][p].tag[i + 1];
      end;
    end;
    response_link[s][p].count := response_link[s][p].count - 1;
    undefine response_link[s][p].tag[response_link[s][p].count];

    if credit[p][s] = CREDITS then
      error "credit returned above the port's slots";
    end;
    credit[p][s] := credit[p][s] + 1;
    if response_queue[p].count >= reserved[p] then
      error "response arrived without a queue reservation";
    end;
    n := response_queue[p].count;
    response_queue[p].item[n].slice := s;
    response_queue[p].item[n].tag := tag;
    response_queue[p].count := n + 1;
  end;
end;

-- port output register releases the reservation
ruleset p: port_t do
  rule "port output loads"
    !port_output[p].valid & response_queue[p].count > 0
  ==>
  var e: entry_t;
  begin
    e := response_queue[p].item[0];
    for i: queue_index_t do
      if i + 1 < response_queue[p].count then
        response_queue[p].item[i] := response_queue[p].item[i + 1];
      end;
    end;
    response_queue[p].count := response_queue[p].count - 1;
    undefine response_queue[p].item[response_queue[p].count];

    if e.tag != expected_tag[p][e.slice] then
      error "response of a port and slice out of request order";
    end;
    expected_tag[p][e.slice] := next_seq(expected_tag[p][e.slice]);
    port_output[p].valid := true;
    port_output[p].slice := e.slice;
    port_output[p].tag := e.tag;
    reserved[p] := reserved[p] - 1;
  end;
end;

ruleset p: port_t do
  rule "port takes response"
    port_output[p].valid
  ==>
  begin
    port_output[p].valid := false;
    undefine port_output[p].slice;
    undefine port_output[p].tag;
  end;
end;

-- conservation
function slots_in_state(p: port_t; s: slice_t; state: slot_state_t): credit_t;
var n: credit_t;
begin
  n := 0;
  for k: seq_t do
    if slot[s][p][k].state = state then
      n := n + 1;
    end;
  end;
  return n;
end;

function granted_in_flight(p: port_t): 0..2 * SLICES * CREDITS;
var n: 0..2 * SLICES * CREDITS;
begin
  n := 0;
  for s: slice_t do
    n := n + grant_link[s][p] + response_link[s][p].count;
  end;
  return n;
end;

ruleset p: port_t; s: slice_t do
  invariant "every credit stands for exactly one slot"
    credit[p][s] + CREDITS - slots_in_state(p, s, FREE) + response_link[s][p].count = CREDITS;

  invariant "top count matches the announced responses"
    announced[p][s] + grant_link[s][p] = slots_in_state(p, s, ANNOUNCED);
end;

ruleset p: port_t do
  invariant "reservation covers every granted response until the port output"
    reserved[p] = response_queue[p].count + granted_in_flight(p);
end;

-- collisions reached
cover "every port waits in one slice"
  exists s: slice_t do forall p: port_t do
    slots_in_state(p, s, WAITING) > 0
  end end;

cover "a request waits on an older one of its port to the same address"
  exists s: slice_t do exists p: port_t do exists k: seq_t do
    slot[s][p][k].state = WAITING & slot[s][p][k].ahead > 0
  end end end;

cover "a younger request of a port completes first"
  exists s: slice_t do exists p: port_t do
    slot[s][p][retire_pointer[s][p]].state = WAITING
      & slot[s][p][next_seq(retire_pointer[s][p])].state = COMPLETE
  end end;

cover "two slices hold responses for one port"
  SLICES = 1 | exists p: port_t do
    response_queue[p].count = 2 & response_queue[p].item[0].slice != response_queue[p].item[1].slice
  end;

liveness "every request can complete"
  forall p: port_t do forall s: slice_t do
    credit[p][s] = CREDITS & !port_output[p].valid
  end end;
