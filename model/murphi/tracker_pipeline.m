-- CONSTANTS

const
  USERS: 2;
  ENGINES: 2;
  SLOTS: 2;                       -- engine slots, also release records an engine
  SEQS: 2;                        -- source number 1 marks one codeword in flight
  TAGS: 4;                        -- 2-bit tags
  RECORDS: ENGINES * SLOTS;
  IN_FLIGHT: ENGINES * SLOTS + 1; -- every slot and the codeword past its slot
  CAP: 2;                         -- codewords in flight, all users

-- TYPES

type
  user_t: scalarset(USERS);
  engine_t: 0..ENGINES-1;
  slot_t: 0..SLOTS-1;
  position_t: 0..SLOTS-1;
  seq_t: 0..SEQS-1;
  tag_t: 0..TAGS-1;
  index_t: 0..RECORDS-1;
  age_t: 0..IN_FLIGHT-1;
  outstanding_t: 0..IN_FLIGHT;
  slot_count_t: 0..SLOTS;

  -- Identity of a codeword as its data travel, for the checks only
  data_t: record
    user: user_t;
    seq: seq_t;
    age: age_t;                   -- older codewords of its user still in flight
    aborted: boolean;
  end;

  record_state_t: enum { RecordFree, RecordLoaded, RecordDone };

  record_t: record
    state: record_state_t;
    user: user_t;
    seq: seq_t;
    tag: tag_t;
    drop: boolean;
    slot: slot_t;
    next: boolean;                -- tag is its user's next to release
  end;

  disp_event_t: record
    valid: boolean;
    engine: engine_t;
    user: user_t;
    seq: seq_t;
    tag: tag_t;
  end;

  engine_event_t: record
    valid: boolean;
    engine: engine_t;
  end;

  done_event_t: record
    valid: boolean;
    slot: slot_t;
  end;

  picked_t: record
    valid: boolean;
    index: index_t;
  end;

  grant_t: record
    valid: boolean;
    engine: engine_t;
    slot: slot_t;
    user: user_t;
    seq: seq_t;
    drop: boolean;
    release_tag: tag_t;           -- granted tag plus one
  end;

  slot_grant_t: record
    valid: boolean;
    slot: slot_t;
  end;

  header_t: record
    valid: boolean;
    user: user_t;
    seq: seq_t;
    drop: boolean;
  end;

  engine_state_t: enum { Free, Loading, Loaded, Finished };

  engine_slot_t: record
    state: engine_state_t;
    behind: boolean;              -- the other slot decodes first
    data: data_t;
  end;

  path_t: record
    valid: boolean;
    data: data_t;
  end;

  retired_t: record
    valid: boolean;
    user: user_t;
  end;

  state_t: record
    -- dispatch
    next_disp: array [user_t] of tag_t;
    free_count: array [engine_t] of slot_count_t;
    -- tracker
    rec: array [engine_t] of array [position_t] of record_t;
    newest: array [engine_t] of position_t;
    next_rel: array [user_t] of tag_t;
    busy: boolean;
    mask: array [index_t] of boolean;
    picked: picked_t;
    -- event and port registers
    disp: disp_event_t;
    abort: engine_event_t;
    done: array [engine_t] of done_event_t;
    free_pulse: array [engine_t] of boolean;
    drain_end: boolean;
    grant: grant_t;
    ctl_grant: array [engine_t] of slot_grant_t;
    -- engines and egress
    slot: array [engine_t] of array [slot_t] of engine_slot_t;
    path: path_t;
    egress_header: header_t;
    -- checks
    outstanding: array [user_t] of outstanding_t;
    retired: retired_t;           -- tag retired, not yet at the east stage
    last_pick: index_t;           -- round robin by index
  end;

-- STATE

var
  source_open: boolean;
  now: state_t;

-- RESET

procedure clear_all();
begin
  for u: user_t do
    now.next_disp[u] := 0;
    now.next_rel[u] := 0;
    now.outstanding[u] := 0;
  end;

  for e: engine_t do
    now.free_count[e] := SLOTS;
    now.newest[e] := 0;
    for p: position_t do
      now.rec[e][p].state := RecordFree;
      undefine now.rec[e][p].user;
      undefine now.rec[e][p].seq;
      undefine now.rec[e][p].tag;
      undefine now.rec[e][p].drop;
      undefine now.rec[e][p].slot;
      undefine now.rec[e][p].next;
    end;
    now.done[e].valid := false;
    undefine now.done[e].slot;
    now.free_pulse[e] := false;
    now.ctl_grant[e].valid := false;
    undefine now.ctl_grant[e].slot;
    for s: slot_t do
      now.slot[e][s].state := Free;
      undefine now.slot[e][s].behind;
      undefine now.slot[e][s].data;
    end;
  end;

  now.busy := false;
  for i: index_t do
    now.mask[i] := false;
  end;
  now.picked.valid := false;
  undefine now.picked.index;
  now.last_pick := RECORDS - 1;
  now.disp.valid := false;
  undefine now.disp.engine;
  undefine now.disp.user;
  undefine now.disp.seq;
  undefine now.disp.tag;
  now.abort.valid := false;
  undefine now.abort.engine;
  now.drain_end := false;
  now.grant.valid := false;
  undefine now.grant.engine;
  undefine now.grant.slot;
  undefine now.grant.user;
  undefine now.grant.seq;
  undefine now.grant.drop;
  undefine now.grant.release_tag;
  now.path.valid := false;
  undefine now.path.data;
  now.egress_header.valid := false;
  undefine now.egress_header.user;
  undefine now.egress_header.seq;
  undefine now.egress_header.drop;
  now.retired.valid := false;
  undefine now.retired.user;
end;

-- QUERIES

function engine_of(i: index_t): engine_t;
begin
  return i / SLOTS;
end;

function position_of(i: index_t): position_t;
begin
  return i % SLOTS;
end;

function matching(i: index_t): boolean;
begin
  if now.rec[engine_of(i)][position_of(i)].state = RecordDone then
    return now.rec[engine_of(i)][position_of(i)].next;
  end;
  return false;
end;

function loading(): boolean;
begin
  return exists e: engine_t do exists s: slot_t do now.slot[e][s].state = Loading endexists endexists;
end;

function oldest_loaded(e: engine_t): boolean;
begin
  return exists s: slot_t do now.slot[e][s].state = Loaded & !now.slot[e][s].behind endexists;
end;

function tag_of_age(u: user_t; a: age_t): tag_t;
var retired: 0..1;
begin
  retired := (now.retired.valid & now.retired.user = u) ? 1 : 0;
  return (now.next_rel[u] + a + TAGS - retired) % TAGS;
end;

function data_count(u: user_t; a: age_t): 0..IN_FLIGHT + 2;
var n: 0..IN_FLIGHT + 2;
begin
  n := 0;
  for e: engine_t do
    for s: slot_t do
      if now.slot[e][s].state != Free then
        if now.slot[e][s].data.user = u & now.slot[e][s].data.age = a then
          n := n + 1;
        end;
      end;
    end;
  end;
  if now.path.valid then
    if now.path.data.user = u & now.path.data.age = a then
      n := n + 1;
    end;
  end;
  return n;
end;

function marked_in_flight(): boolean;
begin
  return (exists e: engine_t do exists s: slot_t do
            now.slot[e][s].state != Free & now.slot[e][s].data.seq != 0
          endexists endexists) |
         (now.path.valid & now.path.data.seq != 0);
end;

-- Tags are only compared for equality and counted modulo TAGS, so turning
-- every tag of one user by the same amount gives an equivalent state. Each
-- cycle ends by turning a user's tags so that its next release tag is 0.
procedure normalize_tags();
var shift: tag_t;
begin
  for u: user_t do
    shift := now.next_rel[u];
    if shift != 0 then
      now.next_rel[u] := 0;
      now.next_disp[u] := (now.next_disp[u] + TAGS - shift) % TAGS;
      if now.disp.valid then
        if now.disp.user = u then
          now.disp.tag := (now.disp.tag + TAGS - shift) % TAGS;
        end;
      end;
      if now.grant.valid then
        if now.grant.user = u then
          now.grant.release_tag := (now.grant.release_tag + TAGS - shift) % TAGS;
        end;
      end;
      for e: engine_t do
        for p: position_t do
          if now.rec[e][p].state != RecordFree then
            if now.rec[e][p].user = u then
              now.rec[e][p].tag := (now.rec[e][p].tag + TAGS - shift) % TAGS;
            end;
          end;
        end;
      end;
    end;
  end;
end;

function total_in_flight(): 0..USERS * IN_FLIGHT;
var n: 0..USERS * IN_FLIGHT;
begin
  n := 0;
  for u: user_t do
    n := n + now.outstanding[u];
  end;
  return n;
end;

function idle(): boolean;
begin
  return forall u: user_t do now.outstanding[u] = 0 endforall &
         !now.busy & !now.drain_end;
end;

startstate "reset released"
begin
  source_open := true;
  clear_all();
end;

rule "source stops"
  source_open
==>
begin
  source_open := false;
end;

rule "core reset"
  source_open
==>
begin
  clear_all();
end;

-- ONE CLOCK CYCLE
--
-- Every register reads its inputs from now and writes next, so that no write
-- is seen in the cycle that makes it. The one exception is the dispatch
-- bypass, which compares the new tag with the release update of the same
-- edge. The parameters are the environment's choices for the cycle: a
-- dispatch (choice 0 is none, else engine and number, with the user in its
-- own parameter), an abort, the end of the loading codeword or both, which
-- engines finish their oldest codeword, and whether the drained codeword
-- reaches the east stage of the egress. An engine drains in the cycle that
-- its grant arrives. The drain's own length is folded into the wait for the
-- east stage.

ruleset choice: 0..ENGINES * SEQS; user: user_t;
        abort_now: boolean; load_end: boolean;
        finish0: boolean; finish1: boolean;
        arrive: boolean do
  rule "clock"
    (choice = 0 | (source_open & !loading() & total_in_flight() < CAP &
                   ((choice - 1) % SEQS = 0 | !marked_in_flight()))) &
    (!abort_now | exists e: engine_t do exists s: slot_t do
                    now.slot[e][s].state = Loading & !now.slot[e][s].data.aborted
                  endexists endexists) &
    (!load_end | loading()) &
    (!finish0 | oldest_loaded(0)) &
    (!finish1 | oldest_loaded(1)) &
    (!arrive | now.path.valid)
  ==>
  var
    next: state_t;
    pick: boolean;
    i: index_t;
    e: engine_t;
    p: position_t;
    u: user_t;
    q: seq_t;
    s: slot_t;
    t: tag_t;
    found: boolean;
    finish: array [engine_t] of boolean;
  begin
    next := now;
    finish[0] := finish0;
    finish[1] := finish1;

    -- P pick
    pick := false;
    if !now.busy then
      for k: index_t do
        if !pick & now.mask[k] & matching(k) then
          pick := true;
          i := k;
        end;
      end;
      for k: index_t do
        if !pick & matching(k) then
          pick := true;
          i := k;
        end;
      end;
    end;

    assert !now.drain_end | now.busy "drain end with no drain granted";
    if pick then
      -- same pick as round robin by index
      found := false;
      for k: 1..RECORDS do
        if !found & matching((now.last_pick + k) % RECORDS) then
          found := true;
          assert i = (now.last_pick + k) % RECORDS "pick skips a record that is next in round robin";
        end;
      end;
      next.last_pick := i;
      next.picked.valid := true;
      next.picked.index := i;
      next.busy := true;
    else
      next.picked.valid := false;
      undefine next.picked.index;
      if now.drain_end then
        next.busy := false;
      end;
    end;

    -- U release update
    if now.grant.valid then
      u := now.grant.user;
      t := now.grant.release_tag;
      assert !now.picked.valid "a second record picked before the release update";
      next.next_rel[u] := t;
      for x: engine_t do
        for y: position_t do
          if now.rec[x][y].state != RecordFree then
            if now.rec[x][y].user = u & now.rec[x][y].tag = t then
              next.rec[x][y].next := true;
            end;
          end;
        end;
      end;
      assert !now.retired.valid "a second tag retired before the first drain ended";
      next.retired.valid := true;
      next.retired.user := u;
    end;

    -- G grant
    if now.picked.valid then
      i := now.picked.index;
      e := engine_of(i);
      p := position_of(i);
      assert now.rec[e][p].state = RecordDone "grant of a record that is not done";
      next.rec[e][p].state := RecordFree;
      undefine next.rec[e][p].user;
      undefine next.rec[e][p].seq;
      undefine next.rec[e][p].tag;
      undefine next.rec[e][p].drop;
      undefine next.rec[e][p].slot;
      undefine next.rec[e][p].next;
      for k: index_t do
        next.mask[k] := k > i;
      end;
      next.grant.valid := true;
      next.grant.engine := e;
      next.grant.slot := now.rec[e][p].slot;
      next.grant.user := now.rec[e][p].user;
      next.grant.seq := now.rec[e][p].seq;
      next.grant.drop := now.rec[e][p].drop;
      next.grant.release_tag := (now.rec[e][p].tag + 1) % TAGS;
    else
      next.grant.valid := false;
      undefine next.grant.engine;
      undefine next.grant.slot;
      undefine next.grant.user;
      undefine next.grant.seq;
      undefine next.grant.drop;
      undefine next.grant.release_tag;
    end;

    -- tracker updates from events
    if now.disp.valid then
      e := now.disp.engine;
      u := now.disp.user;
      t := now.disp.tag;
      p := (now.rec[e][0].state = RecordFree) ? 0 : 1;
      assert now.rec[e][p].state = RecordFree "dispatch finds no free record";
      next.rec[e][p].state := RecordLoaded;
      next.rec[e][p].user := u;
      next.rec[e][p].seq := now.disp.seq;
      next.rec[e][p].tag := t;
      next.rec[e][p].drop := false;
      -- bypass of the release update at this edge
      next.rec[e][p].next := (t = now.next_rel[u]) |
                             (now.grant.valid & now.grant.user = u & now.grant.release_tag = t);
      next.newest[e] := p;
    end;

    if now.abort.valid then
      e := now.abort.engine;
      assert now.rec[e][now.newest[e]].state = RecordLoaded "abort of a record that is not loaded";
      assert !(now.disp.valid & now.disp.engine = e & next.newest[e] = now.newest[e]) "abort and dispatch meet on one record";
      next.rec[e][now.newest[e]].drop := true;
    end;

    for x: engine_t do
      if now.done[x].valid then
        if now.rec[x][0].state = RecordLoaded & now.rec[x][1].state = RecordLoaded then
          p := 1 - now.newest[x];
        else
          assert now.rec[x][0].state = RecordLoaded | now.rec[x][1].state = RecordLoaded "done report with no loaded record";
          p := (now.rec[x][0].state = RecordLoaded) ? 0 : 1;
        end;
        assert !(now.abort.valid & now.abort.engine = x & now.newest[x] = p) "abort and done meet on one record";
        alias cw: now.slot[x][now.done[x].slot].data do
          assert now.rec[x][p].user = cw.user & now.rec[x][p].seq = cw.seq "done report matched to another codeword";
          assert now.rec[x][p].tag = tag_of_age(cw.user, cw.age) "done record carries a wrong tag";
        end;
        next.rec[x][p].state := RecordDone;
        next.rec[x][p].slot := now.done[x].slot;
      end;
    end;

    -- dispatch counters
    for x: engine_t do
      if now.free_pulse[x] then
        next.free_count[x] := next.free_count[x] + 1;
      end;
    end;

    -- grant towards the engine and the egress
    for x: engine_t do
      next.ctl_grant[x].valid := false;
      undefine next.ctl_grant[x].slot;
    end;
    if now.grant.valid then
      next.ctl_grant[now.grant.engine].valid := true;
      next.ctl_grant[now.grant.engine].slot := now.grant.slot;
      assert !now.path.valid "egress header replaced under a codeword";
      next.egress_header.valid := true;
      next.egress_header.user := now.grant.user;
      next.egress_header.seq := now.grant.seq;
      next.egress_header.drop := now.grant.drop;
    end;

    -- ENGINES

    for x: engine_t do
      next.free_pulse[x] := false;
      if now.ctl_grant[x].valid then
        s := now.ctl_grant[x].slot;
        assert now.slot[x][s].state = Finished "grant names a slot that is not finished";
        assert !now.path.valid "two drains share the egress";
        next.path.valid := true;
        next.path.data := now.slot[x][s].data;
        next.slot[x][s].state := Free;
        undefine next.slot[x][s].data;
        next.free_pulse[x] := true;
      end;

      if finish[x] then
        for y: slot_t do
          if now.slot[x][y].state = Loaded & !now.slot[x][y].behind then
            next.slot[x][y].state := Finished;
            undefine next.slot[x][y].behind;
            next.done[x].valid := true;
            next.done[x].slot := y;
          end;
        end;
        for y: slot_t do
          if now.slot[x][y].state = Loaded & now.slot[x][y].behind then
            next.slot[x][y].behind := false;
          end;
        end;
      else
        next.done[x].valid := false;
        undefine next.done[x].slot;
      end;
    end;

    if load_end then
      for x: engine_t do
        for y: slot_t do
          if now.slot[x][y].state = Loading then
            next.slot[x][y].state := Loaded;
            next.slot[x][y].behind := exists z: slot_t do
                                        z != y & now.slot[x][z].state = Loaded &
                                        !(finish[x] & !now.slot[x][z].behind)
                                      endexists;
          end;
        end;
      end;
    end;

    next.abort.valid := false;
    undefine next.abort.engine;
    if abort_now then
      for x: engine_t do
        for y: slot_t do
          if now.slot[x][y].state = Loading then
            next.slot[x][y].data.aborted := true;
            next.abort.valid := true;
            next.abort.engine := x;
          end;
        end;
      end;
    end;

    -- DISPATCH

    next.disp.valid := false;
    undefine next.disp.engine;
    undefine next.disp.user;
    undefine next.disp.seq;
    undefine next.disp.tag;
    if choice != 0 then
      e := (choice - 1) / SEQS;
      u := user;
      q := (choice - 1) % SEQS;
      if now.free_count[e] > 0 then
        next.free_count[e] := next.free_count[e] - 1;
        next.next_disp[u] := (now.next_disp[u] + 1) % TAGS;
        next.disp.valid := true;
        next.disp.engine := e;
        next.disp.user := u;
        next.disp.seq := q;
        next.disp.tag := now.next_disp[u];

        found := false;
        for y: slot_t do
          if !found & now.slot[e][y].state = Free then
            found := true;
            next.slot[e][y].state := Loading;
            next.slot[e][y].data.user := u;
            next.slot[e][y].data.seq := q;
            next.slot[e][y].data.age := now.outstanding[u];
            next.slot[e][y].data.aborted := false;
          end;
        end;
        assert found "dispatch to an engine with no free slot";
        next.outstanding[u] := now.outstanding[u] + 1;
      end;
    end;

    -- EGRESS

    next.drain_end := false;
    if arrive then
      alias cw: now.path.data do
        assert now.egress_header.valid "codeword at the egress with no header";
        assert now.egress_header.drop = cw.aborted "discard flag on the wrong codeword";
        assert now.egress_header.user = cw.user "delivered with another codeword's user";
        assert now.egress_header.seq = cw.seq "delivered with another codeword's number";
        assert cw.age = 0 "delivered ahead of an older codeword of its user";
        u := cw.user;
      end;
      next.path.valid := false;
      undefine next.path.data;
      next.egress_header.valid := false;
      undefine next.egress_header.user;
      undefine next.egress_header.seq;
      undefine next.egress_header.drop;
      next.drain_end := true;
      next.retired.valid := false;
      undefine next.retired.user;

      next.outstanding[u] := next.outstanding[u] - 1;
      for x: engine_t do
        for y: slot_t do
          if next.slot[x][y].state != Free then
            if next.slot[x][y].data.user = u then
              next.slot[x][y].data.age := next.slot[x][y].data.age - 1;
            end;
          end;
        end;
      end;
    end;

    now := next;
    normalize_tags();
  end;
end;

-- PROPERTIES

invariant "every dispatched codeword is held exactly once"
  forall u: user_t do
    forall a: age_t do
      data_count(u, a) = (a < now.outstanding[u] ? 1 : 0)
    endforall
  endforall;

invariant "a done record describes the codeword in its slot"
  forall e: engine_t do
    forall p: position_t do
      now.rec[e][p].state = RecordDone ->
        (now.slot[e][now.rec[e][p].slot].state = Finished &
         now.rec[e][p].user = now.slot[e][now.rec[e][p].slot].data.user &
         now.rec[e][p].seq = now.slot[e][now.rec[e][p].slot].data.seq &
         now.rec[e][p].drop = now.slot[e][now.rec[e][p].slot].data.aborted &
         now.rec[e][p].tag = tag_of_age(now.slot[e][now.rec[e][p].slot].data.user,
                                        now.slot[e][now.rec[e][p].slot].data.age))
    endforall
  endforall;

invariant "a record is marked next exactly when its tag is next"
  forall e: engine_t do
    forall p: position_t do
      now.rec[e][p].state != RecordFree ->
        (now.rec[e][p].next = (now.rec[e][p].tag = now.next_rel[now.rec[e][p].user]))
    endforall
  endforall;

invariant "no two done records name one slot"
  forall e: engine_t do
    !(now.rec[e][0].state = RecordDone & now.rec[e][1].state = RecordDone &
      now.rec[e][0].slot = now.rec[e][1].slot)
  endforall;

liveness "traffic in flight drains"
  idle();
