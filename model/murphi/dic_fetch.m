-- Cycle model of dic delivery: tag banks, next-packet pointers, BTB and output queue
const
  ADDRESSES : 4;                  -- bundle addresses, wrapping
  SETS      : 2;
  WAYS      : 2;
  QUEUE     : 3;                  -- output queue entries
  REDIRECT_LIMIT : 3;             -- edges from acceptance to the target at pkt_valid
  STALL_LIMIT    : 8;             -- cycles without a packet while the front end waits

type
  address_t : 0..ADDRESSES-1;
  choice_t  : 0..ADDRESSES;       -- ADDRESSES stands for none
  set_t     : 0..SETS-1;
  way_t     : 0..WAYS-1;
  slot_t    : 0..QUEUE-1;
  count_t   : 0..QUEUE;
  age_t     : 0..REDIRECT_LIMIT;
  stall_t   : 0..STALL_LIMIT;

  read_t     : enum { READ_NONE, READ_POINTER, READ_BOTH, READ_ALLOC };
  restart_t  : enum { RESTART_NONE, RESTART_REDIRECT, RESTART_REPLAY, RESTART_FILL };
  update_t   : enum { UPDATE_NONE, UPDATE_QUEUED, UPDATE_READ, UPDATE_WRITE };
  frontend_t : enum { FE_IDLE, FE_ON, FE_WRONG };

  tag_r : record
    valid   : boolean;
    addr    : address_t;
    pointer : way_t;
  end;

  select_r : record
    kind      : read_t;
    way       : way_t;            -- way read, or the way a replayed pointer named
    expect    : address_t;
    from_way  : way_t;            -- way of the predecessor whose pointer was followed
    has_from  : boolean;
  end;

  packet_r : record
    addr : address_t;
    data : address_t;
  end;

var
  -- TABLES
  tags        : array [set_t] of array [way_t] of tag_r;
  slots       : array [set_t] of array [way_t] of address_t;
  round_robin : array [set_t] of way_t;
  btb_valid   : boolean;
  btb_branch  : address_t;
  btb_target  : address_t;
  btb_data    : address_t;

  -- PROGRAM
  has_branch  : boolean;
  branch_at   : address_t;
  branch_to   : address_t;

  -- PIPELINE
  read        : select_r;         -- banks read this cycle
  lookup      : boolean;          -- BTB read this cycle, one packet behind
  lookup_addr : address_t;
  kept        : select_r;         -- delivery select withheld last cycle
  pending     : boolean;          -- last packet's BTB lookup not yet made
  pending_addr : address_t;
  restart     : restart_t;
  restart_addr : address_t;
  restart_from : way_t;           -- replay: predecessor way and the way it named
  restart_bad  : way_t;
  restart_has_from : boolean;
  redirect_in : boolean;
  redirect_addr : address_t;
  missing     : boolean;          -- the stream waits for a fill of miss_addr
  gap         : boolean;          -- another bundle was written during the wait
  resume_next : boolean;          -- a hand-over ended the wait, restart unless the BTB hits
  resume_addr : address_t;
  miss_addr   : address_t;
  fill        : boolean;          -- bundle waiting in the write stage
  fill_addr   : address_t;
  fill_held   : 0..2;             -- cycles the awaited bundle was held for a hand-over
  correct     : boolean;
  correct_set : set_t;
  correct_way : way_t;
  correct_tag : tag_r;
  update      : update_t;
  update_data : address_t;
  queue       : array [slot_t] of packet_r;
  queue_count : count_t;

  -- FRONT END
  fe          : frontend_t;
  fe_expect   : address_t;
  fe_fall     : boolean;          -- the fall-through of an unpredicted branch may come next
  age_on      : boolean;
  age         : age_t;
  stall       : stall_t;

-- HELPERS
function next_address(a : address_t) : address_t;
begin
  return (a + 1) % ADDRESSES;
end;

function set_of(a : address_t) : set_t;
begin
  return a % SETS;
end;

function resident(a : address_t) : boolean;
begin
  return exists w : way_t do tags[set_of(a)][w].valid & tags[set_of(a)][w].addr = a end;
end;

function program_next(a : address_t) : address_t;
begin
  if has_branch & a = branch_at then
    return branch_to;
  end;
  return next_address(a);
end;

procedure clear_select(var s : select_r);
begin
  s.kind := READ_NONE;
  undefine s.way;
  undefine s.expect;
  undefine s.from_way;
  undefine s.has_from;
end;

-- Idle fields are undefined so that equal states compare equal.
procedure tidy();
begin
  for s : set_t do
    for w : way_t do
      if !tags[s][w].valid then
        undefine tags[s][w].addr;
        undefine tags[s][w].pointer;
        undefine slots[s][w];
      end;
    end;
  end;
  if !btb_valid then
    undefine btb_branch;
    undefine btb_target;
    undefine btb_data;
  end;
  if !has_branch then
    undefine branch_at;
    undefine branch_to;
  end;
  if read.kind = READ_NONE | read.kind = READ_ALLOC then
    undefine read.way;
    undefine read.expect;
    undefine read.from_way;
    undefine read.has_from;
  end;
  if read.kind = READ_POINTER | read.kind = READ_BOTH then
    if !read.has_from then
      undefine read.from_way;
      if read.kind = READ_BOTH then
        undefine read.way;
      end;
    end;
  end;
  if kept.kind = READ_NONE then
    clear_select(kept);
  elsif kept.kind = READ_BOTH then
    undefine kept.way;
  end;
  if kept.kind != READ_NONE then
    if !kept.has_from then
      undefine kept.from_way;
    end;
  end;
  if !lookup then
    undefine lookup_addr;
  end;
  if !pending then
    undefine pending_addr;
  end;
  if restart = RESTART_NONE then
    undefine restart_addr;
  end;
  if restart != RESTART_REPLAY then
    undefine restart_has_from;
  end;
  if restart != RESTART_REPLAY | !restart_has_from then
    undefine restart_from;
    undefine restart_bad;
  end;
  if !redirect_in then
    undefine redirect_addr;
  end;
  if !missing then
    undefine miss_addr;
    undefine gap;
  end;
  if !resume_next then
    undefine resume_addr;
  end;
  if !fill then
    undefine fill_addr;
    undefine fill_held;
  end;
  if !correct then
    undefine correct_set;
    undefine correct_way;
    undefine correct_tag;
  end;
  if update != UPDATE_WRITE then
    undefine update_data;
  end;
  for i : slot_t do
    if i >= queue_count then
      undefine queue[i];
    end;
  end;
  if fe != FE_ON then
    undefine fe_expect;
    undefine fe_fall;
  end;
  if !age_on then
    undefine age;
  end;
end;

-- START
-- The program has at most one taken branch, from b to t.
ruleset b : choice_t do
  ruleset t : address_t do
    startstate "program"
    begin
      for s : set_t do
        for w : way_t do
          tags[s][w].valid := false;
        end;
        round_robin[s] := 0;
      end;
      btb_valid := false;
      has_branch := b != ADDRESSES;
      if has_branch then
        branch_at := b;
        branch_to := t;
      end;
      clear_select(read);
      clear_select(kept);
      lookup := false;
      pending := false;
      restart := RESTART_NONE;
      redirect_in := false;
      missing := false;
      resume_next := false;
      fill := false;
      correct := false;
      update := UPDATE_NONE;
      queue_count := 0;
      fe := FE_IDLE;
      age_on := false;
      stall := 0;
      tidy();
    end;
  end;
end;

-- CLOCK EDGE
-- One rule is one cycle and the edge that ends it. The inputs are the front end's
-- pkt_ready, a redirect, an update, a fill entering the write stage and, for a waiting
-- update, whether its allocation read may steal a delivery cycle.
ruleset ready : boolean do
ruleset redirect_choice : choice_t do
ruleset fill_choice : choice_t do
ruleset offer_update : boolean do
ruleset steal : boolean do
ruleset hold : boolean do
  rule "cycle"
    (fill_choice = ADDRESSES | (!fill & !resident(fill_choice)))
    & (!hold | (fill & missing & fill_addr = miss_addr))
    & (!offer_update | (has_branch & update = UPDATE_NONE))
    & (!steal | update = UPDATE_QUEUED)
  ==>
  var
    hit         : boolean;
    hit_way     : way_t;
    enqueue     : boolean;
    packet      : packet_r;
    candidate   : select_r;
    btb_hit     : boolean;
    replay      : boolean;
    credit      : boolean;
    take_restart, take_fill, take_correct, take_alloc, take_delivery : boolean;
    next_read   : select_r;
    next_lookup : boolean;
    next_lookup_addr : address_t;
    victim      : way_t;
    writing     : boolean;
    fill_set    : set_t;
    handover    : boolean;
    handover_ok : boolean;
    popped      : boolean;
    head        : packet_r;
  begin
    -- READ STAGE
    writing := update = UPDATE_WRITE;
    hit := false;
    enqueue := false;
    replay := false;
    handover := false;
    clear_select(candidate);
    btb_hit := lookup & btb_valid & btb_branch = lookup_addr;

    -- A predicted branch on a packet handed over ends the wait. The fill of the
    -- fall-through is still written, without a hand-over.
    if btb_hit & missing then
      missing := false;
    end;

    if read.kind = READ_POINTER then
      hit_way := read.way;
      hit := tags[set_of(read.expect)][read.way].valid
             & tags[set_of(read.expect)][read.way].addr = read.expect;
    elsif read.kind = READ_BOTH then
      -- a bundle may be in both ways, and way 0 wins
      for w : way_t do
        if !hit & tags[set_of(read.expect)][w].valid & tags[set_of(read.expect)][w].addr = read.expect then
          hit := true;
          hit_way := w;
        end;
      end;
    end;

    if btb_hit then
      -- the fall-through in the read stage gives way to the target's copy
      enqueue := true;
      packet.addr := btb_target;
      packet.data := btb_data;
      candidate.kind := READ_BOTH;
      candidate.expect := next_address(btb_target);
      candidate.has_from := false;
    elsif (read.kind = READ_POINTER | read.kind = READ_BOTH) & hit then
      enqueue := true;
      packet.addr := read.expect;
      packet.data := slots[set_of(read.expect)][hit_way];
      candidate.kind := READ_POINTER;
      candidate.way := tags[set_of(read.expect)][hit_way].pointer;
      candidate.expect := next_address(read.expect);
      candidate.from_way := hit_way;
      candidate.has_from := true;
    elsif read.kind = READ_POINTER then
      replay := true;
    elsif read.kind = READ_BOTH then
      missing := true;
      miss_addr := read.expect;
      gap := false;
    end;

    -- ALLOCATION READ RESULT
    if read.kind = READ_ALLOC then
      if resident(branch_to) then
        for w : way_t do
          if tags[set_of(branch_to)][w].valid & tags[set_of(branch_to)][w].addr = branch_to then
            update_data := slots[set_of(branch_to)][w];
          end;
        end;
        update := UPDATE_WRITE;
      else
        update := UPDATE_NONE;
      end;
    end;

    -- SELECT
    -- Delivery follows the packet leaving the read stage, or else the select it kept.
    if !enqueue & !replay then
      candidate := kept;
    end;
    -- A target from a lookup after a hand-over enters the queue with no read in flight.
    credit := queue_count + (read.kind = READ_POINTER | read.kind = READ_BOTH | btb_hit ? 1 : 0) + 1 <= QUEUE;

    take_restart := restart != RESTART_NONE & credit;
    -- A redirect waiting for the restart register holds the fill write, which could
    -- otherwise evict the target before its restart read. The awaited bundle may be
    -- held for up to two cycles while it cannot be handed over.
    handover_ok := read.kind = READ_NONE & !writing & !btb_hit & queue_count + 2 <= QUEUE;
    take_fill := !take_restart & !redirect_in & fill
                 & !(hold & !handover_ok & missing & fill_addr = miss_addr & fill_held < 2);
    take_correct := !take_restart & !take_fill & correct;
    take_alloc := !take_restart & !take_fill & !take_correct & update = UPDATE_QUEUED & steal;
    take_delivery := !take_restart & !take_fill & !take_correct & !take_alloc
                     & candidate.kind != READ_NONE & !replay & credit;
    if !take_restart & !take_fill & !take_correct & !take_delivery & update = UPDATE_QUEUED then
      take_alloc := true;
    end;

    clear_select(next_read);
    next_lookup := false;
    if take_restart then
      next_read.kind := READ_BOTH;
      next_read.expect := restart_addr;
      next_read.has_from := restart = RESTART_REPLAY & restart_has_from;
      if next_read.has_from then
        next_read.from_way := restart_from;
        next_read.way := restart_bad;
      end;
      restart := RESTART_NONE;
      clear_select(kept);
      pending := false;
    elsif take_fill then
      fill_set := set_of(fill_addr);
      victim := round_robin[fill_set];
      tags[fill_set][victim].valid := true;
      tags[fill_set][victim].addr := fill_addr;
      tags[fill_set][victim].pointer := round_robin[set_of(next_address(fill_addr))];
      slots[fill_set][victim] := fill_addr;
      round_robin[fill_set] := (victim + 1) % WAYS;
      if missing & miss_addr = fill_addr then
        -- Hand-over: the packet enters the queue now, and a place is kept for the
        -- target that its BTB lookup may bring in the next cycle.
        if handover_ok then
          handover := true;
          packet.addr := fill_addr;
          packet.data := slots[fill_set][victim];
          next_lookup := true;
          next_lookup_addr := fill_addr;
          if gap then
            missing := false;
            resume_next := true;
            resume_addr := next_address(fill_addr);
          else
            miss_addr := next_address(fill_addr);
          end;
        else
          missing := false;
          restart := RESTART_FILL;
          restart_addr := fill_addr;
        end;
      elsif missing then
        gap := true;
      end;
      fill := false;
    elsif take_correct then
      tags[correct_set][correct_way] := correct_tag;
      correct := false;
    elsif take_alloc then
      next_read.kind := READ_ALLOC;
      update := UPDATE_READ;
    elsif take_delivery then
      next_read := candidate;
      clear_select(kept);
      if enqueue then
        next_lookup := true;
        next_lookup_addr := packet.addr;
      elsif pending then
        next_lookup := true;
        next_lookup_addr := pending_addr;
      end;
      pending := false;
    end;

    if !take_delivery & !take_restart then
      if enqueue then
        kept := candidate;
        pending := true;
        pending_addr := packet.addr;
      elsif replay then
        clear_select(kept);
        pending := false;
      end;
    end;

    -- POINTER CORRECTION FOUND BY A REPLAY
    if read.kind = READ_BOTH & hit & !btb_hit & read.has_from then
      if hit_way != read.way then
        correct := true;
        correct_set := set_of((read.expect + ADDRESSES - 1) % ADDRESSES);
        correct_way := read.from_way;
        correct_tag.valid := true;
        correct_tag.addr := (read.expect + ADDRESSES - 1) % ADDRESSES;
        correct_tag.pointer := hit_way;
      end;
    end;


    -- REPLAY
    if replay then
      restart := RESTART_REPLAY;
      restart_addr := read.expect;
      restart_has_from := read.has_from;
      if read.has_from then
        restart_from := read.from_way;
        restart_bad := read.way;
      end;
    end;

    -- A fill write may replace the predecessor entry that a correction would write
    -- back, pairing its old tag with new slots, so it drops every predecessor link.
    if take_fill then
      correct := false;
      kept.has_from := false;
      if restart = RESTART_REPLAY then
        restart_has_from := false;
      end;
    end;

    -- BTB WRITE
    if writing then
      btb_valid := true;
      btb_branch := branch_at;
      btb_target := branch_to;
      btb_data := update_data;
      update := UPDATE_NONE;
    end;

    -- OUTPUT QUEUE AND FRONT END
    popped := ready & queue_count > 0;
    if popped then
      head := queue[0];
      for i : slot_t do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      assert head.data = head.addr "packet content is not the bundle at its address";
      if fe = FE_IDLE then
        error "packet before the first redirect";
      elsif fe = FE_ON then
        if head.addr = fe_expect then
          fe_fall := has_branch & head.addr = branch_at & branch_to != next_address(head.addr);
          fe_expect := program_next(head.addr);
        elsif fe_fall & head.addr = next_address(branch_at) then
          fe := FE_WRONG;
        else
          error "packet off the program path";
        end;
      end;
      if age_on then
        error "redirect target not presented first";
      end;
    end;
    if enqueue | handover then
      assert queue_count < QUEUE "output queue overflow";
      queue[queue_count] := packet;
      queue_count := queue_count + 1;
      if age_on then
        assert packet.addr = fe_expect "first packet after a redirect is not its target";
        age_on := false;
      end;
    end;

    -- PIPELINE REGISTERS
    if resume_next & !handover then
      if !btb_hit then
        restart := RESTART_FILL;
        restart_addr := resume_addr;
      end;
      resume_next := false;
    end;
    read := next_read;
    lookup := next_lookup;
    if next_lookup then
      lookup_addr := next_lookup_addr;
    end;
    if redirect_in then
      restart := RESTART_REDIRECT;
      restart_addr := redirect_addr;
      redirect_in := false;
    end;
    if missing & (restart = RESTART_REDIRECT | restart = RESTART_REPLAY) then
      missing := false;
    end;

    -- REDIRECT
    if redirect_choice != ADDRESSES then
      queue_count := 0;
      if read.kind = READ_POINTER | read.kind = READ_BOTH then
        clear_select(read);
      end;
      lookup := false;
      clear_select(kept);
      pending := false;
      restart := RESTART_NONE;
      missing := false;
      resume_next := false;
      redirect_in := true;
      redirect_addr := redirect_choice;
      fe := FE_ON;
      fe_expect := redirect_choice;
      fe_fall := false;
      age_on := resident(redirect_choice);
      age := 0;
    elsif age_on then
      assert !missing "resident redirect target missed";
      assert age + 1 < REDIRECT_LIMIT "redirect target late";
      age := age + 1;
    end;

    -- INPUTS
    if fill & !take_fill then
      if missing & fill_addr = miss_addr & fill_held < 2 then
        fill_held := fill_held + 1;
      end;
    end;
    if fill_choice != ADDRESSES then
      fill := true;
      fill_addr := fill_choice;
      fill_held := 0;
    end;
    if offer_update then
      update := UPDATE_QUEUED;
    end;

    -- PROGRESS
    if popped | !ready | fe != FE_ON | missing | take_fill | redirect_choice != ADDRESSES then
      stall := 0;
    else
      assert stall < STALL_LIMIT "delivery stalled";
      stall := stall + 1;
    end;

    tidy();
  end;
end; end; end; end; end; end;

-- PROPERTIES

invariant "tag and slots agree"
  forall s : set_t do forall w : way_t do
    tags[s][w].valid -> (set_of(tags[s][w].addr) = s & slots[s][w] = tags[s][w].addr)
  end end;

invariant "BTB copy is its target"
  btb_valid -> btb_data = btb_target;


-- REACHED CASES
cover "replay pending" restart = RESTART_REPLAY;
cover "pointer correction pending" correct;
cover "correction and fill both pending" correct & fill;
cover "BTB hit" lookup & btb_valid & btb_branch = lookup_addr;
cover "one-packet loop hit" lookup & btb_valid & btb_branch = lookup_addr & branch_at = branch_to;
cover "output queue full" queue_count = QUEUE;
cover "stream waits for a fill" missing;
cover "a hand-over followed by its BTB lookup" missing & lookup;
cover "a hand-over ended by a fill out of order" resume_next;
cover "a predicted branch on a packet handed over" lookup & btb_valid & btb_branch = lookup_addr & missing;
cover "BTB write" update = UPDATE_WRITE;
