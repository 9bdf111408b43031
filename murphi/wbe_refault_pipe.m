-- ---------------------------------------------------------------------------
-- wbe_refault_pipe.m
-- Tracker refault pipeline, cycle by cycle
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  TAGS      : 2;
  PAGES     : 2;       -- page 0 is the page that the host queries
  PIN_LIMIT : 2;       -- 63 in the design
  HOLD      : 3;       -- cycles before a freed tag is bound again
  WRITES    : 3;       -- record writes that can wait for the port

-- Design choices under check. Each one set the other way gives a
-- counterexample (see the model's README).
  PIN_WINS      : true;    -- a pin beats a same-cycle free of its tag
  SUPERSEDE     : true;    -- an acknowledged frame disables the older frame of its page
  READY_AHEAD   : true;    -- refault_q_ready is computed from the next cycle's count
  RECORD_BYPASS : true;    -- the resolve stage takes a waiting record write

-- ===========================================================================
-- Types
-- ===========================================================================

type
  tag_t    : 0..TAGS-1;
  page_t   : 0..PAGES-1;
  pins_t   : 0..PIN_LIMIT;
  hold_t   : 0..HOLD;
  slot_t   : 0..PIN_LIMIT-1;
  write_t  : 0..WRITES-1;
  gen_t    : 0..1;               -- toggles at each binding of a tag

  tag_state   : enum { Free, Filling, Complete, Acked };
  answer_kind : enum { Miss, Written, Pinned };

  -- The frames of one page are ordered by frame end. The tail flag marks the
  -- frame of a page that reached frame end last; pred links a frame, at its
  -- frame end, to the tail it found. A frame being written has neither.
  cam_rec : record
    valid   : boolean;
    enabled : boolean;           -- not superseded
    page    : page_t;
    tail    : boolean;
    link    : boolean;
    pred    : tag_t;
  end;

  -- the removal of the cycle before, for the relink
  relink_rec : record
    valid : boolean;
    tag   : tag_t;
    link  : boolean;
    pred  : tag_t;
  end;

  -- what the record holds: the frame that wrote it, and whether rows are in
  record_rec : record
    gen  : gen_t;
    rows : boolean;
  end;

  write_rec : record
    valid : boolean;
    tag   : tag_t;
    data  : record_rec;
  end;

  match_rec : record
    valid : boolean;
    hit   : array [tag_t] of boolean;
    gen   : array [tag_t] of gen_t;       -- frame of each hit at the compare
  end;

  resolve_rec : record
    valid : boolean;
    kind  : answer_kind;
    tag   : tag_t;
    gen   : gen_t;
  end;

  pin_rec : record
    valid : boolean;
    tag   : tag_t;
    gen   : gen_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  state      : array [tag_t] of tag_state;
  pins       : array [tag_t] of pins_t;
  hold       : array [tag_t] of hold_t;
  gen        : array [tag_t] of gen_t;
  cam        : array [tag_t] of cam_rec;
  younger    : array [tag_t] of array [tag_t] of boolean;   -- order matrix: binding order, for frames being written
  relink     : relink_rec;
  -- reference order for the checks, not a table of the design: ended[u][v]
  -- holds when u reached frame end before v
  ended      : array [tag_t] of array [tag_t] of boolean;
  frame_record : array [tag_t] of record_rec;
  writes     : array [write_t] of write_rec;
  query      : boolean;               -- rq register
  match      : match_rec;             -- match vector register
  answer     : resolve_rec;           -- record read, answer register
  host       : array [slot_t] of pin_rec;
  ready      : boolean;               -- refault_q_ready register

-- ===========================================================================
-- Helpers
-- ===========================================================================

procedure clear_cam(t : tag_t);
begin
  undefine cam[t];
  cam[t].valid := false;
end;

-- the order bits of a free tag are never read
procedure clear_order(t : tag_t);
begin
  for v : tag_t do
    undefine younger[t][v];
    undefine younger[v][t];
    undefine ended[t][v];
    undefine ended[v][t];
  end;
end;

procedure clear_relink();
begin
  undefine relink;
  relink.valid := false;
end;

-- removal from the CAM (release or abort): the entry's link is kept for the
-- relink of the next cycle
procedure remove_entry(t : tag_t);
begin
  relink.valid := true;
  relink.tag   := t;
  relink.link  := cam[t].link;
  if cam[t].link then
    relink.pred := cam[t].pred;
  end;
  clear_cam(t);
end;

-- reference order of two live frames of one page: a frame being written is
-- newer than every frame that reached frame end; two frames being written
-- are in binding order, two that reached frame end in frame-end order
function newer(v : tag_t; u : tag_t) : boolean;
begin
  if v = u then
    return false;
  elsif state[v] = Filling & state[u] = Filling then
    return younger[v][u];
  elsif state[v] = Filling then
    return true;
  elsif state[u] = Filling then
    return false;
  else
    return ended[u][v];
  end;
end;

procedure clear_match();
begin
  undefine match;
  match.valid := false;
end;

procedure clear_answer();
begin
  undefine answer;
  answer.valid := false;
end;

procedure clear_pin(p : slot_t);
begin
  undefine host[p];
  host[p].valid := false;
end;

function total_pins() : 0..PIN_LIMIT * TAGS;
var sum : 0..PIN_LIMIT * TAGS;
begin
  sum := 0;
  for t : tag_t do
    if state[t] != Free then
      sum := sum + pins[t];
    end;
  end;
  return sum;
end;

function host_pins(t : tag_t) : 0..PIN_LIMIT;
var sum : 0..PIN_LIMIT;
begin
  sum := 0;
  for p : slot_t do
    if host[p].valid & host[p].tag = t then
      sum := sum + 1;
    end;
  end;
  return sum;
end;

-- record read with the waiting writes, newest first, when bypassed
function record_read(t : tag_t) : record_rec;
var data : record_rec;
begin
  data := frame_record[t];
  if RECORD_BYPASS then
    for w : write_t do
      if writes[w].valid & writes[w].tag = t then
        data := writes[w].data;
      end;
    end;
  end;
  return data;
end;

procedure request_write(t : tag_t; rows : boolean);
var placed : boolean;
begin
  placed := false;
  for w : write_t do
    if !placed & !writes[w].valid then
      writes[w].valid     := true;
      writes[w].tag       := t;
      writes[w].data.gen  := gen[t];
      writes[w].data.rows := rows;
      placed := true;
    end;
  end;
  assert placed "record write buffer overflow";
end;

procedure retire_write();
begin
  if writes[0].valid then
    frame_record[writes[0].tag] := writes[0].data;
    for w : write_t do
      if w < WRITES - 1 then
        writes[w] := writes[w + 1];
      end;
    end;
    undefine writes[WRITES - 1];
    writes[WRITES - 1].valid := false;
  end;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "reset"
begin
  clear_relink();
  for t : tag_t do
    state[t] := Free;
    pins[t]  := 0;
    hold[t]  := 0;
    gen[t]   := 0;
    clear_cam(t);
    clear_order(t);
    frame_record[t].gen  := 0;
    frame_record[t].rows := false;
  end;
  for w : write_t do
    undefine writes[w];
    writes[w].valid := false;
  end;
  for p : slot_t do
    clear_pin(p);
  end;
  query := false;
  clear_match();
  clear_answer();
  ready := true;
end;

-- ===========================================================================
-- One core cycle
-- ===========================================================================

-- Inputs of the cycle:
--   event   0 none; 1 .. TAGS*PAGES bind; then frame end; then abort
--   ack     0 none, else the last acknowledgment of tag ack-1
--   free    0 none, else the ordered release frees tag free-1
--   release 0 none, else the host releases the pin in slot release-1
--   ask     a query is offered

ruleset event : 0..TAGS*PAGES + 2*TAGS; ack : 0..TAGS; free : 0..TAGS;
        release : 0..PIN_LIMIT; ask : boolean do
  rule "cycle"
    -- binding takes a free tag past its hold
    (event >= 1 & event <= TAGS*PAGES ->
       state[(event - 1) % TAGS] = Free & hold[(event - 1) % TAGS] = 0)
    -- frame end and abort of a filling frame
    & (event > TAGS*PAGES -> state[(event - TAGS*PAGES - 1) % TAGS] = Filling)
    -- a frame is sent, so acknowledged, only after the frames of its page
    -- that reached frame end before it
    & (ack > 0 -> state[ack - 1] = Complete
                  & forall v : tag_t do
                      (v != ack - 1 & state[v] != Free & cam[v].valid & cam[ack - 1].valid) ->
                        (cam[v].page != cam[ack - 1].page | !newer(ack - 1, v) | state[v] = Acked)
                    end)
    -- the release logic sees the registered state
    & (free > 0 -> state[free - 1] = Acked & pins[free - 1] = 0)
    -- releases and aborts share one removal port, at most one removal every
    -- other cycle
    & !(free > 0 & event > TAGS*PAGES + TAGS)
    & ((free > 0 | event > TAGS*PAGES + TAGS) -> !relink.valid)
    & (release > 0 -> host[release - 1].valid)
    & (ask -> ready)
  ==>
  var best      : tag_t;
  var found     : boolean;
  var masked    : array [tag_t] of boolean;
  var pin_tag   : tag_t;
  var pin_now   : boolean;
  var read_now  : boolean;
  var resolved  : resolve_rec;
  var compared  : match_rec;
  var data      : record_rec;
  var t         : tag_t;
  var released  : tag_t;
  var newest    : boolean;
  var writing   : boolean;
  var in_flight : 0..3;
  var end_link  : boolean;
  var end_pred  : tag_t;
  begin
    -- resolve: newest match, masked by the current state. Frames being
    -- written are the newest, the one bound last first; without one, the
    -- newest match is the tail of the page.
    undefine resolved;
    resolved.valid := false;
    pin_now  := false;
    read_now := false;
    if match.valid then
      found   := false;
      writing := false;
      for u : tag_t do
        masked[u] := match.hit[u] & cam[u].valid;
        if masked[u] & state[u] = Filling then
          writing := true;
        end;
      end;
      for u : tag_t do
        if masked[u] then
          if writing then
            newest := state[u] = Filling;
            for v : tag_t do
              if v != u & masked[v] & state[v] = Filling then
                if younger[v][u] then
                  newest := false;
                end;
              end;
            end;
          else
            newest := cam[u].tail;
          end;
          if newest then
            assert !found "two newest matches";
            found := true;
            best  := u;
          end;
        end;
      end;
      resolved.valid := true;
      if !found then
        for u : tag_t do
          assert !masked[u] "refault miss while a frame of the page matches";
        end;
        resolved.kind := Miss;
      else
        assert gen[best] = match.gen[best] "answer is a frame freed and bound again since the compare";
        assert cam[best].valid -> cam[best].page = 0 "answer is a frame of another page";
        for v : tag_t do
          if masked[v] then
            assert !newer(v, best) "answer is not the newest matching frame";
          end;
          if v != best & cam[v].valid & state[v] = Acked then
            assert !(cam[v].page = 0 & newer(v, best)) "answer is a frame superseded by a newer acknowledged frame";
          end;
        end;
        resolved.tag := best;
        resolved.gen := gen[best];
        read_now := true;
        data := record_read(best);
        assert data.gen = gen[best] "record read returns another frame's lane and row";
        if state[best] = Filling then
          resolved.kind := Written;
        else
          assert data.rows "record read returns no rows for a complete frame";
          assert pins[best] < PIN_LIMIT "pin count overflow";
          resolved.kind := Pinned;
          pin_now := true;
          pin_tag := best;
        end;
      end;
    end;

    -- frame end: the tail of the page as registered (a tail removed in this
    -- cycle is found, and the relink of the next cycle moves the link)
    end_link := false;
    undefine end_pred;
    if event > TAGS*PAGES & event <= TAGS*PAGES + TAGS then
      t := (event - TAGS*PAGES - 1) % TAGS;
      for v : tag_t do
        if v != t & cam[v].valid & cam[v].enabled & cam[v].tail & cam[v].page = cam[t].page then
          assert !end_link "two enabled tails of one page";
          end_link := true;
          end_pred := v;
        end;
      end;
    end;

    -- compare: CAM as registered
    undefine compared;
    compared.valid := false;
    if query then
      compared.valid := true;
      for u : tag_t do
        compared.hit[u] := cam[u].valid & cam[u].enabled & cam[u].page = 0;
        if compared.hit[u] then
          compared.gen[u] := gen[u];
        end;
      end;
    end;

    -- answer: the host takes its pin
    if answer.valid & answer.kind = Pinned then
      found := false;
      for p : slot_t do
        if !found & !host[p].valid then
          host[p].valid := true;
          host[p].tag   := answer.tag;
          host[p].gen   := answer.gen;
          found := true;
        end;
      end;
      assert found "host holds more pins than the limit";
    end;

    -- pin release
    if release > 0 then
      released := host[release - 1].tag;
      clear_pin(release - 1);
      if !(pin_now & pin_tag = released) then
        assert pins[released] > 0 "pin release underflow";
        pins[released] := pins[released] - 1;
      end;
    elsif pin_now then
      pins[pin_tag] := pins[pin_tag] + 1;
    end;
    if release > 0 & pin_now & pin_tag != released then
      pins[pin_tag] := pins[pin_tag] + 1;
    end;

    -- relink: frames that linked to the frame removed in the cycle before
    -- link to its predecessor
    if relink.valid then
      for v : tag_t do
        if cam[v].valid & cam[v].link & cam[v].pred = relink.tag then
          cam[v].link := relink.link;
          if relink.link then
            cam[v].pred := relink.pred;
          else
            undefine cam[v].pred;
          end;
        end;
      end;
    end;
    clear_relink();

    -- last acknowledgment: the frame disables its predecessor
    if ack > 0 then
      t := ack - 1;
      state[t] := Acked;
      if SUPERSEDE & cam[t].valid & cam[t].link then
        assert !cam[cam[t].pred].tail "superseded frame is the tail of its page";
        cam[cam[t].pred].enabled := false;
      end;
    end;

    -- free from the ordered release; a pin in this cycle wins
    if free > 0 then
      t := free - 1;
      if !(PIN_WINS & pin_now & pin_tag = t) then
        state[t] := Free;
        pins[t]  := 0;
        hold[t]  := HOLD;
        remove_entry(t);
        clear_order(t);
      end;
    end;

    -- hold countdown
    for u : tag_t do
      if state[u] = Free & hold[u] > 0 & !(free > 0 & free - 1 = u) then
        hold[u] := hold[u] - 1;
      end;
    end;

    -- binding, frame end, abort
    if event >= 1 & event <= TAGS*PAGES then
      t := (event - 1) % TAGS;
      for p : slot_t do
        assert !(host[p].valid & host[p].tag = t) "tag bound while a host holds a pin on it";
      end;
      state[t] := Filling;
      pins[t]  := 0;
      gen[t]   := 1 - gen[t];
      cam[t].valid   := true;
      cam[t].enabled := true;
      cam[t].page    := (event - 1) / TAGS;
      cam[t].tail    := false;
      cam[t].link    := false;
      undefine cam[t].pred;
      for v : tag_t do
        if v != t & state[v] != Free then
          younger[t][v] := true;
          younger[v][t] := false;
        end;
      end;
      request_write(t, false);
    elsif event > TAGS*PAGES & event <= TAGS*PAGES + TAGS then
      -- the frame takes its page's tail flag and links to the old tail; it
      -- is complete from the same edge
      t := (event - TAGS*PAGES - 1) % TAGS;
      state[t] := Complete;
      if end_link then
        cam[end_pred].tail := false;
      end;
      cam[t].tail := true;
      cam[t].link := end_link;
      if end_link then
        cam[t].pred := end_pred;
      end;
      for v : tag_t do
        if v != t & (state[v] = Complete | state[v] = Acked) then
          ended[v][t] := true;
          ended[t][v] := false;
        end;
      end;
      request_write(t, true);
    elsif event > TAGS*PAGES + TAGS then
      t := (event - TAGS*PAGES - 1) % TAGS;
      state[t] := Free;
      pins[t]  := 0;
      hold[t]  := HOLD;
      remove_entry(t);
      clear_order(t);
    end;

    -- record port: the refault read has priority
    if !read_now then
      retire_write();
    end;

    -- pipeline registers
    answer := resolved;
    match  := compared;
    query  := ask;

    -- query backpressure
    in_flight := 0;
    if query then in_flight := in_flight + 1; end;
    if match.valid then in_flight := in_flight + 1; end;
    if answer.valid then in_flight := in_flight + 1; end;
    if READY_AHEAD then
      ready := total_pins() + in_flight < PIN_LIMIT;
    else
      -- the count as it was at the start of the cycle
      ready := total_pins() + in_flight - (ask ? 1 : 0) < PIN_LIMIT;
    end;

  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "a pinned frame is never freed"
  forall p : slot_t do
    host[p].valid -> (state[host[p].tag] = Complete | state[host[p].tag] = Acked)
                     & gen[host[p].tag] = host[p].gen
  end;

invariant "pin counts match the pins held"
  forall t : tag_t do
    state[t] != Free ->
      pins[t] = host_pins(t) + ((answer.valid & answer.kind = Pinned & answer.tag = t) ? 1 : 0)
  end;

invariant "pins outstanding within the limit"
  total_pins() <= PIN_LIMIT;

invariant "idle tags hold no CAM entry"
  forall t : tag_t do
    state[t] = Free -> !cam[t].valid
  end;

invariant "the tail is the page's frame that reached frame end last"
  forall t : tag_t do
    (cam[t].valid & cam[t].tail) ->
      ((state[t] = Complete | state[t] = Acked)
       & forall v : tag_t do
           (v != t & cam[v].valid & cam[v].page = cam[t].page & (state[v] = Complete | state[v] = Acked))
             -> ended[v][t]
         end)
  end;

invariant "an enabled frame that reached frame end has a tail in its page"
  forall v : tag_t do
    (cam[v].valid & cam[v].enabled & (state[v] = Complete | state[v] = Acked)) ->
      exists t : tag_t do
        cam[t].valid & cam[t].tail & cam[t].page = cam[v].page
      end
  end;

liveness "all tags free again"
  forall t : tag_t do state[t] = Free end & !query & !match.valid & !answer.valid;
