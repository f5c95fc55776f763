-- Go-back-N link protocol of two link layers joined by lossy links.

const
  SEQUENCES      : 4;
  WINDOW         : 2;
  BUFFER_UNITS   : 2;
  CREDIT_MODULUS : 4;
  MESSAGES       : 2;
  DEPTH          : 1;
  RESETS         : 1;
  REPORTS        : 0;                  -- 1 checks each PEER_EPOCH against the resets

type
  node_t     : 0..1;
  sequence_t : 0..SEQUENCES-1;
  credit_t   : 0..CREDIT_MODULUS-1;
  units_t    : 0..BUFFER_UNITS;
  message_t  : 0..MESSAGES;            -- MESSAGES stands for none
  part_t     : 0..1;
  cost_t     : 1..2;
  epoch_t    : 0..1;
  resets_t   : 0..RESETS;
  slot_t     : 0..DEPTH-1;
  kind_t     : enum { DATA, ACK, NAK, SYNC, SYNC_ACK, BAD };

  frame_t : record
    kind         : kind_t;
    sequence     : sequence_t;
    acknowledge  : sequence_t;
    credit_limit : credit_t;
    epoch        : epoch_t;
    first        : boolean;
    last         : boolean;
    cost         : cost_t;
    message      : message_t;
    stale        : boolean;             -- sent before the latest engine reset
  end;

  entry_t : record
    message : message_t;
    first   : boolean;
    last    : boolean;
    cost    : cost_t;
  end;

  channel_t : record
    count  : 0..DEPTH;
    frames : array [slot_t] of frame_t;
  end;

  state_t : record
    -- TRANSMIT
    oldest           : sequence_t;
    next_send        : sequence_t;
    high             : sequence_t;
    written          : sequence_t;
    replay           : array [sequence_t] of entry_t;
    offered          : message_t;
    part             : part_t;
    completed        : message_t;
    units_sent       : credit_t;
    credit_limit     : credit_t;
    flushing         : boolean;
    peer_acknowledge : sequence_t;

    -- SYNCHRONIZATION
    quiet            : boolean;
    fresh            : boolean;
    syncing          : boolean;
    sync_ack_pending : boolean;
    peer_epoch       : epoch_t;
    peer_heard       : boolean;         -- a good frame arrived since the engine reset

    -- RECEIVE
    expected         : sequence_t;
    nak_sent         : boolean;
    nak_pending      : boolean;
    ack_pending      : boolean;
    received_units   : credit_t;
    occupied         : units_t;

    -- CHECKER STATE
    reply_stale      : boolean;
    receiving        : message_t;
    next_allowed     : message_t;
    may_report       : boolean;         -- the peer's life may still be reported,
    must_report      : boolean;         -- and must be before the link settles
  end;

var
  node        : array [node_t] of state_t;
  channel     : array [node_t] of channel_t;   -- indexed by the receiving node
  delivered   : array [node_t] of array [0..MESSAGES-1] of boolean;
  resets_used : resets_t;
  faults_on   : boolean;                       -- losses, retrains and resets may still happen

-- HELPERS

function distance(origin : sequence_t; target : sequence_t) : sequence_t;
begin
  return (target + SEQUENCES - origin) % SEQUENCES;
end;

function increment(s : sequence_t) : sequence_t;
begin
  return (s + 1) % SEQUENCES;
end;

function message_limit(n : node_t) : message_t;
begin
  if n = 0 then
    return MESSAGES;
  else
    return 0;
  end;
end;

-- The last message has two frames, which cost two units and one. Every
-- other message is empty and has one frame of one unit, so that it fits in
-- the credit that a peer offers before it sends epoch 1.
function last_part(m : message_t) : part_t;
begin
  if m = MESSAGES - 1 then
    return 1;
  else
    return 0;
  end;
end;

function part_cost(m : message_t; p : part_t) : cost_t;
begin
  if p = 0 & m = MESSAGES - 1 then
    return 2;
  else
    return 1;
  end;
end;

function epoch_of(n : node_t) : epoch_t;
begin
  if node[n].fresh then
    return 0;
  else
    return 1;
  end;
end;

function available(n : node_t) : credit_t;
begin
  return (node[n].credit_limit + CREDIT_MODULUS - node[n].units_sent) % CREDIT_MODULUS;
end;

function offer(n : node_t) : credit_t;
begin
  return (node[n].received_units + BUFFER_UNITS - node[n].occupied) % CREDIT_MODULUS;
end;

-- A repeated acknowledgement that tells the peer nothing new changes no
-- state, so the model only sends one that does.
function peer_current(n : node_t) : boolean;
begin
  alias peer : node[1 - n] do
    return peer.quiet
           | (peer.credit_limit = offer(n) & peer.peer_epoch = epoch_of(n)
              & (peer.flushing & peer.peer_acknowledge = node[n].expected
                 | !peer.flushing & peer.oldest = node[n].expected));
  end;
end;

function header(n : node_t; k : kind_t) : frame_t;
var f : frame_t;
begin
  undefine f;
  f.kind := k;
  f.acknowledge := node[n].expected;
  f.credit_limit := offer(n);
  f.epoch := epoch_of(n);
  f.stale := false;
  return f;
end;

-- CHANNELS

procedure push(destination : node_t; f : frame_t);
begin
  assert channel[destination].count < DEPTH "push into a full channel";
  channel[destination].frames[channel[destination].count] := f;
  channel[destination].count := channel[destination].count + 1;
end;

procedure remove(destination : node_t; i : slot_t);
begin
  for j : slot_t do
    if j >= i & j + 1 < channel[destination].count then
      channel[destination].frames[j] := channel[destination].frames[j + 1];
    end;
  end;
  undefine channel[destination].frames[channel[destination].count - 1];
  channel[destination].count := channel[destination].count - 1;
end;

function stale_frames() : boolean;
begin
  return exists d : node_t do
           exists i : slot_t do
             i < channel[d].count & channel[d].frames[i].stale
           end
         end;
end;

-- NODE STATE

procedure initialize(n : node_t; next_message : message_t);
begin
  undefine node[n];
  alias me : node[n] do
    me.oldest := 0;
    me.next_send := 0;
    me.high := 0;
    me.written := 0;
    me.offered := next_message;
    me.part := 0;
    me.completed := next_message;
    me.units_sent := 0;
    me.credit_limit := 0;
    me.flushing := false;
    me.quiet := false;
    me.fresh := true;
    me.syncing := true;
    me.sync_ack_pending := false;
    me.peer_epoch := 0;
    me.peer_heard := false;
    me.expected := 0;
    me.nak_sent := false;
    me.nak_pending := false;
    me.ack_pending := false;
    me.received_units := 0;
    me.occupied := 0;
    me.reply_stale := false;
    me.receiving := MESSAGES;
    me.next_allowed := 0;
  end;
end;

-- Retire the oldest frame, and complete its message if it is the last frame.
procedure retire(n : node_t; acknowledged : boolean);
begin
  alias me : node[n] do
    if me.replay[me.oldest].last then
      assert me.replay[me.oldest].message = me.completed "completion out of send order";
      if acknowledged then
        assert delivered[n][me.completed] "message acknowledged but never delivered";
      end;
      me.completed := me.completed + 1;
    end;
    undefine me.replay[me.oldest];
    me.oldest := increment(me.oldest);
  end;
end;

procedure take_acknowledge(n : node_t; a : sequence_t);
begin
  alias me : node[n] do
    assert distance(me.oldest, a) <= distance(me.oldest, me.high) "acknowledge outside the window";
    if distance(me.oldest, me.next_send) < distance(me.oldest, a) then
      me.next_send := a;
    end;
    while me.oldest != a do
      retire(n, true);
    end;
  end;
end;

procedure raise_peer_epoch(n : node_t);
begin
  if REPORTS = 1 then
    assert node[n].may_report "PEER_EPOCH without a peer life to report";
    node[n].may_report := false;
    node[n].must_report := false;
  end;
end;

procedure new_epoch(n : node_t);
begin
  alias me : node[n] do
    raise_peer_epoch(n);
    me.units_sent := 0;
    me.flushing := true;
    me.received_units := 0;
    me.nak_sent := false;
    me.nak_pending := false;
    me.receiving := MESSAGES;
  end;
end;

procedure receive_data(n : node_t; f : frame_t);
var d : sequence_t;
begin
  alias me : node[n] do
    if !me.fresh then
      d := distance(me.expected, f.sequence);
      if d = 0 then
        assert me.occupied + f.cost <= BUFFER_UNITS "receive buffer overrun";
        me.occupied := me.occupied + f.cost;
        me.received_units := (me.received_units + f.cost) % CREDIT_MODULUS;
        me.expected := increment(me.expected);
        me.nak_sent := false;
        me.ack_pending := true;
        if f.first then
          assert me.receiving = MESSAGES "message starts inside another";
          assert f.message >= me.next_allowed "message out of order or delivered twice";
          me.receiving := f.message;
        else
          assert me.receiving = f.message "frame outside its message";
        end;
        if f.last then
          assert !delivered[1 - n][f.message] "message delivered to two lives of the peer";
          delivered[1 - n][f.message] := true;
          me.next_allowed := f.message + 1;
          me.receiving := MESSAGES;
        end;
      elsif d < WINDOW then
        if !me.nak_sent then
          me.nak_pending := true;
          me.nak_sent := true;
        end;
      else
        assert SEQUENCES - d <= WINDOW "sequence number outside both windows";
        me.ack_pending := true;
      end;
    end;
  end;
end;

procedure receive(n : node_t; f : frame_t);
begin
  alias me : node[n] do
    if me.quiet then
      -- discarded unseen
    elsif f.kind = BAD then
      if !me.fresh & !me.nak_sent then
        me.nak_pending := true;
        me.nak_sent := true;
      end;
    else
      if f.epoch = 0 & me.peer_heard & me.peer_epoch = 1 then
        new_epoch(n);
      elsif f.epoch = 0 & !me.peer_heard then
        raise_peer_epoch(n);
      end;
      me.peer_heard := true;
      me.peer_epoch := f.epoch;
      if me.flushing then
        me.peer_acknowledge := f.acknowledge;
      end;
      me.credit_limit := f.credit_limit;

      if me.fresh then
        me.oldest := f.acknowledge;
        me.next_send := f.acknowledge;
        me.high := f.acknowledge;
        me.written := f.acknowledge;
      elsif !me.flushing then
        take_acknowledge(n, f.acknowledge);
      end;

      switch f.kind
      case DATA:
        receive_data(n, f);
      case NAK:
        if !me.fresh & !me.flushing then
          me.next_send := me.oldest;
        end;
      case SYNC:
        if !me.fresh & !me.flushing then
          me.next_send := me.oldest;
        end;
        me.sync_ack_pending := true;
        if f.stale then
          me.reply_stale := true;
        end;
      case SYNC_ACK:
        if me.syncing then
          me.syncing := false;
          me.fresh := false;
        end;
      else
      end;
    end;
  end;
end;

procedure send_control(n : node_t; k : kind_t);
var f : frame_t;
begin
  f := header(n, k);
  if k = SYNC_ACK then
    f.stale := node[n].reply_stale;
    node[n].reply_stale := false;
    node[n].sync_ack_pending := false;
  end;
  if k = NAK then
    node[n].nak_pending := false;
  end;
  node[n].ack_pending := false;
  push(1 - n, f);
end;

-- RULES

startstate "both engines leave reset"
  for n : node_t do
    initialize(n, 0);
    if REPORTS = 1 then
      node[n].may_report := true;
      node[n].must_report := true;
    end;
  end;
  for n : node_t do
    undefine channel[n];
    channel[n].count := 0;
    for m : 0..MESSAGES-1 do
      delivered[n][m] := false;
    end;
  end;
  resets_used := 0;
  faults_on := true;
end;

ruleset n : node_t do

  rule "engine hands over a frame"
    node[n].offered < message_limit(n)
    & !node[n].fresh
    & (!node[n].flushing | node[n].part != 0)
    & distance(node[n].oldest, node[n].written) < WINDOW
  ==>
  begin
    alias me : node[n]; entry : node[n].replay[node[n].written] do
      entry.message := me.offered;
      entry.first := me.part = 0;
      entry.last := me.part = last_part(me.offered);
      entry.cost := part_cost(me.offered, me.part);
      me.written := increment(me.written);
      if me.part = last_part(me.offered) then
        me.part := 0;
        me.offered := me.offered + 1;
      else
        me.part := me.part + 1;
      end;
    end;
  end;

  -- DATA waits for epoch 1 from the peer's current life.
  rule "send data"
    !node[n].fresh & !node[n].syncing & !node[n].flushing
    & node[n].peer_epoch = 1
    & node[n].next_send != node[n].written
    & channel[1 - n].count < DEPTH
    & (node[n].next_send != node[n].high
       | available(n) >= node[n].replay[node[n].next_send].cost)
  ==>
  var f : frame_t;
  begin
    alias me : node[n]; entry : node[n].replay[node[n].next_send] do
      f := header(n, DATA);
      f.sequence := me.next_send;
      f.first := entry.first;
      f.last := entry.last;
      f.cost := entry.cost;
      f.message := entry.message;
      if me.next_send = me.high then
        me.units_sent := (me.units_sent + entry.cost) % CREDIT_MODULUS;
        me.high := increment(me.high);
      end;
      me.next_send := increment(me.next_send);
      me.ack_pending := false;
      push(1 - n, f);
    end;
  end;

  -- A timer period is longer than the flight time of a frame, so a repeat
  -- waits for an empty channel and the replay timer for both.
  rule "replay timer expires"
    !node[n].fresh & !node[n].flushing
    & node[n].oldest != node[n].high
    & node[n].next_send != node[n].oldest
    & channel[0].count = 0 & channel[1].count = 0
  ==>
  begin
    node[n].next_send := node[n].oldest;
  end;

  rule "send sync"
    node[n].syncing & !node[n].quiet
    & channel[1 - n].count = 0
  ==>
  begin
    send_control(n, SYNC);
  end;

  rule "send sync_ack"
    node[n].sync_ack_pending & !node[n].quiet
    & channel[1 - n].count < DEPTH
  ==>
  begin
    send_control(n, SYNC_ACK);
  end;

  rule "send nak"
    node[n].nak_pending & !node[n].quiet
    & channel[1 - n].count < DEPTH
  ==>
  begin
    send_control(n, NAK);
  end;

  rule "send standalone ack"
    !node[n].syncing & !node[n].quiet
    & (node[n].ack_pending & channel[1 - n].count < DEPTH
       | channel[1 - n].count = 0 & !peer_current(n))
  ==>
  begin
    send_control(n, ACK);
  end;

  rule "receive frame"
    channel[n].count > 0
  ==>
  var f : frame_t;
  begin
    f := channel[n].frames[0];
    remove(n, 0);
    receive(n, f);
  end;

  rule "engine frees its buffer"
    node[n].occupied > 0
  ==>
  begin
    node[n].occupied := 0;
    node[n].ack_pending := true;
  end;

  rule "flush step"
    node[n].flushing
    & (node[n].oldest != node[n].written | node[n].part = 0)
  ==>
  begin
    alias me : node[n] do
      if me.oldest != me.written then
        retire(n, false);
      else
        me.flushing := false;
        me.oldest := me.peer_acknowledge;
        me.next_send := me.peer_acknowledge;
        me.high := me.peer_acknowledge;
        me.written := me.peer_acknowledge;
        undefine me.peer_acknowledge;
      end;
    end;
  end;

  rule "quiet time ends"
    node[n].quiet & !stale_frames() & !node[1 - n].reply_stale
  ==>
  begin
    node[n].quiet := false;
  end;

  rule "engine reset"
    faults_on & resets_used < RESETS
  ==>
  var next_message : message_t;
      sync_ack_stale : boolean;
  begin
    for d : node_t do
      for i : slot_t do
        if i < channel[d].count then
          channel[d].frames[i].stale := true;
        end;
      end;
    end;
    node[1 - n].reply_stale := node[1 - n].sync_ack_pending;

    -- A survivor must report the reset only if it has heard epoch 1 from the
    -- life that ended. Otherwise that life looks like the next one.
    if REPORTS = 1 then
      node[1 - n].may_report := true;
      if node[1 - n].peer_heard & node[1 - n].peer_epoch = 1 then
        node[1 - n].must_report := true;
      end;
    end;

    -- A SYNC_ACK of the old life still in flight can end the peer's fresh
    -- state before the new life hears it.
    sync_ack_stale := exists i : slot_t do
                        i < channel[1 - n].count & channel[1 - n].frames[i].kind = SYNC_ACK
                      end;

    if node[n].part != 0 then
      next_message := node[n].offered + 1;
    else
      next_message := node[n].offered;
    end;
    initialize(n, next_message);
    node[n].quiet := true;
    if REPORTS = 1 then
      node[n].may_report := node[1 - n].fresh;
      node[n].must_report := node[1 - n].fresh & !sync_ack_stale;
    end;
    resets_used := resets_used + 1;
  end;

  ruleset i : slot_t do

    rule "frame lost"
      faults_on & i < channel[n].count
    ==>
    begin
      remove(n, i);
    end;

    rule "frame fails its CRC"
      faults_on & i < channel[n].count & channel[n].frames[i].kind != BAD
    ==>
    var stale : boolean;
    begin
      stale := channel[n].frames[i].stale;
      undefine channel[n].frames[i];
      channel[n].frames[i].kind := BAD;
      channel[n].frames[i].stale := stale;
    end;

  end;

end;

-- Both link layers see the retrain at once, so no frame sent before it
-- arrives after it.
rule "retrain drops every frame in flight"
  faults_on
==>
begin
  for d : node_t do
    undefine channel[d];
    channel[d].count := 0;
    alias me : node[d] do
      me.syncing := true;
      me.sync_ack_pending := false;
      me.reply_stale := false;
      me.nak_pending := false;
      me.nak_sent := false;
      if !me.fresh & !me.flushing then
        me.next_send := me.oldest;
      end;
    end;
  end;
end;

-- Every state has a copy in which faults have stopped, and the liveness
-- property must hold from that copy without any further fault.
rule "faults stop"
  faults_on
==>
begin
  faults_on := false;
end;

-- PROPERTIES

invariant "credits never below zero or above the buffer"
  forall n : node_t do
    node[n].fresh | node[n].flushing | available(n) <= BUFFER_UNITS
  end;

-- Once faults have stopped and nothing is left to send, no frame can come, so
-- a peer life that is still owed a report would never get one.
invariant "every peer life is reported once the link settles"
  REPORTS = 0
  | faults_on
  | channel[0].count != 0 | channel[1].count != 0
  | (exists n : node_t do
       node[n].quiet | node[n].syncing | node[n].flushing | node[n].sync_ack_pending
       | node[n].nak_pending | node[n].ack_pending | !peer_current(n)
       | node[n].completed != message_limit(n) | node[n].occupied != 0
     end)
  | (forall n : node_t do !node[n].must_report end);

liveness "every message completes"
  forall n : node_t do
    node[n].completed = message_limit(n)
  end;
