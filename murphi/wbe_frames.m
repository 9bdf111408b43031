-- ---------------------------------------------------------------------------
-- wbe_frames.m
-- Frame protocol of the write-back engine, message level
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  TAGS        : 2;
  LANES       : 2;
  ROWS        : 3;     -- ring rows of a lane
  RESERVE     : 2;     -- rows taken at binding (66 in the design)
  SEGMENTS    : 2;     -- most segments of a frame, one row each
  FEWEST      : 1;     -- fewest segments of a frame
  EVICTIONS   : 3;     -- pages evicted in one run
  HOST_PINS   : 2;     -- pins the host can hold at once
  PIN_LIMIT   : 2;     -- pins a tag can hold (63 in the design)
  NET         : 2;     -- messages in flight in each direction
  SEQ_MOD     : 3;     -- 256 in the design; 3 is the least that tells old from new
  SESSION_MOD : 2;     -- 256 in the design
  CORE_RESETS : 1;
  QUERIES     : true;  -- the refault host is active

-- Rules of the environment that the specification has to state. Each one set
-- to false gives a counterexample (see the model's README).
  NETWORK_LIFETIME : true;   -- no message outlives SEQ_MOD - 1 later frames of its tag
  NEW_SESSION      : true;   -- a session written after a core reset is a new one
  HOST_FORGETS     : true;   -- a core reset voids the host's pins
  SUPERSEDE        : true;   -- an acknowledged frame stops older frames matching
  SEQ_AT_COMPLETE  : true;   -- an aborted page does not advance the tag's number
  END_ORDER        : true;   -- a page's frames are ordered by frame end, not binding

-- ===========================================================================
-- Types
-- ===========================================================================

type
  tag_t      : 0..TAGS-1;
  lane_t     : 0..LANES-1;
  row_t      : 0..ROWS-1;
  credit_t   : 0..ROWS;
  segment_t  : 0..SEGMENTS-1;
  count_t    : 1..SEGMENTS;
  version_t  : 0..EVICTIONS;     -- eviction order of a frame, 0 for none
                                 -- (a frame being written has none with END_ORDER)
  seq_t      : 0..SEQ_MOD-1;
  session_t  : 0..SESSION_MOD-1;
  epoch_t    : 0..CORE_RESETS;
  pins_t     : 0..PIN_LIMIT;
  queue_t    : 0..TAGS;
  slot_t     : 0..HOST_PINS-1;
  net_t      : 0..NET-1;

  frame_state : enum { Free, Filling, Complete };

  segment_rec : record
    acked       : boolean;
    queued      : boolean;       -- waiting for the scheduler
    outstanding : boolean;       -- send command issued, not past the merge chain
    armed       : boolean;       -- past the merge chain, timer running
  end;

  frame_rec : record
    state     : frame_state;
    seq       : seq_t;
    lane      : lane_t;
    start     : row_t;
    segments  : count_t;
    version   : version_t;
    pins      : pins_t;
    matching  : boolean;
    segment   : array [segment_t] of segment_rec;
  end;

  lane_rec : record
    credit : credit_t;
    write  : row_t;
    busy   : boolean;              -- a page is filling
    count  : queue_t;
    order  : array [0..TAGS-1] of tag_t;   -- frames oldest first
  end;

  message_kind : enum { Segment, Ack };

  -- a segment carries the frame's segment count; an acknowledgment does not
  message : record
    valid    : boolean;
    kind     : message_kind;
    session  : session_t;
    tag      : tag_t;
    seq      : seq_t;
    segment  : segment_t;
    segments : count_t;
    version  : version_t;      -- frame the message belongs to, for the checks
    epoch    : epoch_t;        -- core resets before it was sent
  end;

  remote_rec : record
    valid    : boolean;
    seq      : seq_t;
    segments : count_t;
    applied  : boolean;
    version  : version_t;
    received : array [segment_t] of boolean;
  end;

  pin_rec : record
    valid    : boolean;
    old      : boolean;            -- taken before a core reset
    tag      : tag_t;
    lane     : lane_t;
    start    : row_t;
    segments : count_t;
    version  : version_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  frame          : array [tag_t] of frame_rec;
  next_seq       : array [tag_t] of seq_t;
  lane           : array [lane_t] of lane_rec;
  owner          : array [lane_t] of array [row_t] of version_t;
  session        : session_t;
  session_valid  : boolean;
  evicted        : version_t;   -- pages bound
  ended          : version_t;   -- frames that reached frame end
  waiting        : boolean;     -- a first pair waits at the head of the streams
  epoch          : epoch_t;
  reset_armed    : boolean;     -- runs without a core reset prove progress alone
  network        : array [net_t] of message;
  remote_session : session_t;
  remote         : array [tag_t] of remote_rec;
  remote_applied : version_t;
  host           : array [slot_t] of pin_rec;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function row_of(start : row_t; offset : segment_t) : row_t;
begin
  return (start + offset) % ROWS;
end;

function all_acked(t : tag_t) : boolean;
begin
  if frame[t].state != Complete then
    return false;
  end;
  for s : segment_t do
    if s < frame[t].segments & !frame[t].segment[s].acked then
      return false;
    end;
  end;
  return true;
end;

-- a send waits in the scheduler or has not yet passed the merge chain; a
-- retransmission queued before a late acknowledgment still counts
function sends_pending(t : tag_t) : boolean;
begin
  if frame[t].state != Complete then
    return false;
  end;
  for s : segment_t do
    if s < frame[t].segments & frame[t].segment[s].acked
       & (frame[t].segment[s].queued | frame[t].segment[s].outstanding) then
      return true;
    end;
  end;
  return false;
end;

-- u is an older frame of the page than t, both live. With END_ORDER the
-- older is the one that reached frame end first, and a frame being written is
-- newer than every frame that has reached it; otherwise the one bound first.
function older(u : tag_t; t : tag_t) : boolean;
begin
  if u = t | frame[u].state = Free | frame[t].state = Free then
    return false;
  elsif END_ORDER then
    return frame[u].state = Complete
           & (frame[t].state = Filling | frame[u].version < frame[t].version);
  else
    return frame[u].version < frame[t].version;
  end;
end;

-- same-page rule: every older frame acknowledged with no send pending
function older_settled(t : tag_t) : boolean;
begin
  for u : tag_t do
    if older(u, t) then
      if !all_acked(u) | sends_pending(u) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- the version of the newest frame that has one
function newest_live() : version_t;
var newest : version_t;
begin
  newest := 0;
  for u : tag_t do
    if frame[u].state != Free & frame[u].version > newest then
      newest := frame[u].version;
    end;
  end;
  return newest;
end;

function rows_held(l : lane_t) : 0..ROWS * TAGS;
var rows : 0..ROWS * TAGS;
begin
  rows := 0;
  for t : tag_t do
    if frame[t].state = Filling & frame[t].lane = l then
      rows := rows + RESERVE;
    elsif frame[t].state = Complete & frame[t].lane = l then
      rows := rows + frame[t].segments;
    end;
  end;
  return rows;
end;

function message_key(m : message) : 0..1000000;
begin
  if !m.valid then
    return 0;
  end;
  return 1 + m.segment + SEGMENTS * (m.tag + TAGS * (m.seq + SEQ_MOD * (m.session
         + SESSION_MOD * (m.epoch + (CORE_RESETS + 1) * (m.version + (EVICTIONS + 1)
         * (m.kind = Ack ? SEGMENTS : m.segments - 1))))));
end;

-- the network is a multiset: keep it sorted, free slots last
procedure sort_network();
var swap : message;
begin
  for i : net_t do
    for j : net_t do
      if j < NET - 1 then
        if message_key(network[j]) < message_key(network[j + 1]) then
          swap           := network[j];
          network[j]     := network[j + 1];
          network[j + 1] := swap;
        end;
      end;
    end;
  end;
end;

procedure clear_message(i : net_t);
begin
  undefine network[i];
  network[i].valid := false;
end;

-- a full network drops the message
procedure put_message(kind : message_kind; session : session_t; tag : tag_t; seq : seq_t;
                      segment : segment_t; segments : count_t; version : version_t; epoch : epoch_t);
begin
  if !network[NET - 1].valid then
    network[NET - 1].valid   := true;
    network[NET - 1].kind    := kind;
    network[NET - 1].session := session;
    network[NET - 1].tag     := tag;
    network[NET - 1].seq     := seq;
    network[NET - 1].segment := segment;
    if kind = Segment then
      network[NET - 1].segments := segments;
    end;
    network[NET - 1].version := version;
    network[NET - 1].epoch   := epoch;
    sort_network();
  end;
end;

procedure clear_frame(t : tag_t);
begin
  undefine frame[t];
  frame[t].state := Free;
end;

procedure clear_lane(l : lane_t);
begin
  undefine lane[l].order;
  lane[l].credit := ROWS;
  lane[l].write  := 0;
  lane[l].busy   := false;
  lane[l].count  := 0;
  for r : row_t do
    owner[l][r] := 0;
  end;
end;

procedure clear_pin(p : slot_t);
begin
  undefine host[p];
  host[p].valid := false;
end;

procedure clear_remote(t : tag_t);
begin
  undefine remote[t];
  remote[t].valid := false;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

ruleset armed : boolean do
startstate "configured"
begin
  reset_armed := armed & CORE_RESETS > 0;
  for t : tag_t do
    clear_frame(t);
    next_seq[t] := 0;
    clear_remote(t);
  end;
  for l : lane_t do
    clear_lane(l);
  end;
  for i : net_t do
    clear_message(i);
  end;
  for p : slot_t do
    clear_pin(p);
  end;
  session        := 0;
  session_valid  := true;
  remote_session := 0;
  remote_applied := 0;
  evicted        := 0;
  ended          := 0;
  waiting        := false;
  epoch          := 0;
end;
end;

-- ===========================================================================
-- Binding, frame end and abort
-- ===========================================================================

-- A lane can take a page: no page in progress and RESERVE free rows.
function lane_open(l : lane_t) : boolean;
begin
  return !lane[l].busy & lane[l].credit >= RESERVE;
end;

function filling_count() : 0..TAGS;
var count : 0..TAGS;
begin
  count := 0;
  for u : tag_t do
    if frame[u].state = Filling then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The ingress pairs the heads of the streams in order. A first pair that
-- finds no free tag or no open lane waits at the head, and the beats behind
-- it wait too: no frame end and no abort until it binds. There is one TID
-- for each lane, as in the design, so a first pair arrives only while a lane
-- has no page in progress. A first pair that can bind binds at once (rule
-- "bind"): arriving first and binding later would only add states in which
-- the frame ends wait while the binding is enabled.
rule "first pair waits"
  !waiting & evicted < EVICTIONS & filling_count() < LANES
  & (forall u : tag_t do frame[u].state != Free end
     | forall k : lane_t do !lane_open(k) end)
==>
begin
  waiting := true;
end;

ruleset t : tag_t; l : lane_t do
  rule "bind"
    evicted < EVICTIONS & frame[t].state = Free
    & lane_open(l)
    & forall k : lane_t do k < l -> !lane_open(k) end
  ==>
  begin
    for p : slot_t do
      assert !(host[p].valid & !host[p].old & host[p].tag = t) "tag bound while a host holds a pin on it";
    end;
    evicted := evicted + 1;
    waiting := false;
    frame[t].state    := Filling;
    frame[t].seq      := next_seq[t];
    if !SEQ_AT_COMPLETE then
      next_seq[t] := (next_seq[t] + 1) % SEQ_MOD;
    end;
    frame[t].lane     := l;
    frame[t].start    := lane[l].write;
    if END_ORDER then
      frame[t].version := 0;
    else
      frame[t].version := evicted;
    end;
    frame[t].pins     := 0;
    frame[t].matching := true;
    lane[l].credit := lane[l].credit - RESERVE;
    lane[l].busy   := true;
    lane[l].order[lane[l].count] := t;
    lane[l].count  := lane[l].count + 1;
  end;
end;

ruleset t : tag_t; n : count_t do
  rule "frame end"
    frame[t].state = Filling & n >= FEWEST & !waiting
  ==>
  var l : lane_t;
  begin
    l := frame[t].lane;
    if END_ORDER then
      ended := ended + 1;
      frame[t].version := ended;
    end;
    frame[t].state    := Complete;
    frame[t].segments := n;
    for s : segment_t do
      if s < n then
        owner[l][row_of(frame[t].start, s)] := frame[t].version;
        frame[t].segment[s].acked       := false;
        frame[t].segment[s].queued      := true;
        frame[t].segment[s].outstanding := false;
        frame[t].segment[s].armed       := false;
      end;
    end;
    lane[l].write  := row_of(frame[t].start, n - 1);
    lane[l].write  := (lane[l].write + 1) % ROWS;
    lane[l].credit := lane[l].credit + RESERVE - n;
    lane[l].busy   := false;

    -- an aborted page does not advance the tag's sequence number, so the
    -- remote node sees each tag's frames numbered without gaps
    next_seq[t] := (frame[t].seq + 1) % SEQ_MOD;

    -- bounded lifetime: a message of this tag's frame SEQ_MOD - 1 frames ago,
    -- whose number the remote node would take for the next frame's, is gone
    if NETWORK_LIFETIME then
      for i : net_t do
        if network[i].valid & network[i].tag = t & network[i].seq = next_seq[t]
           & network[i].epoch = epoch then
          clear_message(i);
        end;
      end;
      sort_network();
    end;
  end;
end;

ruleset t : tag_t do
  rule "abort"
    frame[t].state = Filling & !waiting
  ==>
  var l : lane_t;
  begin
    l := frame[t].lane;
    assert lane[l].order[lane[l].count - 1] = t "aborted frame is not the lane's youngest";
    lane[l].count  := lane[l].count - 1;
    undefine lane[l].order[lane[l].count];
    lane[l].credit := lane[l].credit + RESERVE;
    lane[l].write  := frame[t].start;
    lane[l].busy   := false;
    clear_frame(t);
  end;
end;

-- ===========================================================================
-- Scheduler, merge chain and timeout
-- ===========================================================================

ruleset t : tag_t; s : segment_t do
  rule "send"
    frame[t].state = Complete & s < frame[t].segments
    & frame[t].segment[s].queued & !frame[t].segment[s].outstanding
    & session_valid & older_settled(t)
  ==>
  begin
    frame[t].segment[s].queued      := false;
    frame[t].segment[s].outstanding := true;
  end;

  -- a full network drops the segment
  rule "send done"
    frame[t].state = Complete & s < frame[t].segments & frame[t].segment[s].outstanding
  ==>
  begin
    assert session_valid "send done without a valid session";
    frame[t].segment[s].outstanding := false;
    frame[t].segment[s].armed       := !frame[t].segment[s].acked;
    put_message(Segment, session, t, frame[t].seq, s, frame[t].segments, frame[t].version, epoch);
  end;

  rule "timeout"
    frame[t].state = Complete & s < frame[t].segments & frame[t].segment[s].armed
  ==>
  begin
    frame[t].segment[s].armed  := false;
    frame[t].segment[s].queued := true;
  end;
end;

-- ===========================================================================
-- Network: delay and reorder by choice, drop by rule; a segment delivered
-- with its copy kept is a duplicate
-- ===========================================================================

ruleset i : net_t do
  rule "drop message"
    network[i].valid
  ==>
  begin
    clear_message(i);
    sort_network();
  end;
end;

-- ===========================================================================
-- Remote node
-- ===========================================================================

-- The remote node writes the session, and keeps for each tag the frame that
-- it assembles. The same sequence number is the current frame, the next one
-- (modulo SEQ_MOD) a new frame, and any other an old copy, dropped. A frame
-- is applied once all its segments arrived. Every segment of the current
-- session that is not dropped is acknowledged.
ruleset i : net_t; keep : boolean do
  rule "remote receives segment"
    network[i].valid & network[i].kind = Segment
  ==>
  var m        : message;
  var complete : boolean;
  begin
    m := network[i];
    if !keep then
      clear_message(i);
    end;

    if m.session = remote_session then
      if !remote[m.tag].valid | m.seq = (remote[m.tag].seq + 1) % SEQ_MOD then
        undefine remote[m.tag];
        remote[m.tag].valid    := true;
        remote[m.tag].seq      := m.seq;
        remote[m.tag].segments := m.segments;
        remote[m.tag].version  := m.version;
        remote[m.tag].applied  := false;
        for s : segment_t do
          remote[m.tag].received[s] := false;
        end;
      end;

      if m.seq = remote[m.tag].seq then
        assert m.version = remote[m.tag].version "remote node takes a segment of one frame for another's";
        remote[m.tag].received[m.segment] := true;

        complete := true;
        for s : segment_t do
          if s < remote[m.tag].segments & !remote[m.tag].received[s] then
            complete := false;
          end;
        end;
        if complete & !remote[m.tag].applied then
          assert m.version > remote_applied "remote node applies an older frame of the page after a newer one";
          remote_applied := m.version;
          remote[m.tag].applied := true;
        end;

        put_message(Ack, m.session, m.tag, m.seq, m.segment, 1, m.version, m.epoch);
      end;
    end;
    sort_network();
  end;
end;

-- ===========================================================================
-- Acknowledgment handler
-- ===========================================================================

ruleset i : net_t do
  rule "engine receives ack"
    network[i].valid & network[i].kind = Ack
  ==>
  var m : message;
  var t : tag_t;
  begin
    m := network[i];
    t := m.tag;
    clear_message(i);

    if !session_valid | m.session != session
       | frame[t].state != Complete | frame[t].seq != m.seq
       | m.segment >= frame[t].segments then
      -- stale: dropped and counted
    elsif frame[t].segment[m.segment].acked then
      -- repeat: dropped
    else
      assert m.version = frame[t].version "acknowledgment of one frame taken by another";
      frame[t].segment[m.segment].acked := true;
      frame[t].segment[m.segment].armed := false;
      if SUPERSEDE & all_acked(t) then
        for u : tag_t do
          if older(u, t) then
            frame[u].matching := false;
          end;
        end;
      end;
    end;
    sort_network();
  end;
end;

-- ===========================================================================
-- Ring release in lane order
-- ===========================================================================

ruleset l : lane_t do
  rule "release"
    lane[l].count > 0
    & all_acked(lane[l].order[0])
    & frame[lane[l].order[0]].pins = 0
    & !sends_pending(lane[l].order[0])
  ==>
  var t : tag_t;
  begin
    t := lane[l].order[0];
    for s : segment_t do
      if s < frame[t].segments then
        owner[l][row_of(frame[t].start, s)] := 0;
      end;
    end;
    lane[l].credit := lane[l].credit + frame[t].segments;
    for k : 0..TAGS-2 do
      if k + 1 < lane[l].count then
        lane[l].order[k] := lane[l].order[k + 1];
      end;
    end;
    lane[l].count := lane[l].count - 1;
    undefine lane[l].order[lane[l].count];
    clear_frame(t);
  end;
end;

-- ===========================================================================
-- Refault host
-- ===========================================================================

ruleset p : slot_t do
  rule "refault query"
    QUERIES & !host[p].valid
    & forall q : slot_t do q < p -> host[q].valid end
  ==>
  var best  : version_t;
  var found : boolean;
  var hit   : tag_t;
  begin
    found := false;
    for u : tag_t do
      if frame[u].state != Free & frame[u].matching then
        if !found then
          hit   := u;
          found := true;
        elsif older(hit, u) then
          hit   := u;
        end;
      end;
    end;
    if found then
      best := frame[hit].version;
    end;

    if !found then
      assert newest_live() <= remote_applied "refault miss while the engine holds newer data";
    elsif frame[hit].state = Complete then
      assert best = newest_live() "refault hit returns a frame older than the newest";
      assert best >= remote_applied "refault hit returns a frame older than the remote copy";
      assert frame[hit].pins < PIN_LIMIT "pin count overflow";
      frame[hit].pins   := frame[hit].pins + 1;
      host[p].valid    := true;
      host[p].old      := false;
      host[p].tag      := hit;
      host[p].lane     := frame[hit].lane;
      host[p].start    := frame[hit].start;
      host[p].segments := frame[hit].segments;
      host[p].version  := best;
    end;
  end;

  rule "refault release"
    host[p].valid
  ==>
  var t : tag_t;
  begin
    t := host[p].tag;
    if frame[t].state = Complete & frame[t].pins > 0 then
      frame[t].pins := frame[t].pins - 1;
    else
      -- counted as a bad release; a host that keeps the rules never makes one
      assert host[p].old "release of a tag with no pin";
    end;
    clear_pin(p);
  end;
end;

-- ===========================================================================
-- Core reset and session
-- ===========================================================================

-- A run that may reset decides so at its start: otherwise the reset would
-- be a way out of every livelock before it.
rule "core reset"
  reset_armed & epoch < CORE_RESETS
==>
begin
  epoch := epoch + 1;
  for t : tag_t do
    clear_frame(t);
    next_seq[t] := 0;
  end;
  for l : lane_t do
    clear_lane(l);
  end;
  waiting := false;
  for p : slot_t do
    if host[p].valid then
      if HOST_FORGETS then
        clear_pin(p);
      else
        host[p].old := true;
      end;
    end;
  end;
  undefine session;
  session_valid := false;
end;

ruleset v : session_t do
  rule "write session"
    !session_valid & (!NEW_SESSION | v != remote_session)
  ==>
  begin
    session        := v;
    session_valid  := true;
    remote_session := v;
    for t : tag_t do
      clear_remote(t);
    end;
  end;
end;

rule "quiescent"
  forall t : tag_t do frame[t].state = Free end
  & forall p : slot_t do !host[p].valid end
  & !network[0].valid
==>
begin
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "ring rows of a live frame hold that frame"
  forall t : tag_t do
    frame[t].state = Complete ->
      forall s : segment_t do
        s < frame[t].segments -> owner[frame[t].lane][row_of(frame[t].start, s)] = frame[t].version
      end
  end;

invariant "a pinned frame stays in place"
  forall p : slot_t do
    (host[p].valid & !host[p].old) ->
      (frame[host[p].tag].state = Complete
       & frame[host[p].tag].version = host[p].version
       & frame[host[p].tag].pins > 0
       & forall s : segment_t do
           s < host[p].segments -> owner[host[p].lane][row_of(host[p].start, s)] = host[p].version
         end)
  end;

invariant "lane credits match the rows held"
  forall l : lane_t do
    lane[l].credit + rows_held(l) = ROWS
  end;

liveness "quiescence reachable"
  forall t : tag_t do frame[t].state = Free end
  & forall p : slot_t do !host[p].valid end
  & !network[0].valid;
