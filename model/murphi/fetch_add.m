-- Remote fetch-and-add between a requester and a target over one link port.

-- SIZES AND SWITCHES
const
  SLOTS           : 2;      -- requester slots, and response slots at the target
  REQUESTS        : 3;
  OUTBOX          : 1;      -- boundary slice between an engine and its link layer
  REPLAY          : 2;      -- messages taken by a link layer and not yet acknowledged
  RING            : 1;      -- committed frames between a link layer and its engine
  RECEIVE         : 3;      -- engine receive buffer, in messages
  RESETS          : 2;      -- engine resets of either node, one at a time
  VALUES          : 16;     -- the word is kept modulo VALUES
  HOST_VALUE      : 8;
  FIX_HOLD        : true;   -- the write arbiter holds writes to the atomic's burst
  FIX_WAIT        : true;   -- the atomic reads after the writes granted before it
  FIX_LIFE        : true;   -- a response must carry the requester's life
  FIX_GENERATION  : true;   -- a response must carry its slot's generation
  FIX_SLOT_ONLY   : true;   -- the send path completes no fetch-and-add
  FIX_MARKER      : true;   -- slots fail at the epoch marker, not at the event
  FIX_GATE        : true;   -- no DATA before epoch 1 is heard from the peer's life
  FIX_DOOMED      : true;   -- the marker fails only slots sent before PEER_EPOCH
  FIX_ONE_MARKER  : true;   -- a second PEER_EPOCH moves the marker instead of adding one
  FIX_EVENT_FIRST : true;   -- PEER_EPOCH is taken before the new life's first delivery
  FIX_EAGER_TAKE  : true;   -- the link layer takes the boundary slice when it has room
  FINISH_ANYWHERE : false;  -- lets a run stop in any state, to look past a hang

  REQUESTER : 0;
  TARGET    : 1;

type
  node_t     : 0..1;
  slot_t     : 0..SLOTS-1;
  request_t  : 0..REQUESTS-1;
  count_t    : 0..REQUESTS;
  life_t     : 0..RESETS;
  value_t    : 0..VALUES-1;
  kind_t     : enum { REQUEST, RESPONSE, MARKER };

  message_t : record
    kind       : kind_t;
    slot       : slot_t;
    generation : 0..1;
    life       : life_t;
    request    : request_t;        -- checker only
    value      : value_t;          -- old value of a response
  end;

  outbox_t : record
    count    : 0..OUTBOX;
    messages : array [0..OUTBOX-1] of message_t;
  end;

  replay_entry_t : record
    message   : message_t;
    delivered : boolean;
  end;

  replay_t : record
    count   : 0..REPLAY;
    entries : array [0..REPLAY-1] of replay_entry_t;
  end;

  ring_t : record
    count    : 0..RING;
    messages : array [0..RING-1] of message_t;
  end;

  receive_t : record
    count    : 0..RECEIVE+RESETS;
    messages : array [0..RECEIVE+RESETS-1] of message_t;
  end;

  -- REQUESTER
  requester_slot_t : record
    busy       : boolean;          -- the entry has not completed
    doomed     : boolean;          -- in flight when PEER_EPOCH was taken
    generation : 0..1;
    request    : request_t;
  end;

  -- TARGET
  entry_state_t : enum { QUEUED, EXECUTING, ANSWERED };

  target_entry_t : record
    state      : entry_state_t;
    dropped    : boolean;          -- the requester's life ended
    slot       : slot_t;
    generation : 0..1;
    life       : life_t;
    request    : request_t;
    value      : value_t;
  end;

  atomic_phase_t : enum { IDLE, HOLDING, WRITING, WAITING_ACK };
  write_kind_t   : enum { HOST, ATOMIC };
  host_state_t   : enum { HOST_IDLE, HOST_PENDING, HOST_GRANTED, HOST_DONE };

  granted_write_t : record
    kind    : write_kind_t;
    applied : boolean;
    owner   : life_t;              -- atomic: the target life that issued it
    request : request_t;           -- atomic: checker only
    base    : value_t;             -- atomic: the value its read returned
  end;

var
  -- LINK, indexed by the receiving node
  outbox        : array [node_t] of outbox_t;
  replay        : array [node_t] of replay_t;
  ring          : array [node_t] of ring_t;
  receive       : array [node_t] of receive_t;
  fresh         : array [node_t] of boolean;    -- engine reset, handshake not done
  heard         : array [node_t] of boolean;    -- epoch 1 heard from the peer's life
  epoch_pending : boolean;                      -- the survivor has not seen the new life
  epoch_known   : boolean;                      -- it had heard epoch 1 from the old life
  event         : array [node_t] of boolean;    -- PEER_EPOCH not yet taken by the engine
  life          : array [node_t] of life_t;
  resets_used   : 0..RESETS;

  -- REQUESTER ENGINE
  slots         : array [slot_t] of requester_slot_t;
  next_request  : count_t;
  depositing    : boolean;
  deposit_slot  : slot_t;
  deposit_value : value_t;

  -- TARGET ENGINE
  table         : array [slot_t] of target_entry_t;
  table_count   : 0..SLOTS;
  discarding    : boolean;                      -- old-life requests ahead of the marker
  phase         : atomic_phase_t;
  hold          : boolean;
  writes_ahead  : 0..2;
  read_value    : value_t;

  -- TARGET MEMORY
  word          : value_t;
  granted       : array [0..1] of granted_write_t;
  granted_count : 0..2;
  host          : host_state_t;

  -- CHECKER STATE
  serial        : value_t;                      -- the word in the serial order so far
  applied       : array [request_t] of 0..2;
  old_value     : array [request_t] of value_t;
  completed     : array [request_t] of boolean;
  abandoned     : array [request_t] of boolean;
  answered      : array [request_t] of boolean; -- a valid response reached the buffer ahead of any marker

-- HELPERS

function operand(r : request_t) : value_t;
begin
  return (1 << r) % VALUES;
end;

function receive_has_marker(n : node_t) : boolean;
begin
  return exists i : 0..RECEIVE+RESETS-1 do
           i < receive[n].count & receive[n].messages[i].kind = MARKER
         end;
end;

-- A marker is a recorded buffer position, so it takes no room.
function receive_room(n : node_t) : boolean;
var markers : 0..RESETS;
begin
  markers := 0;
  for i : 0..RECEIVE+RESETS-1 do
    if i < receive[n].count then
      if receive[n].messages[i].kind = MARKER then
        markers := markers + 1;
      end;
    end;
  end;
  return receive[n].count - markers < RECEIVE;
end;

procedure push_receive(n : node_t; m : message_t);
begin
  assert receive[n].count < RECEIVE + RESETS "receive buffer overrun";
  receive[n].messages[receive[n].count] := m;
  receive[n].count := receive[n].count + 1;
end;

procedure pop_receive(n : node_t);
begin
  for i : 0..RECEIVE+RESETS-2 do
    if i + 1 < receive[n].count then
      receive[n].messages[i] := receive[n].messages[i + 1];
    end;
  end;
  undefine receive[n].messages[receive[n].count - 1];
  receive[n].count := receive[n].count - 1;
end;

-- A port keeps one marker, so a second PEER_EPOCH moves it to the end.
procedure place_marker(n : node_t);
var m : message_t;
    kept : 0..RECEIVE+RESETS;
begin
  kept := 0;
  for i : 0..RECEIVE+RESETS-1 do
    if i < receive[n].count then
      if receive[n].messages[i].kind != MARKER | !FIX_ONE_MARKER then
        receive[n].messages[kept] := receive[n].messages[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i : 0..RECEIVE+RESETS-1 do
    if i >= kept then
      undefine receive[n].messages[i];
    end;
  end;
  receive[n].count := kept;
  undefine m;
  m.kind := MARKER;
  push_receive(n, m);
end;

procedure pop_replay(d : node_t);
begin
  for i : 0..REPLAY-2 do
    if i + 1 < replay[d].count then
      replay[d].entries[i] := replay[d].entries[i + 1];
    end;
  end;
  undefine replay[d].entries[replay[d].count - 1];
  replay[d].count := replay[d].count - 1;
end;

-- The link layer takes a message from the boundary slice as soon as its replay
-- buffer has room, so a message waits in the slice only behind a full buffer.
procedure take_waiting(d : node_t);
begin
  while FIX_EAGER_TAKE & outbox[d].count > 0 & replay[d].count < REPLAY do
    replay[d].entries[replay[d].count].message := outbox[d].messages[0];
    replay[d].entries[replay[d].count].delivered := false;
    replay[d].count := replay[d].count + 1;
    for i : 0..OUTBOX-1 do
      if i + 1 < outbox[d].count then
        outbox[d].messages[i] := outbox[d].messages[i + 1];
      end;
    end;
    undefine outbox[d].messages[outbox[d].count - 1];
    outbox[d].count := outbox[d].count - 1;
  end;
end;

procedure hand_over(d : node_t; m : message_t);
begin
  assert outbox[d].count < OUTBOX "boundary slice overrun";
  outbox[d].messages[outbox[d].count] := m;
  outbox[d].count := outbox[d].count + 1;
  take_waiting(d);
end;

procedure pop_granted();
begin
  granted[0] := granted[1];
  undefine granted[1];
  granted_count := granted_count - 1;
end;

procedure pop_table();
begin
  for i : 0..SLOTS-2 do
    if i + 1 < table_count then
      table[i] := table[i + 1];
    end;
  end;
  undefine table[table_count - 1];
  table_count := table_count - 1;
end;

-- A response is valid when it answers the request that holds its slot now.
function response_valid(m : message_t) : boolean;
begin
  return (m.life = life[REQUESTER] | !FIX_LIFE)
         & slots[m.slot].busy
         & (m.generation = slots[m.slot].generation | !FIX_GENERATION);
end;

procedure complete(r : request_t; ok : boolean; v : value_t);
begin
  assert !completed[r] "entry completed twice";
  completed[r] := true;
  if ok then
    assert applied[r] = 1 "entry completed OK without its add applied once";
    assert v = old_value[r] "old value returned differs from the one its add read";
  else
    assert !answered[r] "entry failed although its response arrived before the epoch";
  end;
end;

procedure release_slot(s : slot_t);
begin
  slots[s].busy := false;
  slots[s].doomed := false;
  slots[s].generation := 1 - slots[s].generation;
  undefine slots[s].request;
end;

procedure fail_doomed_slots();
begin
  for s : slot_t do
    if slots[s].busy & (slots[s].doomed | !FIX_DOOMED) & !(depositing & deposit_slot = s) then
      complete(slots[s].request, false, 0);
      release_slot(s);
    end;
  end;
end;

-- The link fails every message it still holds for the old life, in send order.
procedure flush(d : node_t);
begin
  while replay[d].count > 0 do
    if d = TARGET then
      alias m : replay[d].entries[0].message do
        if !FIX_SLOT_ONLY & slots[m.slot].busy & slots[m.slot].request = m.request & life[REQUESTER] = m.life then
          complete(m.request, false, 0);
        end;
      end;
    end;
    pop_replay(d);
  end;
  take_waiting(d);
end;

procedure clear_engine(n : node_t);
begin
  undefine outbox[1 - n];
  outbox[1 - n].count := 0;
  undefine replay[1 - n];
  replay[1 - n].count := 0;
  undefine ring[n];
  ring[n].count := 0;
  undefine receive[n];
  receive[n].count := 0;
  if n = REQUESTER then
    for r : request_t do
      if r < next_request & !completed[r] then
        abandoned[r] := true;
      end;
    end;
    for s : slot_t do
      slots[s].busy := false;
      slots[s].doomed := false;
      slots[s].generation := 0;
      undefine slots[s].request;
    end;
    depositing := false;
    undefine deposit_slot;
    undefine deposit_value;
  else
    undefine table;
    table_count := 0;
    discarding := false;
    phase := IDLE;
    hold := false;
    writes_ahead := 0;
    undefine read_value;
  end;
  event[n] := false;
end;

function finished() : boolean;
begin
  return next_request = REQUESTS
         & (forall r : request_t do completed[r] | abandoned[r] end)
         & host = HOST_DONE & granted_count = 0 & phase = IDLE;
end;

-- START

startstate "both nodes up, epoch 1 not yet heard either way"
  for d : node_t do
    undefine outbox[d];
    outbox[d].count := 0;
    undefine replay[d];
    replay[d].count := 0;
    undefine ring[d];
    ring[d].count := 0;
    undefine receive[d];
    receive[d].count := 0;
    fresh[d] := false;
    heard[d] := false;
    event[d] := false;
    life[d] := 0;
  end;
  epoch_pending := false;
  epoch_known := false;
  resets_used := 0;
  for s : slot_t do
    slots[s].busy := false;
    slots[s].doomed := false;
    slots[s].generation := 0;
    undefine slots[s].request;
  end;
  next_request := 0;
  depositing := false;
  undefine deposit_slot;
  undefine deposit_value;
  undefine table;
  table_count := 0;
  discarding := false;
  phase := IDLE;
  hold := false;
  writes_ahead := 0;
  undefine read_value;
  word := 0;
  undefine granted;
  granted_count := 0;
  host := HOST_IDLE;
  serial := 0;
  for r : request_t do
    applied[r] := 0;
    undefine old_value[r];
    completed[r] := false;
    abandoned[r] := false;
    answered[r] := false;
  end;
end;

-- REQUESTER RULES

rule "requester sends a fetch-and-add"
  next_request < REQUESTS & !fresh[REQUESTER]
  & outbox[TARGET].count < OUTBOX
  & exists s : slot_t do !slots[s].busy end
==>
var chosen : slot_t;
    m : message_t;
begin
  chosen := 0;
  for s : slot_t do
    if !slots[SLOTS - 1 - s].busy then
      chosen := SLOTS - 1 - s;
    end;
  end;
  slots[chosen].busy := true;
  slots[chosen].request := next_request;
  undefine m;
  m.kind := REQUEST;
  m.slot := chosen;
  m.generation := slots[chosen].generation;
  m.life := life[REQUESTER];
  m.request := next_request;
  hand_over(TARGET, m);
  next_request := next_request + 1;
end;

rule "requester takes a message"
  receive[REQUESTER].count > 0 & !depositing
==>
begin
  alias m : receive[REQUESTER].messages[0] do
    if m.kind = MARKER then
      cover "slot failed at the epoch marker" exists s : slot_t do slots[s].doomed end;
      cover "slot taken after PEER_EPOCH survives the marker" exists s : slot_t do slots[s].busy & !slots[s].doomed end;
      fail_doomed_slots();
    elsif response_valid(m) then
      cover "response ahead of the marker completes its entry" receive_has_marker(REQUESTER) | event[REQUESTER];
      depositing := true;
      deposit_slot := m.slot;
      deposit_value := m.value;
    else
      cover "response of an earlier requester life dropped" m.life != life[REQUESTER];
      cover "response of a failed slot dropped by its generation" m.life = life[REQUESTER] & slots[m.slot].busy;
    end;
  end;
  pop_receive(REQUESTER);
end;

rule "old value written and acknowledged"
  depositing
==>
begin
  complete(slots[deposit_slot].request, true, deposit_value);
  release_slot(deposit_slot);
  depositing := false;
  undefine deposit_slot;
  undefine deposit_value;
end;

rule "requester takes PEER_EPOCH"
  event[REQUESTER]
==>
begin
  event[REQUESTER] := false;
  for s : slot_t do
    if slots[s].busy then
      slots[s].doomed := true;
    end;
  end;
  if FIX_MARKER then
    place_marker(REQUESTER);
  else
    fail_doomed_slots();
  end;
end;

-- TARGET RULES

rule "target takes a message"
  receive[TARGET].count > 0
  & (receive[TARGET].messages[0].kind = MARKER | discarding | table_count < SLOTS)
==>
begin
  alias m : receive[TARGET].messages[0] do
    if m.kind = MARKER then
      discarding := false;
    elsif discarding then
      cover "old-life request dropped ahead of the target's marker" true;
    else
      table[table_count].state := QUEUED;
      table[table_count].dropped := false;
      table[table_count].slot := m.slot;
      table[table_count].generation := m.generation;
      table[table_count].life := m.life;
      table[table_count].request := m.request;
      undefine table[table_count].value;
      table_count := table_count + 1;
    end;
  end;
  pop_receive(TARGET);
end;

rule "target takes PEER_EPOCH"
  event[TARGET]
==>
var kept : 0..SLOTS;
begin
  event[TARGET] := false;
  kept := 0;
  for i : slot_t do
    if i < table_count then
      if table[i].state = EXECUTING then
        table[kept] := table[i];
        table[kept].dropped := true;
        kept := kept + 1;
      end;
    end;
  end;
  for i : slot_t do
    if i >= kept then
      undefine table[i];
    end;
  end;
  table_count := kept;
  place_marker(TARGET);
  discarding := true;
end;

rule "atomic raises the hold"
  phase = IDLE
  & exists i : slot_t do i < table_count & table[i].state = QUEUED end
==>
var found : boolean;
begin
  found := false;
  for i : slot_t do
    if !found & i < table_count then
      if table[i].state = QUEUED then
        table[i].state := EXECUTING;
        found := true;
      end;
    end;
  end;
  cover "atomic waits for a granted write" granted_count > 0;
  cover "host write meets an atomic's hold" host = HOST_PENDING;
  hold := true;
  if FIX_WAIT then
    writes_ahead := granted_count;
  else
    writes_ahead := 0;
  end;
  phase := HOLDING;
end;

rule "atomic reads the word"
  phase = HOLDING & writes_ahead = 0
==>
begin
  read_value := word;
  phase := WRITING;
end;

rule "atomic write granted"
  phase = WRITING & granted_count < 2
==>
begin
  granted[granted_count].kind := ATOMIC;
  granted[granted_count].applied := false;
  granted[granted_count].owner := life[TARGET];
  granted[granted_count].base := read_value;
  for k : slot_t do
    if k < table_count then
      if table[k].state = EXECUTING then
        granted[granted_count].request := table[k].request;
      end;
    end;
  end;
  granted_count := granted_count + 1;
  phase := WAITING_ACK;
end;

rule "target sends a response"
  table_count > 0 & table[0].state = ANSWERED & outbox[REQUESTER].count < OUTBOX
==>
var m : message_t;
begin
  undefine m;
  m.kind := RESPONSE;
  m.slot := table[0].slot;
  m.generation := table[0].generation;
  m.life := table[0].life;
  m.request := table[0].request;
  m.value := table[0].value;
  hand_over(REQUESTER, m);
  pop_table();
end;

-- TARGET MEMORY

rule "host asks to write the word"
  host = HOST_IDLE
==>
begin
  host := HOST_PENDING;
end;

rule "host write granted"
  host = HOST_PENDING & granted_count < 2 & (!hold | !FIX_HOLD)
==>
begin
  granted[granted_count].kind := HOST;
  granted[granted_count].applied := false;
  undefine granted[granted_count].owner;
  undefine granted[granted_count].request;
  undefine granted[granted_count].base;
  granted_count := granted_count + 1;
  host := HOST_GRANTED;
end;

-- Writes land in grant order, and a read sees whatever has landed.
rule "controller writes a granted request"
  exists i : 0..1 do i < granted_count & !granted[i].applied end
==>
var i : 0..1;
begin
  if granted[0].applied then i := 1; else i := 0; end;
  alias w : granted[i] do
    w.applied := true;
    if w.kind = HOST then
      word := HOST_VALUE;
      serial := HOST_VALUE;
    else
      -- The write of an atomic whose target life has ended still lands.
      cover "atomic write lands after its target life ended" w.owner != life[TARGET];
      assert w.base = serial "another write landed between the atomic's read and its write";
      assert applied[w.request] = 0 "add applied twice";
      applied[w.request] := 1;
      old_value[w.request] := w.base;
      word := (w.base + operand(w.request)) % VALUES;
      serial := word;
    end;
  end;
end;

rule "controller acknowledges a write"
  granted_count > 0 & granted[0].applied
==>
begin
  if writes_ahead > 0 then
    writes_ahead := writes_ahead - 1;
  end;
  if granted[0].kind = HOST then
    host := HOST_DONE;
  elsif granted[0].owner = life[TARGET] then
    hold := false;
    phase := IDLE;
    undefine read_value;
    for k : slot_t do
      if k < table_count then
        if table[k].state = EXECUTING then
          table[k].state := ANSWERED;
          table[k].value := granted[0].base;
        end;
      end;
    end;
    if table[0].dropped then
      pop_table();
    end;
  end;
  pop_granted();
end;

-- LINK RULES

ruleset d : node_t do

  rule "link layer takes a message late"
    !FIX_EAGER_TAKE & outbox[d].count > 0 & replay[d].count < REPLAY & !fresh[1 - d]
  ==>
  begin
    replay[d].entries[replay[d].count].message := outbox[d].messages[0];
    replay[d].entries[replay[d].count].delivered := false;
    replay[d].count := replay[d].count + 1;
    for i : 0..OUTBOX-1 do
      if i + 1 < outbox[d].count then
        outbox[d].messages[i] := outbox[d].messages[i + 1];
      end;
    end;
    undefine outbox[d].messages[outbox[d].count - 1];
    outbox[d].count := outbox[d].count - 1;
  end;

  -- The engine takes PEER_EPOCH a few cycles after its link layer raises it,
  -- and the new life's first DATA comes at least a round trip later.
  rule "link delivers a message"
    !fresh[d] & (!event[d] | !FIX_EVENT_FIRST) & (heard[1 - d] | !FIX_GATE) & ring[d].count < RING
    & exists i : 0..REPLAY-1 do i < replay[d].count & !replay[d].entries[i].delivered end
  ==>
  var i : 0..REPLAY-1;
  begin
    i := 0;
    while replay[d].entries[i].delivered do i := i + 1; end;
    replay[d].entries[i].delivered := true;
    ring[d].messages[ring[d].count] := replay[d].entries[i].message;
    ring[d].count := ring[d].count + 1;
  end;

  rule "link acknowledges the oldest message"
    !epoch_pending & replay[d].count > 0 & replay[d].entries[0].delivered
  ==>
  begin
    pop_replay(d);
    take_waiting(d);
  end;

  rule "committed frame reaches the engine"
    ring[d].count > 0 & receive_room(d)
  ==>
  begin
    alias m : ring[d].messages[0] do
      if d = REQUESTER & m.kind = RESPONSE then
        if response_valid(m) & !receive_has_marker(d) then
          answered[m.request] := true;
        end;
      end;
      push_receive(d, m);
    end;
    for i : 0..RING-1 do
      if i + 1 < ring[d].count then
        ring[d].messages[i] := ring[d].messages[i + 1];
      end;
    end;
    undefine ring[d].messages[ring[d].count - 1];
    ring[d].count := ring[d].count - 1;
  end;

  rule "epoch 1 heard from the peer's life"
    !fresh[1 - d] & !heard[d] & !epoch_pending
  ==>
  begin
    heard[d] := true;
  end;

  rule "engine reset"
    resets_used < RESETS & !epoch_pending & !fresh[0] & !fresh[1]
  ==>
  begin
    clear_engine(d);
    life[d] := life[d] + 1;
    fresh[d] := true;
    heard[d] := false;
    epoch_known := heard[1 - d];
    heard[1 - d] := false;
    epoch_pending := true;
    resets_used := resets_used + 1;
  end;

  -- The fresh side's first SYNC reaches the survivor, which then answers it.
  -- The new life stays quiet for 2,000 cycles first, so every frame of the
  -- old life has passed the survivor's delivery ring by then.
  rule "survivor sees the new life"
    epoch_pending & fresh[d] & ring[1 - d].count = 0
  ==>
  begin
    if epoch_known then
      flush(d);
      event[1 - d] := true;
    else
      -- With the gate nothing went to the old life, so nothing is sent twice.
      for i : 0..REPLAY-1 do
        if i < replay[d].count then
          replay[d].entries[i].delivered := false;
        end;
      end;
    end;
    epoch_pending := false;
    undefine epoch_known;
  end;

  rule "fresh side closes its handshake"
    fresh[d] & !epoch_pending
  ==>
  begin
    fresh[d] := false;
    heard[d] := true;
  end;

end;

-- Only a run that has completed or abandoned every request may stop, so the
-- verifier runs with stuck-state detection and this rule marks the end.
rule "finished"
  finished() | FINISH_ANYWHERE
==>
begin
end;

-- PROPERTIES

invariant "the word equals the serial value"
  word = serial;

invariant "no add applied twice"
  forall r : request_t do applied[r] <= 1 end;

liveness "every request completes or is abandoned"
  finished();
