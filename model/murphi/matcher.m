-- Tag matcher pipeline, cycle by cycle, checked against sequential matching.

-- SIZES AND SWITCHES
const
  POSTED_BANKS     : 2;
  POSTED_SLOTS     : 2;     -- per bank
  UNEXPECTED_BANKS : 2;
  UNEXPECTED_SLOTS : 1;     -- per bank
  KEYS             : 2;
  HASH_BINS        : 1;     -- bins of the exact shape, so every exact key collides
  OPERATIONS       : 5;
  ARRIVAL_PORTS    : 1;     -- ports that offer arrivals
  LOG_DEPTH        : 2;
  FIX_REREAD       : true;  -- the commit reads the winner's link and the bin again
  FIX_STAMP_FILTER : true;  -- a walk ignores entries stamped after it began
  FIX_TAIL_RESTART : true;  -- a commit sends a posted walker back to its bin read

  POSTED_CAPACITY     : POSTED_BANKS * POSTED_SLOTS;
  UNEXPECTED_CAPACITY : UNEXPECTED_BANKS * UNEXPECTED_SLOTS;
  NONE                : OPERATIONS;

type
  key_t    : 0..KEYS-1;
  shape_t  : 0..1;                 -- 0 exact, 1 any
  bin_t    : 0..HASH_BINS;         -- bin HASH_BINS holds the any shape
  pbank_t  : 0..POSTED_BANKS-1;
  pslot_t  : 0..POSTED_SLOTS-1;
  pcount_t : 0..POSTED_SLOTS;
  ubank_t  : 0..UNEXPECTED_BANKS-1;
  uslot_t  : 0..UNEXPECTED_SLOTS-1;
  ucount_t : 0..UNEXPECTED_CAPACITY;
  ufifo_t  : 0..UNEXPECTED_CAPACITY-1;
  id_t     : 0..OPERATIONS-1;
  idnone_t : 0..OPERATIONS;
  stamp_t  : 0..OPERATIONS;
  port_t   : 0..1;
  lcount_t : 0..LOG_DEPTH;
  lindex_t : 0..LOG_DEPTH-1;

  -- POSTED LIST
  posted_entry_t : record
    key   : key_t;                  -- zero for the any shape
    shape : shape_t;
    stamp : stamp_t;
    id    : id_t;
    next  : pslot_t;
  end;

  posted_bin_t : record
    occupied : boolean;
    tail     : pslot_t;             -- the tail's next is the head
  end;

  posted_bank_t : record
    entry     : array [pslot_t] of posted_entry_t;
    bin       : array [bin_t] of posted_bin_t;
    fresh     : pcount_t;           -- slots below this have been used
    free_head : pslot_t;            -- freed slots, chained through next
    live      : pcount_t;
  end;

  -- UNEXPECTED LIST
  unexpected_entry_t : record
    key   : key_t;
    stamp : stamp_t;
    id    : id_t;
    next  : array [shape_t] of uslot_t;   -- one ring per projection
    prev  : array [shape_t] of uslot_t;
  end;

  unexpected_bin_t : record
    occupied : boolean;
    head     : uslot_t;
  end;

  unexpected_bank_t : record
    entry : array [uslot_t] of unexpected_entry_t;
    bin   : array [bin_t] of unexpected_bin_t;
  end;

  slot_t : record
    bank  : ubank_t;
    index : uslot_t;
  end;

  -- APPEND LOGS
  posted_log_t : record
    bank  : pbank_t;
    slot  : pslot_t;
    shape : shape_t;
    key   : key_t;
    pred  : pslot_t;                -- tail before the append
  end;

  unexpected_log_t : record
    slot : slot_t;
    key  : key_t;
  end;

  -- ENGINES
  phase_t : enum { IDLE, WALK, COMMIT };
  step_t  : enum { STEP_BIN, STEP_TAIL, STEP_ENTRY, STEP_DONE };

  posted_walk_t : record
    step    : step_t;
    shape   : shape_t;
    tail    : pslot_t;
    current : pslot_t;
    pred    : pslot_t;
    found   : boolean;
    slot    : pslot_t;
    wshape  : shape_t;
    stamp   : stamp_t;
    wpred   : pslot_t;
    wnext   : pslot_t;              -- walk-time link and tail, used only without FIX_REREAD
    wtail   : pslot_t;
  end;

  arrival_t : record
    phase  : phase_t;
    port   : port_t;
    key    : key_t;
    id     : id_t;
    start  : stamp_t;
    rewalk : boolean;
    walk   : array [pbank_t] of posted_walk_t;
    found  : boolean;
    bank   : pbank_t;
  end;

  unexpected_walk_t : record
    step    : step_t;
    tail    : uslot_t;
    current : uslot_t;
    found   : boolean;
    slot    : uslot_t;
    stamp   : stamp_t;
  end;

  post_t : record
    phase : phase_t;
    id    : id_t;
    shape : shape_t;
    key   : key_t;
    start : stamp_t;
    walk  : array [ubank_t] of unexpected_walk_t;
    found : boolean;
    bank  : ubank_t;
  end;

  waiting_t : record
    valid  : boolean;
    key    : key_t;
    id     : id_t;
    rewalk : boolean;
  end;

  -- INPUTS
  arrival_input_t : record
    valid : boolean;
    key   : key_t;
    id    : id_t;
  end;

  post_input_t : record
    valid : boolean;
    shape : shape_t;
    key   : key_t;
    id    : id_t;
  end;

  -- SEQUENTIAL REFERENCE
  ghost_state_t : enum { G_OFFERED, G_POSTED, G_UNEXPECTED, G_TAKEN, G_WAITING, G_DONE };
  outcome_t : enum { ARRIVAL_HIT, ARRIVAL_UNEXPECTED, ARRIVAL_WAIT, POST_HIT, POST_APPENDED,
                     POST_LIST_FULL, POST_TOOK_HEAD };

  ghost_t : record
    arrival : boolean;
    key     : key_t;
    shape   : shape_t;
    state   : ghost_state_t;
    age     : stamp_t;
    waited  : idnone_t;
  end;

var
  posted               : array [pbank_t] of posted_bank_t;
  posted_rotation      : pbank_t;
  unexpected           : array [ubank_t] of unexpected_bank_t;
  unexpected_fresh     : ucount_t;
  free_fifo            : array [ufifo_t] of slot_t;
  free_count           : ucount_t;
  stamp                : stamp_t;

  posted_log           : array [lindex_t] of posted_log_t;      -- read by the arrival commit
  posted_log_count     : lcount_t;
  unexpected_log       : array [lindex_t] of unexpected_log_t;  -- read by the post commit
  unexpected_log_count : lcount_t;

  arrival              : arrival_t;
  post                 : post_t;
  waiting              : array [port_t] of waiting_t;
  older_port           : port_t;

  arrival_input        : array [port_t] of arrival_input_t;
  post_input           : post_input_t;
  offered              : idnone_t;
  taken                : array [ubank_t] of array [uslot_t] of idnone_t;

  ghost                : array [id_t] of ghost_t;
  ghost_age            : stamp_t;
  ghost_waits          : idnone_t;
  previous_next        : record valid : boolean; bank : pbank_t; slot : pslot_t; end;

-- HASH AND MATCH
function bin_for(shape : shape_t; key : key_t) : bin_t;
begin
  if shape = 1 then return HASH_BINS; end;
  return key % HASH_BINS;
end;

function posted_bin(e : posted_entry_t) : bin_t;
begin
  if e.shape = 1 then return HASH_BINS; end;
  return e.key % HASH_BINS;
end;

function receive_matches(shape : shape_t; receive_key : key_t; message_key : key_t) : boolean;
begin
  if shape = 1 then return true; end;
  return receive_key = message_key;
end;

function unexpected_used() : ucount_t;
begin
  return unexpected_fresh - free_count;
end;

-- SEQUENTIAL REFERENCE
procedure ghost_arrival(id : id_t; outcome : outcome_t; other : idnone_t);
var best : idnone_t;
var used : ucount_t;
begin
  best := NONE;
  used := 0;
  for i : id_t do
    if !isundefined(ghost[i].state) then
      if ghost[i].state = G_UNEXPECTED | ghost[i].state = G_TAKEN then
        used := used + 1;
      end;
      if !ghost[i].arrival & ghost[i].state = G_POSTED then
        if receive_matches(ghost[i].shape, ghost[i].key, ghost[id].key) then
          if best = NONE then
            best := i;
          elsif ghost[i].age < ghost[best].age then
            best := i;
          end;
        end;
      end;
    end;
  end;

  if best != NONE then
    assert outcome = ARRIVAL_HIT & other = best "arrival missed the oldest matching receive";
    ghost[best].state := G_DONE;
    ghost[id].state := G_DONE;
  elsif used < UNEXPECTED_CAPACITY then
    assert outcome = ARRIVAL_UNEXPECTED "arrival should have joined the unexpected list";
    ghost[id].state := G_UNEXPECTED;
    ghost[id].age := ghost_age;
    ghost_age := ghost_age + 1;
    undefine ghost[id].waited;
  else
    assert outcome = ARRIVAL_WAIT "arrival should wait at its port head";
    if ghost[id].state != G_WAITING then
      ghost[id].state := G_WAITING;
      ghost[id].waited := ghost_waits;
      ghost_waits := ghost_waits + 1;
    end;
  end;
end;

procedure ghost_post(id : id_t; outcome : outcome_t; other : idnone_t);
var best : idnone_t;
var head : idnone_t;
var live : 0..POSTED_CAPACITY;
begin
  best := NONE;
  head := NONE;
  live := 0;
  for i : id_t do
    if !isundefined(ghost[i].state) then
      if !ghost[i].arrival & ghost[i].state = G_POSTED then
        live := live + 1;
      end;
      if ghost[i].arrival & ghost[i].state = G_UNEXPECTED then
        if receive_matches(ghost[id].shape, ghost[id].key, ghost[i].key) then
          if best = NONE then
            best := i;
          elsif ghost[i].age < ghost[best].age then
            best := i;
          end;
        end;
      end;
      if ghost[i].arrival & ghost[i].state = G_WAITING then
        if receive_matches(ghost[id].shape, ghost[id].key, ghost[i].key) then
          if head = NONE then
            head := i;
          elsif ghost[i].waited < ghost[head].waited then
            head := i;
          end;
        end;
      end;
    end;
  end;

  if best != NONE then
    assert outcome = POST_HIT & other = best "post missed the oldest matching message";
    ghost[best].state := G_TAKEN;
    ghost[id].state := G_DONE;
  elsif head != NONE then
    assert outcome = POST_TOOK_HEAD & other = head "post should have taken a waiting head";
    ghost[head].state := G_DONE;
    ghost[id].state := G_DONE;
  elsif live < POSTED_CAPACITY then
    assert outcome = POST_APPENDED "post should have joined the posted list";
    ghost[id].state := G_POSTED;
    ghost[id].age := ghost_age;
    ghost_age := ghost_age + 1;
  else
    assert outcome = POST_LIST_FULL "post should have found the posted list full";
    ghost[id].state := G_DONE;
  end;
end;

-- POSTED LIST UPDATES
procedure posted_free(b : pbank_t; w : pslot_t);
begin
  alias bank : posted[b] do
    if bank.live < bank.fresh then
      bank.entry[w].next := bank.free_head;
    else
      undefine bank.entry[w].next;
    end;
    bank.free_head := w;
    undefine bank.entry[w].key;
    undefine bank.entry[w].shape;
    undefine bank.entry[w].stamp;
    undefine bank.entry[w].id;
    bank.live := bank.live - 1;
  end;
end;

-- Remove w from its bin. The walk-time link and tail are used only when
-- from_walk is set and FIX_REREAD is off.
function posted_unlink(b : pbank_t; w : pslot_t; bn : bin_t; recorded_pred : pslot_t;
                       from_walk : boolean; wnext : pslot_t; wtail : pslot_t) : id_t;
var tail_now : pslot_t;
var pred : pslot_t;
var next : pslot_t;
var id : id_t;
begin
  alias bank : posted[b]; bin : posted[b].bin[bn] do
    assert bin.occupied "winner's bin is empty";
    id := bank.entry[w].id;
    if FIX_REREAD | !from_walk then
      tail_now := bin.tail;
      if bank.entry[tail_now].next = w then
        pred := tail_now;
      else
        pred := recorded_pred;
      end;
      next := bank.entry[w].next;
    else
      tail_now := wtail;
      pred := recorded_pred;
      next := wnext;
    end;
    cover "append landed behind the winner" from_walk & bank.entry[w].next != wnext;
    cover "tail unlink raced an append" from_walk & w = wtail & bin.tail != wtail;
    cover "unlink next to the previous unlink" from_walk & previous_next.valid & previous_next.bank = b & previous_next.slot = w;
    if next = w then
      undefine previous_next;
      previous_next.valid := false;
    else
      previous_next.valid := true;
      previous_next.bank := b;
      previous_next.slot := next;
    end;

    if next = w then
      bin.occupied := false;
      undefine bin.tail;
    else
      bank.entry[pred].next := next;
      if w = tail_now then
        bin.tail := pred;
      end;
    end;
    posted_free(b, w);
  end;
  return id;
end;

function posted_append(shape : shape_t; key : key_t; id : id_t) : boolean;
var b : pbank_t;
var chosen : boolean;
var n : pslot_t;
var t : pslot_t;
var bn : bin_t;
begin
  chosen := false;
  b := posted_rotation;
  for i : pbank_t do
    if !chosen then
      if posted[b].live < POSTED_SLOTS then
        chosen := true;
      else
        b := (b + 1) % POSTED_BANKS;
      end;
    end;
  end;
  if !chosen then
    return false;
  end;
  posted_rotation := (b + 1) % POSTED_BANKS;

  alias bank : posted[b] do
    if bank.fresh < POSTED_SLOTS then
      n := bank.fresh;
      bank.fresh := bank.fresh + 1;
    else
      n := bank.free_head;
      if bank.fresh - bank.live > 1 then
        bank.free_head := bank.entry[n].next;
      else
        undefine bank.free_head;
      end;
    end;
    bank.live := bank.live + 1;

    bn := bin_for(shape, key);
    bank.entry[n].shape := shape;
    bank.entry[n].key := key;
    bank.entry[n].stamp := stamp;
    bank.entry[n].id := id;
    if bank.bin[bn].occupied then
      t := bank.bin[bn].tail;
      bank.entry[n].next := bank.entry[t].next;
      bank.entry[t].next := n;
    else
      t := n;
      bank.entry[n].next := n;
      bank.bin[bn].occupied := true;
    end;
    bank.bin[bn].tail := n;
  end;
  stamp := stamp + 1;

  if arrival.phase != IDLE then
    posted_log[posted_log_count].bank := b;
    posted_log[posted_log_count].slot := n;
    posted_log[posted_log_count].shape := shape;
    posted_log[posted_log_count].key := key;
    posted_log[posted_log_count].pred := t;
    posted_log_count := posted_log_count + 1;
  end;
  return true;
end;

-- UNEXPECTED LIST UPDATES
function unexpected_append(key : key_t; id : id_t) : slot_t;
var s : slot_t;
var h : uslot_t;
var t : uslot_t;
var bn : bin_t;
begin
  if unexpected_fresh < UNEXPECTED_CAPACITY then
    s.bank := unexpected_fresh % UNEXPECTED_BANKS;
    s.index := unexpected_fresh / UNEXPECTED_BANKS;
    unexpected_fresh := unexpected_fresh + 1;
  else
    s := free_fifo[0];
    for i : ufifo_t do
      if i + 1 < free_count then
        free_fifo[i] := free_fifo[i + 1];
      end;
    end;
    free_count := free_count - 1;
    undefine free_fifo[free_count];
  end;

  alias bank : unexpected[s.bank]; u : unexpected[s.bank].entry[s.index] do
    u.key := key;
    u.stamp := stamp;
    u.id := id;
    for j : shape_t do
      bn := bin_for(j, key);
      if bank.bin[bn].occupied then
        h := bank.bin[bn].head;
        t := bank.entry[h].prev[j];
        u.next[j] := h;
        u.prev[j] := t;
        bank.entry[t].next[j] := s.index;
        bank.entry[h].prev[j] := s.index;
      else
        bank.bin[bn].occupied := true;
        bank.bin[bn].head := s.index;
        u.next[j] := s.index;
        u.prev[j] := s.index;
      end;
    end;
  end;
  stamp := stamp + 1;

  if post.phase != IDLE then
    unexpected_log[unexpected_log_count].slot := s;
    unexpected_log[unexpected_log_count].key := key;
    unexpected_log_count := unexpected_log_count + 1;
  end;
  return s;
end;

function unexpected_unlink(b : ubank_t; u : uslot_t) : id_t;
var id : id_t;
var key : key_t;
var n : uslot_t;
var p : uslot_t;
var bn : bin_t;
begin
  alias bank : unexpected[b] do
    id := bank.entry[u].id;
    key := bank.entry[u].key;
    for j : shape_t do
      bn := bin_for(j, key);
      n := bank.entry[u].next[j];
      p := bank.entry[u].prev[j];
      if n = u then
        bank.bin[bn].occupied := false;
        undefine bank.bin[bn].head;
      else
        bank.entry[p].next[j] := n;
        bank.entry[n].prev[j] := p;
        if bank.bin[bn].head = u then
          bank.bin[bn].head := n;
        end;
      end;
    end;
    undefine bank.entry[u];
  end;
  taken[b][u] := id;
  return id;
end;

-- ENGINE HOUSEKEEPING
procedure arrival_idle();
begin
  undefine arrival;
  arrival.phase := IDLE;
  undefine posted_log;
  posted_log_count := 0;
end;

procedure post_idle();
begin
  undefine post;
  post.phase := IDLE;
  undefine unexpected_log;
  unexpected_log_count := 0;
end;

procedure posted_walk_next_bin(b : pbank_t);
begin
  alias w : arrival.walk[b] do
    undefine w.tail;
    undefine w.current;
    undefine w.pred;
    if w.shape = 0 then
      w.shape := 1;
      w.step := STEP_BIN;
    else
      undefine w.shape;
      w.step := STEP_DONE;
    end;
  end;
end;

startstate
begin
  for b : pbank_t do
    undefine posted[b].entry;
    for bn : bin_t do
      posted[b].bin[bn].occupied := false;
      undefine posted[b].bin[bn].tail;
    end;
    posted[b].fresh := 0;
    undefine posted[b].free_head;
    posted[b].live := 0;
  end;
  posted_rotation := 0;

  for b : ubank_t do
    undefine unexpected[b].entry;
    for bn : bin_t do
      unexpected[b].bin[bn].occupied := false;
      undefine unexpected[b].bin[bn].head;
    end;
    for s : uslot_t do
      taken[b][s] := NONE;
    end;
  end;
  unexpected_fresh := 0;
  undefine free_fifo;
  free_count := 0;
  stamp := 0;

  arrival_idle();
  post_idle();
  for p : port_t do
    undefine waiting[p];
    waiting[p].valid := false;
    undefine arrival_input[p];
    arrival_input[p].valid := false;
  end;
  undefine older_port;
  undefine post_input;
  post_input.valid := false;
  offered := 0;

  undefine ghost;
  ghost_age := 0;
  ghost_waits := 0;
  undefine previous_next;
  previous_next.valid := false;
end;

-- ENVIRONMENT
ruleset p : port_t; k : key_t do
  rule "offer arrival"
    p < ARRIVAL_PORTS & !arrival_input[p].valid & offered < OPERATIONS
  ==>
  begin
    arrival_input[p].valid := true;
    arrival_input[p].key := k;
    arrival_input[p].id := offered;
    ghost[offered].arrival := true;
    ghost[offered].key := k;
    ghost[offered].state := G_OFFERED;
    offered := offered + 1;
  end;
end;

ruleset s : shape_t; k : key_t do
  rule "offer post"
    !post_input.valid & offered < OPERATIONS & (s = 0 | k = 0)
  ==>
  begin
    post_input.valid := true;
    post_input.shape := s;
    post_input.key := k;
    post_input.id := offered;
    ghost[offered].arrival := false;
    ghost[offered].shape := s;
    ghost[offered].key := k;
    ghost[offered].state := G_OFFERED;
    offered := offered + 1;
  end;
end;

ruleset b : ubank_t; s : uslot_t do
  rule "slot free"
    taken[b][s] != NONE
  ==>
  begin
    free_fifo[free_count].bank := b;
    free_fifo[free_count].index := s;
    free_count := free_count + 1;
    ghost[taken[b][s]].state := G_DONE;
    taken[b][s] := NONE;
    for p : port_t do
      if waiting[p].valid then
        waiting[p].rewalk := true;
      end;
    end;
  end;
end;

-- ARRIVAL ENGINE
ruleset p : port_t do
  rule "arrival start"
    arrival.phase = IDLE &
    ((waiting[p].valid & waiting[p].rewalk) | (!waiting[p].valid & arrival_input[p].valid))
  ==>
  begin
    arrival.port := p;
    if waiting[p].valid then
      arrival.key := waiting[p].key;
      arrival.id := waiting[p].id;
      arrival.rewalk := true;
    else
      arrival.key := arrival_input[p].key;
      arrival.id := arrival_input[p].id;
      arrival.rewalk := false;
      undefine arrival_input[p];
      arrival_input[p].valid := false;
    end;
    arrival.start := stamp;
    for b : pbank_t do
      arrival.walk[b].step := STEP_BIN;
      arrival.walk[b].shape := 0;
      arrival.walk[b].found := false;
    end;
    arrival.phase := WALK;
  end;
end;

ruleset b : pbank_t do
  rule "arrival walk cycle"
    arrival.phase = WALK & arrival.walk[b].step != STEP_DONE
  ==>
  var bn : bin_t;
  begin
    alias w : arrival.walk[b]; bank : posted[b] do
      switch w.step
      case STEP_BIN:
        bn := bin_for(w.shape, arrival.key);
        if bank.bin[bn].occupied then
          w.tail := bank.bin[bn].tail;
          w.step := STEP_TAIL;
        else
          posted_walk_next_bin(b);
        end;

      case STEP_TAIL:
        w.pred := w.tail;
        w.current := bank.entry[w.tail].next;
        w.step := STEP_ENTRY;

      case STEP_ENTRY:
        alias e : bank.entry[w.current] do
          assert !isundefined(e.id) "walk reached a free slot";
          if receive_matches(e.shape, e.key, arrival.key) then
            cover "arrival walk stopped at a newer match" e.stamp >= arrival.start;
            if (!FIX_STAMP_FILTER | e.stamp < arrival.start) &
               (!w.found | e.stamp < w.stamp) then
              w.found := true;
              w.slot := w.current;
              w.wshape := w.shape;
              w.stamp := e.stamp;
              w.wpred := w.pred;
              w.wnext := e.next;
              w.wtail := w.tail;
            end;
            posted_walk_next_bin(b);
          elsif w.current = w.tail then
            posted_walk_next_bin(b);
          else
            w.pred := w.current;
            w.current := e.next;
          end;
        end;
      else
        error "arrival walk in a bad step";
      end;
    end;
  end;
end;

rule "arrival minimum"
  arrival.phase = WALK & forall b : pbank_t do arrival.walk[b].step = STEP_DONE end
==>
begin
  arrival.found := false;
  for b : pbank_t do
    if arrival.walk[b].found then
      if !arrival.found then
        arrival.found := true;
        arrival.bank := b;
      elsif arrival.walk[b].stamp < arrival.walk[arrival.bank].stamp then
        arrival.bank := b;
      end;
    end;
  end;
  for b : pbank_t do
    if !arrival.found | b != arrival.bank then
      undefine arrival.walk[b];
    end;
  end;
  arrival.phase := COMMIT;
end;

rule "arrival commit"
  arrival.phase = COMMIT &
  (post.phase = IDLE | unexpected_log_count < LOG_DEPTH)
==>
var outcome : outcome_t;
var other : idnone_t;
var logged : boolean;
var s : slot_t;
var room : boolean;
begin
  alias p : arrival.port do
    if arrival.rewalk & !waiting[p].valid then
      assert ghost[arrival.id].state = G_DONE "dropped re-walk of a head that was not served";
      cover "re-walk dropped after a post took the head" true;
      arrival_idle();
    else
      other := NONE;
      if arrival.found then
        alias w : arrival.walk[arrival.bank] do
          other := posted_unlink(arrival.bank, w.slot, bin_for(w.wshape, arrival.key), w.wpred,
                                 true, w.wnext, w.wtail);
        end;
        outcome := ARRIVAL_HIT;
      else
        logged := false;
        for i : lindex_t do
          if !logged & i < posted_log_count then
            alias l : posted_log[i] do
              if receive_matches(l.shape, l.key, arrival.key) then
                logged := true;
                other := posted_unlink(l.bank, l.slot, bin_for(l.shape, arrival.key), l.pred,
                                       false, l.slot, l.slot);
              end;
            end;
          end;
        end;
        if logged then
          cover "arrival hit through the commit check" true;
          outcome := ARRIVAL_HIT;
        else
          room := unexpected_fresh < UNEXPECTED_CAPACITY | free_count > 0;
          if room then
            s := unexpected_append(arrival.key, arrival.id);
            outcome := ARRIVAL_UNEXPECTED;
            cover "waiting head joined the unexpected list" arrival.rewalk;
          else
            outcome := ARRIVAL_WAIT;
          end;
        end;
      end;

      ghost_arrival(arrival.id, outcome, other);

      if outcome = ARRIVAL_WAIT then
        if !arrival.rewalk then
          waiting[p].valid := true;
          waiting[p].key := arrival.key;
          waiting[p].id := arrival.id;
          if waiting[1 - p].valid then
            older_port := 1 - p;
          else
            older_port := p;
          end;
        end;
        waiting[p].rewalk := false;
      else
        if arrival.rewalk then
          undefine waiting[p];
          waiting[p].valid := false;
          if waiting[1 - p].valid then
            older_port := 1 - p;
          else
            undefine older_port;
          end;
        end;
      end;
      arrival_idle();
    end;
  end;
end;

-- POST ENGINE
rule "post start"
  post.phase = IDLE & post_input.valid
==>
begin
  post.id := post_input.id;
  post.shape := post_input.shape;
  post.key := post_input.key;
  undefine post_input;
  post_input.valid := false;
  post.start := stamp;
  for b : ubank_t do
    post.walk[b].step := STEP_BIN;
    post.walk[b].found := false;
  end;
  post.phase := WALK;
end;

ruleset b : ubank_t do
  rule "post walk cycle"
    post.phase = WALK & post.walk[b].step != STEP_DONE
  ==>
  var bn : bin_t;
  begin
    alias w : post.walk[b]; bank : unexpected[b] do
      switch w.step
      case STEP_BIN:
        bn := bin_for(post.shape, post.key);
        if bank.bin[bn].occupied then
          w.current := bank.bin[bn].head;
          w.step := STEP_ENTRY;
        else
          w.step := STEP_DONE;
        end;

      case STEP_ENTRY:
        alias e : bank.entry[w.current] do
          assert !isundefined(e.id) "walk reached a slot outside the list";
          if isundefined(w.tail) then
            w.tail := e.prev[post.shape];
          end;
          if receive_matches(post.shape, post.key, e.key) then
            if !FIX_STAMP_FILTER | e.stamp < post.start then
              w.found := true;
              w.slot := w.current;
              w.stamp := e.stamp;
            end;
            undefine w.current;
            undefine w.tail;
            w.step := STEP_DONE;
          elsif w.current = w.tail then
            undefine w.current;
            undefine w.tail;
            w.step := STEP_DONE;
          else
            w.current := e.next[post.shape];
          end;
        end;
      else
        error "post walk in a bad step";
      end;
    end;
  end;
end;

rule "post minimum"
  post.phase = WALK & forall b : ubank_t do post.walk[b].step = STEP_DONE end
==>
begin
  post.found := false;
  for b : ubank_t do
    if post.walk[b].found then
      if !post.found then
        post.found := true;
        post.bank := b;
      elsif post.walk[b].stamp < post.walk[post.bank].stamp then
        post.bank := b;
      end;
    end;
  end;
  for b : ubank_t do
    if !post.found | b != post.bank then
      undefine post.walk[b];
    end;
  end;
  post.phase := COMMIT;
end;

rule "post commit"
  post.phase = COMMIT &
  (arrival.phase = IDLE | posted_log_count < LOG_DEPTH)
==>
var outcome : outcome_t;
var other : idnone_t;
var logged : boolean;
var head : idnone_t;
var head_port : port_t;
begin
  other := NONE;
  if post.found then
    other := unexpected_unlink(post.bank, post.walk[post.bank].slot);
    outcome := POST_HIT;
  else
    logged := false;
    for i : lindex_t do
      if !logged & i < unexpected_log_count then
        alias l : unexpected_log[i] do
          if receive_matches(post.shape, post.key, l.key) then
            logged := true;
            other := unexpected_unlink(l.slot.bank, l.slot.index);
          end;
        end;
      end;
    end;
    if logged then
      cover "post hit through the commit check" true;
      outcome := POST_HIT;
    else
      head := NONE;
      for p : port_t do
        if waiting[p].valid then
          if receive_matches(post.shape, post.key, waiting[p].key) then
            if head = NONE | p = older_port then
              head := waiting[p].id;
              head_port := p;
            end;
          end;
        end;
      end;
      if head != NONE then
        other := head;
        outcome := POST_TOOK_HEAD;
        cover "post took the older of two heads" waiting[0].valid & waiting[1].valid & receive_matches(post.shape, post.key, waiting[1 - head_port].key);
        cover "post took a head with both lists full" unexpected_used() = UNEXPECTED_CAPACITY & forall b : pbank_t do posted[b].live = POSTED_SLOTS end;
        undefine waiting[head_port];
        waiting[head_port].valid := false;
        if waiting[1 - head_port].valid then
          older_port := 1 - head_port;
        else
          undefine older_port;
        end;
      elsif posted_append(post.shape, post.key, post.id) then
        outcome := POST_APPENDED;
      else
        outcome := POST_LIST_FULL;
      end;
    end;
  end;

  ghost_post(post.id, outcome, other);
  post_idle();

  if FIX_TAIL_RESTART & arrival.phase = WALK then
    for b : pbank_t do
      if arrival.walk[b].step = STEP_TAIL then
        cover "posted walker sent back to its bin read" true;
        undefine arrival.walk[b].tail;
        arrival.walk[b].step := STEP_BIN;
      end;
    end;
  end;
end;

-- TABLE CHECKS
function posted_tables_agree() : boolean;
var seen : array [id_t] of boolean;
var count : 0..POSTED_SLOTS;
var current : pslot_t;
var last : stamp_t;
var steps : 0..POSTED_SLOTS;
var more : boolean;
begin
  for i : id_t do
    seen[i] := false;
  end;
  for b : pbank_t do
    count := 0;
    for bn : bin_t do
      if posted[b].bin[bn].occupied then
        current := posted[b].entry[posted[b].bin[bn].tail].next;
        undefine last;
        steps := 0;
        more := true;
        while more do
          alias e : posted[b].entry[current] do
            if isundefined(e.id) then return false; end;
            if seen[e.id] then return false; end;
            seen[e.id] := true;
            if ghost[e.id].state != G_POSTED then return false; end;
            if posted_bin(e) != bn then return false; end;
            if e.stamp != ghost[e.id].age then return false; end;
            if !isundefined(last) then
              if e.stamp <= last then return false; end;
            end;
            last := e.stamp;
            if count = POSTED_SLOTS then return false; end;
            count := count + 1;
            if current = posted[b].bin[bn].tail then
              more := false;
            else
              current := e.next;
            end;
          end;
        end;
      end;
    end;
    if count != posted[b].live then return false; end;
  end;
  for i : id_t do
    if !isundefined(ghost[i].state) then
      if !ghost[i].arrival & ghost[i].state = G_POSTED & !seen[i] then return false; end;
    end;
  end;
  return true;
end;

function unexpected_tables_agree() : boolean;
var seen : array [id_t] of boolean;
var current : uslot_t;
var last : stamp_t;
var count : 0..UNEXPECTED_SLOTS;
var more : boolean;
begin
  for j : shape_t do
    for i : id_t do
      seen[i] := false;
    end;
    for b : ubank_t do
      for bn : bin_t do
        if unexpected[b].bin[bn].occupied & (bn = HASH_BINS) = (j = 1) then
          current := unexpected[b].bin[bn].head;
          undefine last;
          count := 0;
          more := true;
          while more do
            alias e : unexpected[b].entry[current] do
              if isundefined(e.id) then return false; end;
              if seen[e.id] then return false; end;
              seen[e.id] := true;
              if ghost[e.id].state != G_UNEXPECTED then return false; end;
              if bin_for(j, e.key) != bn then return false; end;
              if unexpected[b].entry[e.next[j]].prev[j] != current then return false; end;
              if !isundefined(last) then
                if e.stamp <= last then return false; end;
              end;
              last := e.stamp;
              if count = UNEXPECTED_SLOTS then return false; end;
              count := count + 1;
              if e.next[j] = unexpected[b].bin[bn].head then
                more := false;
              else
                current := e.next[j];
              end;
            end;
          end;
        end;
      end;
    end;
    for i : id_t do
      if !isundefined(ghost[i].state) then
        if ghost[i].arrival & ghost[i].state = G_UNEXPECTED & !seen[i] then return false; end;
      end;
    end;
  end;
  return true;
end;

invariant "posted bins hold exactly the live receives in age order"
  posted_tables_agree();

invariant "unexpected rings hold exactly the listed messages in age order"
  unexpected_tables_agree();

invariant "stamp follows the reference"
  stamp = ghost_age;

-- PROGRESS
function head_must_wait(p : port_t) : boolean;
begin
  if !waiting[p].valid then return true; end;
  if waiting[p].rewalk then return false; end;
  if unexpected_used() < UNEXPECTED_CAPACITY then return false; end;
  for i : id_t do
    if !isundefined(ghost[i].state) then
      if !ghost[i].arrival & ghost[i].state = G_POSTED then
        if receive_matches(ghost[i].shape, ghost[i].key, waiting[p].key) then return false; end;
      end;
    end;
  end;
  return true;
end;

function settled() : boolean;
begin
  return arrival.phase = IDLE & post.phase = IDLE & !post_input.valid &
         forall p : port_t do
           (!arrival_input[p].valid | waiting[p].valid) & head_must_wait(p)
         end;
end;

liveness "every operation settles"
  settled();

-- Only a run that has used every operation and settled may stop, so the
-- verifier is run with stuck-state detection and this rule marks the end.
rule "finished"
  offered = OPERATIONS & settled()
==>
begin
end;
