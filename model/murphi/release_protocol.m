-- CONSTANTS

const
  USERS: 2;
  ENGINES: 2;
  SLOTS: 2;                       -- codeword slots an engine
  SEQS: 2;                        -- source number 1 marks one codeword in flight
  TAGS: 4;                        -- dispatch tag modulus, one value a slot of the array
  IN_FLIGHT: ENGINES * SLOTS + 1; -- every slot and the codeword on the egress
  STATUS_DEPTH: 2;                -- st_ reports queued at the top an engine

-- TYPES

type
  user_t: scalarset(USERS);
  engine_t: scalarset(ENGINES);
  slot_t: scalarset(SLOTS);
  seq_t: 0..SEQS-1;
  position_t: 0..SLOTS-1;
  tag_t: 0..TAGS-1;
  age_t: 0..IN_FLIGHT-1;
  outstanding_t: 0..IN_FLIGHT;
  slot_count_t: 0..SLOTS;
  status_count_t: 0..STATUS_DEPTH;

  -- The data of a codeword carry its identity, so that the egress can be
  -- checked against it. Age is the number of codewords of the same user that
  -- were dispatched earlier and are still in flight. It exists in the model
  -- only and no unit reads it.
  data_t: record
    user: user_t;
    seq: seq_t;
    age: age_t;
  end;

  header_t: record
    user: user_t;
    seq: seq_t;
    tag: tag_t;
  end;

  load_channel_t: record
    count: slot_count_t;
    entry: array [position_t] of data_t;
  end;

  pending_t: record
    count: slot_count_t;
    entry: array [position_t] of header_t;
  end;

  status_kind_t: enum { Done, SlotFree };

  status_t: record
    kind: status_kind_t;
    slot: slot_t;
  end;

  status_channel_t: record
    count: status_count_t;
    entry: array [0..STATUS_DEPTH-1] of status_t;
  end;

  slot_state_t: enum { Free, Loaded, Finished };

  slot_rec_t: record
    state: slot_state_t;
    behind: boolean;              -- the other slot decodes first
    data: data_t;
  end;

  finished_rec_t: record
    valid: boolean;
    header: header_t;
  end;

  drain_rec_t: record
    busy: boolean;
    header: header_t;
  end;

  grant_channel_t: record
    valid: boolean;
    slot: slot_t;
  end;

  egress_channel_t: record
    valid: boolean;
    data: data_t;
  end;

-- STATE

var
  source_open: boolean;           -- cleared once to check that traffic in flight drains

  staging: record
    valid: boolean;
    user: user_t;
    seq: seq_t;
  end;

  next_dispatch: array [user_t] of tag_t;
  free_slots: array [engine_t] of slot_count_t;
  pending: array [engine_t] of pending_t;
  free_expected: array [engine_t] of slot_count_t;

  load_channel: array [engine_t] of load_channel_t;
  slot: array [engine_t] of array [slot_t] of slot_rec_t;
  status_channel: array [engine_t] of status_channel_t;
  grant_channel: array [engine_t] of grant_channel_t;
  egress_channel: egress_channel_t;

  finished: array [engine_t] of array [slot_t] of finished_rec_t;
  next_release: array [user_t] of tag_t;
  drain: drain_rec_t;

  outstanding: array [user_t] of outstanding_t;

-- RESET

procedure clear_all();
begin
  staging.valid := false;
  undefine staging.user;
  undefine staging.seq;

  for u: user_t do
    next_dispatch[u] := 0;
    next_release[u] := 0;
    outstanding[u] := 0;
  end;

  for e: engine_t do
    free_slots[e] := SLOTS;
    free_expected[e] := 0;
    pending[e].count := 0;
    undefine pending[e].entry;
    load_channel[e].count := 0;
    undefine load_channel[e].entry;
    status_channel[e].count := 0;
    undefine status_channel[e].entry;
    grant_channel[e].valid := false;
    undefine grant_channel[e].slot;
    for s: slot_t do
      slot[e][s].state := Free;
      undefine slot[e][s].behind;
      undefine slot[e][s].data;
      finished[e][s].valid := false;
      undefine finished[e][s].header;
    end;
  end;

  egress_channel.valid := false;
  undefine egress_channel.data;
  drain.busy := false;
  undefine drain.header;
end;

-- MODEL BOOKKEEPING

function data_count(u: user_t; a: age_t): 0..IN_FLIGHT + 2;
var n: 0..IN_FLIGHT + 2;
begin
  n := 0;
  for e: engine_t do
    for i: position_t do
      if i < load_channel[e].count then
        if load_channel[e].entry[i].user = u & load_channel[e].entry[i].age = a then
          n := n + 1;
        end;
      end;
    end;
    for s: slot_t do
      if slot[e][s].state != Free then
        if slot[e][s].data.user = u & slot[e][s].data.age = a then
          n := n + 1;
        end;
      end;
    end;
  end;
  if egress_channel.valid then
    if egress_channel.data.user = u & egress_channel.data.age = a then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure age_user(u: user_t);
begin
  for e: engine_t do
    for i: position_t do
      if i < load_channel[e].count then
        if load_channel[e].entry[i].user = u then
          load_channel[e].entry[i].age := load_channel[e].entry[i].age - 1;
        end;
      end;
    end;
    for s: slot_t do
      if slot[e][s].state != Free then
        if slot[e][s].data.user = u then
          slot[e][s].data.age := slot[e][s].data.age - 1;
        end;
      end;
    end;
  end;
end;

function free_count(e: engine_t): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for s: slot_t do
    if slot[e][s].state = Free then
      n := n + 1;
    end;
  end;
  return n;
end;

function reported_frees(e: engine_t): status_count_t;
var n: status_count_t;
begin
  n := 0;
  for i: 0..STATUS_DEPTH-1 do
    if i < status_channel[e].count then
      if status_channel[e].entry[i].kind = SlotFree then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function tag_of_age(u: user_t; a: age_t): tag_t;
var retired: 0..1;
begin
  retired := (drain.busy & drain.header.user = u) ? 1 : 0;
  return (next_release[u] + a + TAGS - retired) % TAGS;
end;

function marked_in_flight(): boolean;
begin
  return (staging.valid & staging.seq != 0) |
         exists e: engine_t do
           (exists s: slot_t do slot[e][s].state != Free & slot[e][s].data.seq != 0 endexists) |
           (exists i: position_t do i < load_channel[e].count & load_channel[e].entry[i].seq != 0 endexists)
         endexists |
         (egress_channel.valid & egress_channel.data.seq != 0);
end;

-- Tags are only compared for equality and counted modulo TAGS, so turning
-- every tag of one user by the same amount gives an equivalent state. Each
-- rule ends by turning a user's tags so that its next release tag is 0.
-- An aliasing wrap stays visible, since all differences are kept.
procedure normalize_tags();
var shift: tag_t;
begin
  for u: user_t do
    shift := next_release[u];
    if shift != 0 then
      next_release[u] := 0;
      next_dispatch[u] := (next_dispatch[u] + TAGS - shift) % TAGS;
      if drain.busy then
        if drain.header.user = u then
          drain.header.tag := (drain.header.tag + TAGS - shift) % TAGS;
        end;
      end;
      for e: engine_t do
        for i: position_t do
          if i < pending[e].count then
            if pending[e].entry[i].user = u then
              pending[e].entry[i].tag := (pending[e].entry[i].tag + TAGS - shift) % TAGS;
            end;
          end;
        end;
        for s: slot_t do
          if finished[e][s].valid then
            if finished[e][s].header.user = u then
              finished[e][s].header.tag := (finished[e][s].header.tag + TAGS - shift) % TAGS;
            end;
          end;
        end;
      end;
    end;
  end;
end;

function idle(): boolean;
begin
  return !staging.valid & forall u: user_t do outstanding[u] = 0 endforall;
end;

-- CHANNELS

procedure send_status(e: engine_t; k: status_kind_t; s: slot_t);
begin
  assert status_channel[e].count < STATUS_DEPTH "status reports overflow their queue";
  status_channel[e].entry[status_channel[e].count].kind := k;
  status_channel[e].entry[status_channel[e].count].slot := s;
  status_channel[e].count := status_channel[e].count + 1;
end;

procedure pop_status(e: engine_t);
begin
  for i: 0..STATUS_DEPTH-2 do
    status_channel[e].entry[i] := status_channel[e].entry[i + 1];
  end;
  undefine status_channel[e].entry[STATUS_DEPTH-1];
  status_channel[e].count := status_channel[e].count - 1;
end;

startstate "reset released"
begin
  source_open := true;
  clear_all();
end;

-- SOURCE AND INGRESS

ruleset u: user_t; q: seq_t do
  rule "ingress accepts a codeword"
    source_open & !staging.valid & (q = 0 | !marked_in_flight())
  ==>
  begin
    staging.valid := true;
    staging.user := u;
    staging.seq := q;
  end;
end;

rule "source stops"
  source_open
==>
begin
  source_open := false;
end;

-- Reset is kept out of the states after the source stops, so that the
-- drain check cannot be met by a reset.
rule "core reset"
  source_open
==>
begin
  clear_all();
end;

-- DISPATCH

ruleset e: engine_t do
  rule "dispatch to engine"
    staging.valid & free_slots[e] > 0
  ==>
  var u: user_t;
  begin
    u := staging.user;
    assert load_channel[e].count < SLOTS "load channel overflow";
    assert pending[e].count < SLOTS "pending table overflow";

    load_channel[e].entry[load_channel[e].count].user := u;
    load_channel[e].entry[load_channel[e].count].seq := staging.seq;
    load_channel[e].entry[load_channel[e].count].age := outstanding[u];
    load_channel[e].count := load_channel[e].count + 1;

    pending[e].entry[pending[e].count].user := u;
    pending[e].entry[pending[e].count].seq := staging.seq;
    pending[e].entry[pending[e].count].tag := next_dispatch[u];
    pending[e].count := pending[e].count + 1;

    next_dispatch[u] := (next_dispatch[u] + 1) % TAGS;
    free_slots[e] := free_slots[e] - 1;
    outstanding[u] := outstanding[u] + 1;

    staging.valid := false;
    undefine staging.user;
    undefine staging.seq;
  end;
end;

-- ENGINE

ruleset e: engine_t; s: slot_t do
  rule "engine loads a codeword"
    load_channel[e].count > 0 &
    (slot[e][s].state = Free | free_count(e) = 0)
  ==>
  begin
    assert slot[e][s].state = Free "load arrives at an engine with no free slot";
    slot[e][s].state := Loaded;
    slot[e][s].data := load_channel[e].entry[0];
    slot[e][s].behind := exists t: slot_t do t != s & slot[e][t].state = Loaded endexists;

    for i: 0..SLOTS-2 do
      load_channel[e].entry[i] := load_channel[e].entry[i + 1];
    end;
    undefine load_channel[e].entry[SLOTS-1];
    load_channel[e].count := load_channel[e].count - 1;
  end;

  rule "engine finishes a codeword"
    slot[e][s].state = Loaded & !slot[e][s].behind
  ==>
  begin
    slot[e][s].state := Finished;
    undefine slot[e][s].behind;
    for t: slot_t do
      if slot[e][t].state = Loaded then
        slot[e][t].behind := false;
      end;
    end;
    send_status(e, Done, s);
  end;
end;

-- The drain reads every beat of the slot and then frees it. The beats reach
-- the egress through the drain mux and the skid buffer, so the slot can be
-- free and reported before the last beat has left the egress.
ruleset e: engine_t do
  rule "engine drains a granted slot"
    grant_channel[e].valid
  ==>
  var s: slot_t;
  begin
    s := grant_channel[e].slot;
    assert slot[e][s].state = Finished "grant names a slot that is not finished";
    assert !egress_channel.valid "two drains share the egress";

    egress_channel.valid := true;
    egress_channel.data := slot[e][s].data;

    slot[e][s].state := Free;
    undefine slot[e][s].data;
    undefine slot[e][s].behind;
    send_status(e, SlotFree, s);

    grant_channel[e].valid := false;
    undefine grant_channel[e].slot;
  end;
end;

-- TRACKER

ruleset e: engine_t do
  rule "tracker takes a status report"
    status_channel[e].count > 0
  ==>
  var s: slot_t;
  begin
    s := status_channel[e].entry[0].slot;

    switch status_channel[e].entry[0].kind
    case Done:
      assert pending[e].count > 0 "done report with no codeword dispatched to the engine";
      assert !finished[e][s].valid "done report for a slot already finished";
      finished[e][s].valid := true;
      finished[e][s].header := pending[e].entry[0];
      for i: 0..SLOTS-2 do
        pending[e].entry[i] := pending[e].entry[i + 1];
      end;
      undefine pending[e].entry[SLOTS-1];
      pending[e].count := pending[e].count - 1;

    case SlotFree:
      assert free_expected[e] > 0 "free report with no drain granted to the engine";
      free_expected[e] := free_expected[e] - 1;
      free_slots[e] := free_slots[e] + 1;
    end;

    pop_status(e);
  end;
end;

-- The grant retires the tag and clears the finished entry. A drained slot
-- can be loaded and finish again before its codeword has left the egress,
-- and the entry must then be free for the slot's next codeword.
ruleset e: engine_t; s: slot_t do
  rule "tracker grants a drain"
    !drain.busy &
    finished[e][s].valid &
    finished[e][s].header.tag = next_release[finished[e][s].header.user]
  ==>
  begin
    assert !grant_channel[e].valid "grant channel overflow";
    grant_channel[e].valid := true;
    grant_channel[e].slot := s;
    free_expected[e] := free_expected[e] + 1;

    drain.busy := true;
    drain.header := finished[e][s].header;
    next_release[finished[e][s].header.user] := (finished[e][s].header.tag + 1) % TAGS;
    finished[e][s].valid := false;
    undefine finished[e][s].header;
    normalize_tags();
  end;
end;

-- EGRESS

rule "egress delivers a codeword"
  egress_channel.valid
==>
var u: user_t;
begin
  u := egress_channel.data.user;
  assert drain.busy "codeword on the egress with no drain granted";
  assert drain.header.user = u "delivered with another codeword's user";
  assert drain.header.seq = egress_channel.data.seq "delivered with another codeword's number";
  assert egress_channel.data.age = 0 "delivered ahead of an older codeword of its user";

  egress_channel.valid := false;
  undefine egress_channel.data;
  age_user(u);
  outstanding[u] := outstanding[u] - 1;

  drain.busy := false;
  undefine drain.header;
end;

-- PROPERTIES

invariant "every dispatched codeword is held exactly once"
  forall u: user_t do
    forall a: age_t do
      data_count(u, a) = (a < outstanding[u] ? 1 : 0)
    endforall
  endforall;

invariant "a finished entry describes the codeword in its slot"
  forall e: engine_t do
    forall s: slot_t do
      finished[e][s].valid ->
        (slot[e][s].state = Finished &
         finished[e][s].header.user = slot[e][s].data.user &
         finished[e][s].header.seq = slot[e][s].data.seq &
         finished[e][s].header.tag = tag_of_age(slot[e][s].data.user, slot[e][s].data.age))
    endforall
  endforall;

invariant "the draining codeword is the oldest of its user"
  drain.busy -> (drain.header.tag + 1) % TAGS = next_release[drain.header.user];

invariant "dispatch counts exactly the free slots"
  forall e: engine_t do
    free_count(e) = free_slots[e] + load_channel[e].count + reported_frees(e)
  endforall;

liveness "traffic in flight drains"
  idle();
