const
  PORTS: 2;
  SLOTS: 2;
  -- port 1 has one slot to keep the run within five minutes
  SECOND_PORT_SLOTS: 1;
  WINDOW_DEPTH: 2;
  ROWS: 2;
  QUEUE_ENTRIES: 1;
  PICK_CHOICES: 2 + PORTS * SLOTS;

type
  port_t: 0..PORTS-1;
  seq_t: 0..SLOTS-1;
  row_t: 0..ROWS-1;
  credit_t: 0..SLOTS;
  slot_count_t: 0..PORTS * SLOTS;
  queue_count_t: 0..QUEUE_ENTRIES;
  queue_index_t: 0..QUEUE_ENTRIES-1;

  need_t: enum { ACTIVATE, PRECHARGE, COLUMN };
  slot_state_t: enum { FREE, QUEUED, WINDOW, ISSUED, COMPLETE, ANNOUNCED };

  -- row and write are the queue macro entry, burst, need and wait the window
  -- registers, and ahead is a check kept apart from the window's own wait
  slot_t: record
    state: slot_state_t;
    write: boolean;
    row: row_t;
    burst: 0..1;
    need: need_t;
    wait: boolean;
    ahead: 0..SLOTS-1;
  end;

  request_t: record
    valid: boolean;
    port: port_t;
    row: row_t;
    write: boolean;
  end;

  grant_t: record
    valid: boolean;
    port: port_t;
  end;

  response_t: record
    valid: boolean;
    port: port_t;
    seq: seq_t;
  end;

  reference_t: record
    port: port_t;
    seq: seq_t;
  end;

  pending_t: record
    count: slot_count_t;
    item: array [0..PORTS * SLOTS - 1] of reference_t;
  end;

  response_queue_t: record
    count: queue_count_t;
    seq: array [queue_index_t] of seq_t;
  end;

  bank_t: record
    open: boolean;
    row: row_t;
  end;

var
  -- top
  credit: array [port_t] of credit_t;
  crossbar: request_t;
  announced: array [port_t] of credit_t;
  grant_register: grant_t;
  reserved: array [port_t] of queue_count_t;
  arrival: response_t;
  response_queue: array [port_t] of response_queue_t;
  port_output: array [port_t] of response_t;
  release: array [port_t] of boolean;
  expected_seq: array [port_t] of seq_t;

  -- slice
  slice_grant: grant_t;
  slot: array [port_t] of array [seq_t] of slot_t;
  write_pointer: array [port_t] of seq_t;
  load_pointer: array [port_t] of seq_t;
  done_pointer: array [port_t] of seq_t;
  retire_pointer: array [port_t] of seq_t;
  write_data_held: array [port_t] of array [seq_t] of boolean;
  bank: bank_t;
  read_pending: pending_t;
  write_pending: pending_t;
  rob_read: response_t;
  slice_output: response_t;

function slot_limit(p: port_t): credit_t;
begin
  if p = 0 then
    return SLOTS;
  end;
  return SECOND_PORT_SLOTS;
end;

function next_seq(p: port_t; k: seq_t): seq_t;
begin
  if k + 1 >= slot_limit(p) then
    return 0;
  end;
  return k + 1;
end;

function need_of(b: bank_t; r: row_t): need_t;
begin
  if !b.open then
    return ACTIVATE;
  end;
  if b.row = r then
    return COLUMN;
  end;
  return PRECHARGE;
end;

-- nearer the retire pointer
function older(p: port_t; i: seq_t; k: seq_t): boolean;
var j: seq_t;
begin
  j := retire_pointer[p];
  while j != k do
    if j = i then
      return true;
    end;
    j := next_seq(p, j);
  end;
  return false;
end;

function window_count(p: port_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for k: seq_t do
    if slot[p][k].state = WINDOW then
      n := n + 1;
    end;
  end;
  return n;
end;

function same_address_ahead(p: port_t; r: row_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for k: seq_t do
    if (slot[p][k].state = QUEUED | slot[p][k].state = WINDOW) & slot[p][k].row = r then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure pop(var q: pending_t);
begin
  for i: 0..PORTS * SLOTS - 2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

procedure push(var q: pending_t; p: port_t; k: seq_t);
begin
  assert q.count < PORTS * SLOTS "pending data overflow";
  q.item[q.count].port := p;
  q.item[q.count].seq := k;
  q.count := q.count + 1;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_grant(var g: grant_t);
begin
  undefine g;
  g.valid := false;
end;

procedure clear_response(var r: response_t);
begin
  undefine r;
  r.valid := false;
end;

procedure free_slot(p: port_t; k: seq_t);
begin
  undefine slot[p][k];
  slot[p][k].state := FREE;
end;

startstate
begin
  for p: port_t do
    credit[p] := slot_limit(p);
    announced[p] := 0;
    reserved[p] := 0;
    response_queue[p].count := 0;
    undefine response_queue[p].seq;
    clear_response(port_output[p]);
    release[p] := false;
    expected_seq[p] := 0;
    write_pointer[p] := 0;
    load_pointer[p] := 0;
    done_pointer[p] := 0;
    retire_pointer[p] := 0;
    for k: seq_t do
      free_slot(p, k);
      write_data_held[p][k] := false;
    end;
  end;
  clear_request(crossbar);
  clear_grant(grant_register);
  clear_grant(slice_grant);
  clear_response(rob_read);
  clear_response(slice_output);
  clear_response(arrival);
  bank.open := false;
  undefine bank.row;
  read_pending.count := 0;
  undefine read_pending.item;
  write_pending.count := 0;
  undefine write_pending.item;
end;

-- inputs sampled at an edge fire between two cycles, so the crossbar can
-- spend a credit at the edge it returns, one cycle earlier than the RTL

ruleset p: port_t; row: row_t; write: boolean do
  rule "crossbar takes request"
    !crossbar.valid & credit[p] > 0
  ==>
  begin
    credit[p] := credit[p] - 1;
    crossbar.valid := true;
    crossbar.port := p;
    crossbar.row := row;
    crossbar.write := write;
  end;
end;

ruleset p: port_t do
  rule "accelerator takes response"
    port_output[p].valid
  ==>
  begin
    clear_response(port_output[p]);
  end;
end;

-- timing is left open, so the pick takes any candidate its readiness registers
-- allow, a controller precharge for an idle bank or a refresh (pick 1) or none,
-- and the array moves burst 1 data after any delay in command order
ruleset pick: 0..PICK_CHOICES-1; read_return: boolean; write_data_read: boolean;
        grant: 0..PORTS do
  rule "cycle"
    (pick = 0
       | (pick = 1 & bank.open)
       | (pick >= 2 & slot[(pick - 2) / SLOTS][(pick - 2) % SLOTS].state = WINDOW
          & !slot[(pick - 2) / SLOTS][(pick - 2) % SLOTS].wait))
    & (!read_return | read_pending.count > 0)
    & (!write_data_read | write_pending.count > 0)
    & (grant = PORTS | (announced[grant] > 0 & reserved[grant] < QUEUE_ENTRIES))
  ==>
  var p: port_t;
  var k: seq_t;
  var freed_valid: boolean;
  var freed_port: port_t;
  var freed_seq: seq_t;
  var announce: array [port_t] of boolean;
  var issue_valid: boolean;
  var issue_port: port_t;
  var issue_seq: seq_t;
  var issue_need: need_t;
  var issue_row: row_t;
  var issue_last: boolean;
  begin
    -- port output and release
    for q: port_t do
      if release[q] then
        reserved[q] := reserved[q] - 1;
      end;
      release[q] := false;
      if !port_output[q].valid & response_queue[q].count > 0 then
        port_output[q].valid := true;
        port_output[q].port := q;
        port_output[q].seq := response_queue[q].seq[0];
        for i: queue_index_t do
          if i + 1 < response_queue[q].count then
            response_queue[q].seq[i] := response_queue[q].seq[i + 1];
          end;
        end;
        response_queue[q].count := response_queue[q].count - 1;
        undefine response_queue[q].seq[response_queue[q].count];
        release[q] := true;
        if port_output[q].seq != expected_seq[q] then
          error "response of a port out of request order";
        end;
        expected_seq[q] := next_seq(q, expected_seq[q]);
      end;
    end;

    -- arrival register into the port output or the queue
    if arrival.valid then
      p := arrival.port;
      if !port_output[p].valid then
        port_output[p] := arrival;
        release[p] := true;
        if arrival.seq != expected_seq[p] then
          error "response of a port out of request order";
        end;
        expected_seq[p] := next_seq(p, expected_seq[p]);
      else
        if response_queue[p].count = QUEUE_ENTRIES then
          error "response queue overflow";
        end;
        response_queue[p].seq[response_queue[p].count] := arrival.seq;
        response_queue[p].count := response_queue[p].count + 1;
      end;
    end;

    -- arrival returns the credit
    arrival := slice_output;
    if slice_output.valid then
      if credit[slice_output.port] = slot_limit(slice_output.port) then
        error "credit returned above the port's slots";
      end;
      credit[slice_output.port] := credit[slice_output.port] + 1;
    end;
    slice_output := rob_read;

    -- reorder buffer read
    freed_valid := false;
    clear_response(rob_read);
    if slice_grant.valid then
      p := slice_grant.port;
      k := retire_pointer[p];
      if slot[p][k].state != ANNOUNCED then
        error "grant for a port without an announced response";
      end;
      rob_read.valid := true;
      rob_read.port := p;
      rob_read.seq := k;
      free_slot(p, k);
      freed_valid := true;
      freed_port := p;
      freed_seq := k;
      retire_pointer[p] := next_seq(p, k);
    end;
    slice_grant := grant_register;

    -- grant register and reservation
    clear_grant(grant_register);
    if grant != PORTS then
      announced[grant] := announced[grant] - 1;
      reserved[grant] := reserved[grant] + 1;
      grant_register.valid := true;
      grant_register.port := grant;
    end;

    -- done in order per port
    for q: port_t do
      announce[q] := slot[q][done_pointer[q]].state = COMPLETE;
      if announce[q] then
        if announced[q] = slot_limit(q) then
          error "done count above the port's slots";
        end;
        announced[q] := announced[q] + 1;
        slot[q][done_pointer[q]].state := ANNOUNCED;
        done_pointer[q] := next_seq(q, done_pointer[q]);
      end;
    end;

    -- burst 1 into rob1, out of wd1
    if read_return then
      p := read_pending.item[0].port;
      k := read_pending.item[0].seq;
      pop(read_pending);
      assert slot[p][k].state = ISSUED "read data for a slot without a read";
      slot[p][k].state := COMPLETE;
    end;
    if write_data_read then
      p := write_pending.item[0].port;
      k := write_pending.item[0].seq;
      pop(write_pending);
      if !write_data_held[p][k] then
        error "write data read from an entry it was not written to";
      end;
      write_data_held[p][k] := false;
      assert slot[p][k].state = ISSUED "write data read for a slot without a write";
      slot[p][k].state := COMPLETE;
    end;

    -- issue one command
    issue_valid := false;
    issue_last := false;
    if pick = 1 then
      bank.open := false;
      undefine bank.row;
    end;
    if pick >= 2 then
      issue_valid := true;
      issue_port := (pick - 2) / SLOTS;
      issue_seq := (pick - 2) % SLOTS;
      alias e: slot[issue_port][issue_seq] do
        issue_need := e.need;
        issue_row := e.row;
        switch e.need
        case ACTIVATE:
          if bank.open then
            error "activate of an open bank";
          end;
          bank.open := true;
          bank.row := e.row;
        case PRECHARGE:
          bank.open := false;
          undefine bank.row;
        case COLUMN:
          if !bank.open then
            error "column command to a closed bank";
          end;
          if bank.row != e.row then
            error "column command to another row";
          end;
          if e.burst = 0 then
            assert e.ahead = 0 "same-address order broken in a port";
            e.burst := 1;
          else
            issue_last := true;
            for j: seq_t do
              if j != issue_seq
                 & (slot[issue_port][j].state = QUEUED | slot[issue_port][j].state = WINDOW)
                 & slot[issue_port][j].row = e.row then
                assert slot[issue_port][j].ahead > 0 "same-address count lost";
                slot[issue_port][j].ahead := slot[issue_port][j].ahead - 1;
              end;
            end;
            if e.write then
              push(write_pending, issue_port, issue_seq);
            else
              push(read_pending, issue_port, issue_seq);
            end;
            e.state := ISSUED;
            undefine e.write;
            undefine e.row;
            undefine e.burst;
            undefine e.need;
            undefine e.wait;
            undefine e.ahead;
          end;
        end;
      end;
    end;

    -- readiness correction
    for q: port_t do
      for j: seq_t do
        if slot[q][j].state = WINDOW then
          slot[q][j].need := need_of(bank, slot[q][j].row);
          if slot[q][j].wait & issue_last then
            if issue_port = q then
              if older(q, issue_seq, j) then
                slot[q][j].wait := false;
                for i: seq_t do
                  if i != j & slot[q][i].state = WINDOW & slot[q][i].row = slot[q][j].row
                     & older(q, i, j) then
                    slot[q][j].wait := true;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- window load, after this cycle's issue
    for q: port_t do
      k := load_pointer[q];
      if slot[q][k].state = QUEUED & window_count(q) < WINDOW_DEPTH then
        cover "an entry is loaded in the cycle of an activate"
          issue_valid & issue_need = ACTIVATE;
        cover "an entry is loaded in the cycle of a precharge"
          pick = 1 | (issue_valid & issue_need = PRECHARGE);
        cover "an entry is loaded as its same-address predecessor leaves the window"
          issue_last & issue_port = q & issue_row = slot[q][k].row;
        slot[q][k].state := WINDOW;
        slot[q][k].burst := 0;
        slot[q][k].need := need_of(bank, slot[q][k].row);
        slot[q][k].wait := false;
        for i: seq_t do
          if i != k & slot[q][i].state = WINDOW & slot[q][i].row = slot[q][k].row then
            slot[q][k].wait := true;
          end;
        end;
        load_pointer[q] := next_seq(q, k);
      end;
    end;

    -- queue macro and write data
    if crossbar.valid then
      p := crossbar.port;
      k := write_pointer[p];
      if slot[p][k].state != FREE | (freed_valid & freed_port = p & freed_seq = k) then
        error "request for a slot that is still in use";
      end;
      if crossbar.write then
        if write_data_held[p][k] then
          error "write data overwritten before it was read";
        end;
        write_data_held[p][k] := true;
      end;
      slot[p][k].ahead := same_address_ahead(p, crossbar.row);
      slot[p][k].state := QUEUED;
      slot[p][k].row := crossbar.row;
      slot[p][k].write := crossbar.write;
      write_pointer[p] := next_seq(p, k);
    end;
    clear_request(crossbar);
  end;
end;

-- readiness registers
ruleset p: port_t; k: seq_t do
  invariant "readiness register matches the bank"
    slot[p][k].state = WINDOW -> slot[p][k].need = need_of(bank, slot[p][k].row);

  invariant "wait register matches the older entries on the same address"
    slot[p][k].state = WINDOW ->
      (slot[p][k].wait
        = exists i: seq_t do
            i != k & slot[p][i].state = WINDOW & slot[p][i].row = slot[p][k].row & older(p, i, k)
          end);
end;

ruleset p: port_t do
  invariant "window within its depth"
    window_count(p) <= WINDOW_DEPTH;
end;

-- collisions reached
cover "an entry is loaded while the other port's entry holds the bank open"
  exists p: port_t do exists k: seq_t do
    slot[p][k].state = WINDOW & slot[p][k].need = COLUMN
      & exists q: port_t do exists j: seq_t do
          q != p & slot[q][j].state = WINDOW & slot[q][j].row = slot[p][k].row
        end end
  end end;

cover "an entry waits on an older one of its port to the same address"
  exists p: port_t do exists k: seq_t do
    slot[p][k].state = WINDOW & slot[p][k].wait
  end end;

cover "a grant waits for a queue reservation"
  exists p: port_t do announced[p] > 0 & reserved[p] = QUEUE_ENTRIES end;

cover "a response waits in the queue behind the port output"
  exists p: port_t do response_queue[p].count > 0 end;

liveness "every request can complete"
  forall p: port_t do
    credit[p] = slot_limit(p) & !port_output[p].valid & response_queue[p].count = 0
  end;
