-- Message model of the dic miss unit and its environment
const
  ADDRESSES : 3;                  -- bundle addresses, all in one set
  ENTRIES   : 2;                  -- outstanding requests
  WAYS      : 2;
  L1_DEPTH  : 2;                  -- requests the L1 can hold
  AHEAD     : 2;                  -- run ahead limit, the table size as in the RTL

type
  address_t : 0..ADDRESSES-1;
  choice_t  : 0..ADDRESSES;       -- ADDRESSES stands for none
  entry_t   : 0..ENTRIES-1;
  way_t     : 0..WAYS-1;
  l1_t      : 0..L1_DEPTH-1;
  ahead_t   : 0..AHEAD;
  version_t : 0..1;               -- memory content, changes at invalidate and reset
  sweep_t   : 0..WAYS;            -- ways of the tag bank, then the BTB

  entry_state_t : enum { FREE, PENDING, SENT, FILLING };
  stream_t      : enum { IDLE, RUN, WAIT };
  update_t      : enum { UPDATE_EMPTY, UPDATE_QUEUED, UPDATE_WRITE };

  entry_r : record
    state   : entry_state_t;
    addr    : address_t;
    marked  : boolean;
  end;

  line_r : record
    valid   : boolean;
    addr    : address_t;
    version : version_t;
  end;

  message_r : record
    valid   : boolean;
    addr    : address_t;
    version : version_t;
  end;

var
  -- BLOCK
  table      : array [entry_t] of entry_r;
  lines      : array [way_t] of line_r;
  victim     : way_t;
  btb        : line_r;
  update     : update_t;
  update_to  : address_t;
  update_ver : version_t;
  fill_stage : message_r;
  fill_entry : entry_t;
  stream     : stream_t;
  pc         : address_t;         -- next packet, or the bundle the stream waits for
  run        : boolean;           -- a run ahead is open for the stream
  ahead      : ahead_t;           -- next request of the run is pc + ahead
  gap        : boolean;           -- another bundle was written while the run was open
  sweeping   : boolean;
  sweep_pos  : sweep_t;

  -- ENVIRONMENT
  memory     : version_t;
  l1         : array [l1_t] of message_r;
  fill_in    : message_r;
  redirect   : message_r;
  update_in  : message_r;
  fe_active  : boolean;
  fe_expect  : address_t;

-- HELPERS
function address_plus(a : address_t; k : ahead_t) : address_t;
begin
  return (a + k) % ADDRESSES;
end;

function resident(a : address_t) : boolean;
begin
  return exists w : way_t do lines[w].valid & lines[w].addr = a end;
end;

function has_entry(a : address_t) : boolean;
begin
  return exists e : entry_t do table[e].state != FREE & table[e].addr = a end;
end;

function has_live_entry(a : address_t) : boolean;
begin
  return exists e : entry_t do table[e].state != FREE & table[e].addr = a & !table[e].marked end;
end;

-- The run has passed a or is about to request it.
function in_run(a : address_t) : boolean;
begin
  return run & exists k : ahead_t do k < ahead & address_plus(pc, k) = a end;
end;

function has_free_entry() : boolean;
begin
  return exists e : entry_t do table[e].state = FREE end;
end;

function ports_ready() : boolean;
begin
  return !sweeping;
end;

procedure allocate(a : address_t);
var done : boolean;
begin
  done := false;
  for e : entry_t do
    if !done & table[e].state = FREE then
      table[e].state := PENDING;
      table[e].addr := a;
      table[e].marked := false;
      done := true;
    end;
  end;
  assert done "allocate without a free entry";
end;

procedure deliver(a : address_t);
begin
  assert fe_active "packet without a redirect";
  assert fe_expect = a "packet off the program path";
  fe_expect := address_plus(a, 1);
end;

procedure stop_wait();
begin
  stream := RUN;
end;

procedure end_run();
begin
  stream := RUN;
  run := false;
end;

-- The stream moves one bundle on, and a run ahead that has not passed pc yet moves
-- with it. In the RTL a run left behind fails the distance test at the next miss.
procedure step_run();
begin
  if run then
    if ahead > 0 then
      ahead := ahead - 1;
    elsif stream = RUN then
      run := false;
    end;
  end;
end;

-- Idle fields are undefined so that equal states compare equal.
procedure tidy();
begin
  for e : entry_t do
    if table[e].state = FREE then
      undefine table[e].addr;
      undefine table[e].marked;
    end;
  end;
  for w : way_t do
    if !lines[w].valid then
      undefine lines[w].addr;
      undefine lines[w].version;
    end;
  end;
  if !btb.valid then
    undefine btb.addr;
    undefine btb.version;
  end;
  if update = UPDATE_EMPTY then
    undefine update_to;
  end;
  if update != UPDATE_WRITE then
    undefine update_ver;
  end;
  if !fill_stage.valid then
    undefine fill_stage.addr;
    undefine fill_stage.version;
    undefine fill_entry;
  end;
  if stream = IDLE then
    undefine pc;
  end;
  if !run then
    undefine ahead;
    undefine gap;
  end;
  if !sweeping then
    undefine sweep_pos;
  end;
  for i : l1_t do
    if !l1[i].valid then
      undefine l1[i].addr;
      undefine l1[i].version;
    end;
  end;
  if !fill_in.valid then
    undefine fill_in.addr;
    undefine fill_in.version;
  end;
  if !redirect.valid then
    undefine redirect.addr;
  end;
  undefine redirect.version;
  if !update_in.valid then
    undefine update_in.addr;
  end;
  undefine update_in.version;
  if !fe_active then
    undefine fe_expect;
  end;
end;

procedure clear_block();
begin
  for e : entry_t do
    table[e].state := FREE;
  end;
  update := UPDATE_EMPTY;
  fill_stage.valid := false;
  stream := IDLE;
  run := false;
end;

-- START
startstate "power on"
begin
  clear_block();
  for w : way_t do
    lines[w].valid := false;
  end;
  victim := 0;
  btb.valid := false;
  sweeping := true;
  sweep_pos := 0;
  memory := 0;
  for i : l1_t do
    l1[i].valid := false;
  end;
  fill_in.valid := false;
  redirect.valid := false;
  update_in.valid := false;
  fe_active := false;
  tidy();
end;

-- L1 SIDE
ruleset e : entry_t do
  rule "L1 accepts a miss request"
    ports_ready() & table[e].state = PENDING & exists i : l1_t do !l1[i].valid end
  ==>
  var done : boolean;
  begin
    assert !(exists i : l1_t do l1[i].valid & l1[i].addr = table[e].addr end)
      "duplicate miss request";
    done := false;
    for i : l1_t do
      if !done & !l1[i].valid then
        l1[i].valid := true;
        l1[i].addr := table[e].addr;
        l1[i].version := memory;
        done := true;
      end;
    end;
    table[e].state := SENT;
    tidy();
  end;
end;

ruleset i : l1_t do
  rule "L1 offers a fill"
    l1[i].valid & !fill_in.valid
  ==>
  begin
    fill_in := l1[i];
    l1[i].valid := false;
    tidy();
  end;
end;

-- A fill takes the sent entry of its address that no fill in the write stage holds.
rule "fill accepted"
  ports_ready() & fill_in.valid & !fill_stage.valid
==>
var matched : boolean;
begin
  matched := false;
  for e : entry_t do
    if table[e].state = SENT & table[e].addr = fill_in.addr then
      assert !matched "fill matches two entries";
      matched := true;
      if table[e].marked then
        table[e].state := FREE;
      else
        table[e].state := FILLING;
        fill_stage := fill_in;
        fill_entry := e;
      end;
    end;
  end;
  fill_in.valid := false;
  tidy();
end;

-- The write may hand the bundle to delivery when the stream waits for it. Without room
-- for the hand-over the stream restarts on the written bundle. After a hand-over the
-- BTB may predict a taken branch to any address, which ends the wait.
ruleset handover : boolean do
ruleset jump : choice_t do
  rule "fill written"
    fill_stage.valid
    & (jump = ADDRESSES | (handover & stream = WAIT & pc = fill_stage.addr))
  ==>
  begin
    assert table[fill_entry].state = FILLING & table[fill_entry].addr = fill_stage.addr
      "fill write without its entry";
    assert fill_stage.version = memory "stale bundle written";
    for w : way_t do
      if lines[w].valid & lines[w].addr = fill_stage.addr then
        assert lines[w].version = fill_stage.version "two copies of a bundle differ";
      end;
    end;
    lines[victim].valid := true;
    lines[victim].addr := fill_stage.addr;
    lines[victim].version := fill_stage.version;
    victim := (victim + 1) % WAYS;
    if stream = WAIT & pc = fill_stage.addr then
      if handover then
        deliver(pc);
        if jump != ADDRESSES then
          end_run();
          pc := jump;
          fe_expect := jump;
        else
          pc := address_plus(pc, 1);
          step_run();
          if gap then
            -- the next bundle may have been written already: read on from the banks
            stop_wait();
          end;
        end;
      else
        stop_wait();
      end;
    elsif in_run(fill_stage.addr) then
      -- an older request passed over by the run may be one the stream reaches later,
      -- so every other fill of the run's range written while the run is open counts
      gap := true;
    end;
    table[fill_entry].state := FREE;
    fill_stage.valid := false;
    tidy();
  end;
end; end;

-- DELIVERY AND MISSES
rule "packet delivered"
  !sweeping & stream = RUN & resident(pc)
==>
begin
  for w : way_t do
    if lines[w].valid & lines[w].addr = pc then
      assert lines[w].version = memory "stale packet delivered";
    end;
  end;
  deliver(pc);
  pc := address_plus(pc, 1);
  step_run();
  tidy();
end;

-- A miss inside the open run on a bundle that is still requested keeps the run.
rule "lookup misses"
  !sweeping & stream = RUN & !resident(pc)
==>
begin
  stream := WAIT;
  if !(run & ahead > 0 & has_live_entry(pc)) then
    run := true;
    ahead := 0;
    gap := false;
  end;
  tidy();
end;

-- One request per step at pc + ahead, with no lookup. An unmarked entry of that address
-- is passed over, a marked one waits for its old fill.
rule "request ahead"
  !sweeping & stream = WAIT & ahead < AHEAD
  & (has_live_entry(address_plus(pc, ahead))
     | (!has_entry(address_plus(pc, ahead)) & has_free_entry()))
==>
begin
  if !has_entry(address_plus(pc, ahead)) then
    allocate(address_plus(pc, ahead));
  end;
  ahead := ahead + 1;
  tidy();
end;

-- FRONT END
ruleset a : address_t do
  rule "front end offers a redirect"
    !redirect.valid
  ==>
  begin
    redirect.valid := true;
    redirect.addr := a;
    tidy();
  end;

  rule "front end offers an update"
    !update_in.valid
  ==>
  begin
    update_in.valid := true;
    update_in.addr := a;
    tidy();
  end;
end;

rule "redirect accepted"
  ports_ready() & redirect.valid
==>
begin
  stream := RUN;
  run := false;
  pc := redirect.addr;
  -- requests never sent are freed, and the L1 never sees them
  for e : entry_t do
    if table[e].state = PENDING then
      table[e].state := FREE;
    end;
  end;
  fe_active := true;
  fe_expect := redirect.addr;
  redirect.valid := false;
  tidy();
end;

rule "update accepted"
  ports_ready() & update_in.valid & update = UPDATE_EMPTY
==>
begin
  update := UPDATE_QUEUED;
  update_to := update_in.addr;
  update_in.valid := false;
  tidy();
end;

rule "allocation read"
  update = UPDATE_QUEUED
==>
begin
  if resident(update_to) then
    for w : way_t do
      if lines[w].valid & lines[w].addr = update_to then
        update_ver := lines[w].version;
      end;
    end;
    update := UPDATE_WRITE;
  else
    update := UPDATE_EMPTY;
  end;
  tidy();
end;

rule "allocation write"
  update = UPDATE_WRITE
==>
begin
  assert update_ver = memory "stale packet copied into the BTB";
  btb.valid := true;
  btb.addr := update_to;
  btb.version := update_ver;
  update := UPDATE_EMPTY;
  tidy();
end;

-- INVALIDATION AND RESET
rule "invalidate command"
  !sweeping
==>
begin
  memory := (memory + 1) % 2;
  for e : entry_t do
    if table[e].state = PENDING then
      table[e].state := FREE;
    elsif table[e].state = SENT then
      table[e].marked := true;
    elsif table[e].state = FILLING then
      table[e].state := FREE;
    end;
  end;
  fill_stage.valid := false;
  update := UPDATE_EMPTY;
  stream := IDLE;
  run := false;
  fe_active := false;
  sweeping := true;
  sweep_pos := 0;
  tidy();
end;

rule "sweep step"
  sweeping
==>
begin
  if sweep_pos < WAYS then
    lines[sweep_pos].valid := false;
    sweep_pos := sweep_pos + 1;
  else
    btb.valid := false;
    sweeping := false;
  end;
  tidy();
end;

rule "core reset"
  true
==>
begin
  clear_block();
  sweeping := true;
  sweep_pos := 0;
  memory := (memory + 1) % 2;

  -- The L1 and the front end share rst_n and forget every request and offer. A fill
  -- answering a request from before the reset could otherwise match a new request.
  for i : l1_t do
    l1[i].valid := false;
  end;
  fill_in.valid := false;
  redirect.valid := false;
  update_in.valid := false;
  fe_active := false;
  tidy();
end;

-- PROPERTIES
invariant "two copies of a bundle agree"
  !(lines[0].valid & lines[1].valid & lines[0].addr = lines[1].addr
    & lines[0].version != lines[1].version);

invariant "one entry per address"
  forall e : entry_t do forall f : entry_t do
    (e != f & table[e].state != FREE & table[f].state != FREE) -> table[e].addr != table[f].addr
  end end;

invariant "no stale line after the sweep"
  sweeping | forall w : way_t do lines[w].valid -> lines[w].version = memory end;

invariant "no stale BTB entry after the sweep"
  sweeping | (btb.valid -> btb.version = memory);

-- Without this a hand-over could leave the stream waiting for a bundle that was written
-- out of order and will never be filled again.
invariant "the awaited bundle is requested or next to be"
  stream = WAIT -> (run & (ahead = 0 | has_live_entry(pc) | gap));

liveness "a waiting stream is served"
  stream != WAIT;

-- REACHED CASES
cover "a bundle in both ways" lines[0].valid & lines[1].valid & lines[0].addr = lines[1].addr;
cover "a run ahead at its limit" stream = WAIT & ahead = AHEAD;
cover "a fill written out of order" stream = WAIT & gap;
cover "a run kept open while the stream reads on" stream = RUN & run & ahead > 0;
