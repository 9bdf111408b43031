// ---------------------------------------------------------------------------
// wbe_model_pkg.sv
// Reference model of the write-back engine
// ---------------------------------------------------------------------------
package wbe_model_pkg;

  // ==========================================================================
  // Formats of the interface specification
  // ==========================================================================
  typedef bit [511:0] row_t;

  localparam longint NEVER           = 64'h0fff_ffff_ffff_ffff;
  localparam int     BIND_BOUND      = 8;       // a query this late after the first beats sees the binding
  localparam int     REFAULT_BOUND   = 7;       // edges from query acceptance to answer
  localparam int     SEGMENT_ROWS    = 17;
  localparam int     SCAN_CYCLES     = 600;     // retransmission queued at most this late after the timeout

  // The specification bounds no latency from an acknowledgment at the port to
  // its effect in the tracker, so the model takes this many core cycles.
  localparam int     EFFECT_BOUND    = 200;

  // Two frames of one page are ordered by the acceptance of their last pairs;
  // for last pairs accepted fewer than this many cycles apart the order is
  // free (interface specification, section 5.3).
  localparam int     ORDER_BOUND     = 64;

  // packet kinds
  localparam bit [3:0] KIND_SEGMENT  = 4'd1;
  localparam bit [3:0] KIND_STATUS   = 4'd2;
  localparam bit [3:0] KIND_ABORT    = 4'd3;
  localparam bit [3:0] KIND_ACK      = 4'd1;
  localparam bit [3:0] KIND_CONFIG   = 4'd2;

  // configuration addresses
  localparam int     REG_TIMEOUT     = 0;
  localparam int     REG_NODE        = 1;
  localparam int     REG_ENGINE      = 2;
  localparam int     REG_SESSION     = 3;
  localparam int     REG_STATUS      = 15;

  // counter indices
  localparam int     CNT_PAIRING     = 0;
  localparam int     CNT_STALE       = 1;
  localparam int     CNT_BAD_RELEASE = 2;
  localparam int     CNT_MALFORMED   = 3;
  localparam int     CNT_RETRANSMIT  = 4;

  // segment header beat
  typedef struct {
    bit [3:0]  kind;
    bit [7:0]  engine;
    bit [15:0] node;
    bit [7:0]  session;
    bit [5:0]  tag;
    bit [7:0]  seq;
    bit [1:0]  segment;
    bit [4:0]  segment_rows;
    bit [6:0]  frame_rows;
    bit [3:0]  retry;
    bit        spare_zero;     // every unlisted bit is zero
  } header_t;

  function automatic header_t decode_header(row_t beat);
    header_t h;
    h.kind         = beat[3:0];
    h.engine       = beat[11:4];
    h.node         = beat[27:12];
    h.session      = beat[35:28];
    h.tag          = beat[41:36];
    h.seq          = beat[49:42];
    h.segment      = beat[51:50];
    h.segment_rows = beat[56:52];
    h.frame_rows   = beat[63:57];
    h.retry        = beat[67:64];
    h.spare_zero   = (beat[511:68] == '0);
    return h;
  endfunction

  function automatic bit [63:0] ack_beat(bit [7:0] session, bit [5:0] tag, bit [1:0] segment, bit [7:0] seq);
    bit [63:0] b;
    b        = '0;
    b[3:0]   = KIND_ACK;
    b[11:4]  = session;
    b[17:12] = tag;
    b[19:18] = segment;
    b[27:20] = seq;
    return b;
  endfunction

  function automatic bit [63:0] config_beat(int address, bit [31:0] value);
    bit [63:0] b;
    b        = '0;
    b[3:0]   = KIND_CONFIG;
    b[7:4]   = address[3:0];
    b[39:8]  = value;
    return b;
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  // ==========================================================================
  // Packet framing at the remote node, section 5.2
  // ==========================================================================
  // A segment packet whose header gives N segment rows is complete when
  // tx_tlast comes on beat N + 1, and aborted when tx_tlast comes on beat
  // N + 2, which is then the abort marker. The position of tx_tlast alone
  // tells the two apart; the content of the beats is not looked at for it.
  typedef enum {
    PACKET_OPEN,        // a beat within a segment packet
    PACKET_SEGMENT,     // a complete segment packet: header and rows
    PACKET_ABORTED,     // a segment packet ended by an abort marker
    PACKET_STATUS,      // a status packet
    PACKET_MALFORMED    // a framing error, described by the receiver's reason
  } packet_end_t;

  class wbe_receiver;
    bit     open;
    row_t   header;
    int     rows;        // segment rows from the header
    row_t   beats [$];   // beats after the header
    string  reason;

    function new();
      reset();
    endfunction

    // a transport reset resets the receiver with the engine's output
    function void reset();
      open   = 0;
      header = '0;
      rows   = 0;
      beats  = {};
      reason = "";
    endfunction

    function packet_end_t take(row_t beat, bit last);
      if (!open) begin
        beats = {};
        case (beat[3:0])
          KIND_SEGMENT: begin
            header = beat;
            rows   = int'(beat[56:52]);
            if (last) begin
              reason = "segment header beat carries tx_tlast";
              return PACKET_MALFORMED;
            end
            if (rows < 1 || rows > SEGMENT_ROWS) begin
              reason = $sformatf("segment header gives %0d segment rows", rows);
              return PACKET_MALFORMED;
            end
            open = 1;
            return PACKET_OPEN;
          end
          KIND_STATUS: begin
            if (!last) begin
              reason = "status packet without tx_tlast";
              return PACKET_MALFORMED;
            end
            return PACKET_STATUS;
          end
          KIND_ABORT: begin
            reason = "abort marker outside a packet";
            return PACKET_MALFORMED;
          end
          default: begin
            reason = $sformatf("egress beat of kind %0d outside a packet", beat[3:0]);
            return PACKET_MALFORMED;
          end
        endcase
      end

      beats.push_back(beat);
      if (beats.size() <= rows) begin
        if (!last) return PACKET_OPEN;
        if (beats.size() == rows) begin
          open = 0;
          return PACKET_SEGMENT;
        end
        open   = 0;
        reason = $sformatf("tx_tlast on beat %0d of a segment packet of %0d rows", beats.size() + 1, rows);
        return PACKET_MALFORMED;
      end
      open = 0;
      if (!last) begin
        reason = $sformatf("no tx_tlast on beat %0d of a segment packet of %0d rows", beats.size() + 1, rows);
        return PACKET_MALFORMED;
      end
      return PACKET_ABORTED;
    endfunction

    // an abort marker is kind 3 and nothing else
    function bit marker_well_formed();
      return beats.size() > 0 && beats[$] == row_t'(KIND_ABORT);
    endfunction
  endclass

  // ==========================================================================
  // One beat of an ingress stream
  // ==========================================================================
  class wbe_beat;
    int        tid;
    bit        last;
    bit [29:0] page_number;
    row_t      data;
    int        page_id;
    int        line;
    longint    accepted;

    function wbe_beat copy();
      wbe_beat b;
      b             = new();
      b.tid         = tid;
      b.last        = last;
      b.page_number = page_number;
      b.data        = data;
      b.page_id     = page_id;
      b.line        = line;
      b.accepted    = accepted;
      return b;
    endfunction
  endclass

  // ==========================================================================
  // A page as the bench offers it
  // ==========================================================================
  class wbe_page;
    int        id;
    int        tid;
    bit [29:0] number;
    int        lines;
    row_t      evict_line[64];
    row_t      shadow_line[64];

    // changed_words[i] is the word mask of line i
    function void fill(bit [7:0] changed_words[64]);
      for (int i = 0; i < 64; i++) begin
        for (int j = 0; j < 16; j++) begin
          shadow_line[i][32*j +: 32] = $urandom();
        end
        evict_line[i] = shadow_line[i];
        for (int w = 0; w < 8; w++) begin
          if (changed_words[i][w]) begin
            bit [63:0] flip;
            flip = {$urandom(), $urandom()};
            if (flip == 0) flip = 64'h1;
            evict_line[i][64*w +: 64] = shadow_line[i][64*w +: 64] ^ flip;
          end
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // A frame as the engine builds it from the pairs that it sees
  // ==========================================================================
  class wbe_frame;
    int         id;
    int         tid;
    int         page_id;
    bit [29:0]  page_number;
    row_t       evict_line[64];
    row_t       shadow_line[64];
    int         lines;
    bit         aborted;
    bit         ended;
    bit         lost;

    // contents
    bit [63:0]  bitmap;
    bit [7:0]   mask [64];
    int         words;
    int         rows;
    int         segments;
    int         segment_rows [4];
    row_t       row [66];

    // learned from packets and answers
    int         tag        = -1;
    int         seq        = -1;
    int         lane       = -1;
    int         start_row  = -1;

    // timeline in core cycles
    longint     bind_early = NEVER;
    longint     bind_late  = NEVER;
    longint     end_early  = NEVER;
    longint     end_late   = NEVER;
    longint     abort_at   = NEVER;
    longint     gone_late  = NEVER;
    int         tx_resets_at_bind;

    // sends and acknowledgments
    int         copies        [4];
    int         retry_max     [4];
    bit         remote_has    [4];
    longint     acked_at      [4];
    bit         ack_uncertain [4];
    longint     last_copy_end [4];
    longint     last_copy_start [4];
    longint     low_mark [4];         // the bench's count of tx_tready low cycles at that copy
    longint     pending_since [4];   // a copy that the remote did not acknowledge
    int         pins;
    longint     pinned_since = NEVER;
    longint     unpinned_at  = 0;
    bit         ever_pinned;
    longint     first_seen   = NEVER;
    longint     release_bound = NEVER;   // latest release, from refresh()

    function new();
      lines       = 0;
      aborted     = 0;
      ended       = 0;
      lost        = 0;
      pins        = 0;
      ever_pinned = 0;
      for (int s = 0; s < 4; s++) begin
        copies[s]        = 0;
        retry_max[s]     = 0;
        remote_has[s]    = 0;
        ack_uncertain[s] = 0;
        acked_at[s]      = NEVER;
        last_copy_end[s] = NEVER;
        last_copy_start[s] = NEVER;
        low_mark[s]      = -1;
        pending_since[s] = NEVER;
      end
    endfunction

    // frame layout, specification section 4
    function void build();
      int n;
      bitmap = '0;
      words  = 0;
      for (int r = 0; r < 66; r++) row[r] = '0;
      for (int i = 0; i < 64; i++) begin
        mask[i] = '0;
        for (int w = 0; w < 8; w++) begin
          if (evict_line[i][64*w +: 64] != shadow_line[i][64*w +: 64]) begin
            mask[i][w] = 1'b1;
            n = words;
            row[2 + n / 8][64*(n % 8) +: 64] = evict_line[i][64*w +: 64];
            words++;
          end
        end
        bitmap[i] = (mask[i] != 0);
        row[1][8*i +: 8] = mask[i];
      end
      rows = 2 + (words + 7) / 8;
      row[0][63:0]    = bitmap;
      row[0][93:64]   = page_number;
      row[0][121:112] = words[9:0];
      segments = (rows + SEGMENT_ROWS - 1) / SEGMENT_ROWS;
      for (int s = 0; s < 4; s++) begin
        segment_rows[s] = 0;
        if (s < segments) segment_rows[s] = (rows - SEGMENT_ROWS * s > SEGMENT_ROWS) ? SEGMENT_ROWS : rows - SEGMENT_ROWS * s;
      end
    endfunction

    function row_t expected_row(int r, int with_tag, int with_seq);
      row_t x;
      x = row[r];
      if (r == 0) begin
        x[103:96]  = with_seq[7:0];
        x[109:104] = with_tag[5:0];
      end
      return x;
    endfunction

    function bit all_remote();
      for (int s = 0; s < segments; s++) if (!remote_has[s]) return 0;
      return 1;
    endfunction

    // last acknowledgment accepted at the port, NEVER until every segment has one
    // a frame that is still being written has no acknowledgment yet
    function longint acked_early();
      longint t;
      if (!ended) return NEVER;
      t = 0;
      for (int s = 0; s < segments; s++) begin
        if (acked_at[s] == NEVER) return NEVER;
        t = max2(t, acked_at[s]);
      end
      return t;
    endfunction

    function bit acks_certain();
      for (int s = 0; s < segments; s++) if (ack_uncertain[s]) return 0;
      return 1;
    endfunction

    function string name();
      return $sformatf("frame %0d (page %h tid %0d tag %0d seq %0d lane %0d rows %0d)",
                       id, page_number, tid, tag, seq, lane, rows);
    endfunction
  endclass

  // ==========================================================================
  // Possible outcome of a refault query
  // ==========================================================================
  class wbe_outcome;
    wbe_frame frame;     // null for a miss
    bit       filling;
  endclass

  // ==========================================================================
  // Engine model
  // ==========================================================================
  class wbe_model;

    // configuration registers, section 6.3
    bit         session_valid;
    bit [7:0]   session;
    bit [15:0]  node;
    bit [7:0]   engine;
    bit [15:0]  timeout;
    int         status_requests;
    bit [23:0]  identity_history [$];   // engine and node values since the last status packet

    // event counters as ranges, section 6.4
    int         count_min [5];
    int         count_max [5];

    // frames since the last core reset, in binding order
    wbe_frame   frames [$];
    wbe_frame   by_page [bit [29:0]][$];
    wbe_frame   by_tag [64];
    int         last_seq [64];
    int         next_id;
    int         aborts;
    int         tx_resets;

    // frames cut off by the last core reset, with the registers they left with
    wbe_frame   lost_frames [$];
    bit [7:0]   lost_session;
    bit [15:0]  lost_node;
    bit [7:0]   lost_engine;

    // pairing, section 3.2
    wbe_beat    evict_queue [$];
    wbe_beat    shadow_queue [$];
    bit         discard_evict [4];
    bit         discard_shadow [4];
    int         line_count [4];
    wbe_frame   current [4];

    // run settings
    bit         precise_release;   // no retransmission can hold a release
    bit         exact_retry;
    int         late_copies;       // copies sent after their segment was acknowledged
    int         errors;
    int         error_limit = 100;
    string      where;

    function new();
      errors          = 0;
      late_copies     = 0;
      precise_release = 0;
      exact_retry     = 0;
      reset_registers();
      core_reset(0);
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit) $display("ERROR %s: %s", where, text);
    endfunction

    function bit identity_seen(bit [7:0] e, bit [15:0] n);
      foreach (identity_history[i]) if (identity_history[i] == {e, n}) return 1;
      return 0;
    endfunction

    function void reset_registers();
      session_valid   = 0;
      session         = 0;
      node            = 0;
      engine          = 0;
      timeout         = 16'd256;
      status_requests = 0;
      identity_history.push_back({engine, node});
      for (int c = 0; c < 5; c++) begin
        count_min[c] = 0;
        count_max[c] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Resets, section 8
    // ------------------------------------------------------------------------
    function void core_reset(longint now);
      lost_frames  = {};
      foreach (frames[i]) begin
        frames[i].lost = 1;
        lost_frames.push_back(frames[i]);
      end
      lost_session = session;
      lost_node    = node;
      lost_engine  = engine;
      frames       = {};
      by_page.delete();
      for (int t = 0; t < 64; t++) begin
        by_tag[t]   = null;
        last_seq[t] = -1;
      end
      evict_queue  = {};
      shadow_queue = {};
      for (int d = 0; d < 4; d++) begin
        discard_evict[d]  = 0;
        discard_shadow[d] = 0;
        line_count[d]     = 0;
        current[d]        = null;
      end
      next_id   = 0;
      aborts    = 0;
      tx_resets = 0;
      reset_registers();
    endfunction

    // Acknowledgments still in the FIFO may be lost, and sends in the egress
    // path count as sent.
    function void transport_reset(longint now);
      tx_resets++;
      count_max[CNT_RETRANSMIT] += 64;
      acks_uncertain(now);
    endfunction

    function void acks_uncertain(longint now);
      foreach (frames[i]) begin
        for (int s = 0; s < 4; s++) begin
          if (frames[i].acked_at[s] != NEVER && frames[i].acked_at[s] + EFFECT_BOUND > now) begin
            frames[i].ack_uncertain[s] = 1;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Pairing, section 3.2
    // ------------------------------------------------------------------------
    function void push_evict(wbe_beat b, longint now);
      wbe_beat c;
      c          = b.copy();
      c.accepted = now;
      evict_queue.push_back(c);
      pair(now);
    endfunction

    function void push_shadow(wbe_beat b, longint now);
      wbe_beat c;
      c          = b.copy();
      c.accepted = now;
      shadow_queue.push_back(c);
      pair(now);
    endfunction

    // frames that may hold a tag or a lane at this time
    function int frames_held(longint now);
      int n;
      n = 0;
      refresh();
      foreach (frames[i]) begin
        if (!frames[i].lost && gone_late_of(frames[i]) > now) n++;
      end
      return n;
    endfunction

    // pages whose first pair was accepted by t and whose last or error pair
    // was not
    function int pages_in_progress(longint t);
      int n;
      n = 0;
      foreach (frames[i]) begin
        if (!frames[i].lost && frames[i].bind_early <= t && frames[i].end_early > t && frames[i].abort_at > t) n++;
      end
      return n;
    endfunction

    // Whether a tag and a lane are surely free for a page whose first beats
    // are accepted at t (interface specification, section 7.2). Either at
    // most three frames are held, so that a lane holds none; or, counting
    // every frame not surely released 32 cycles before t as held with 66
    // rows, the lanes without a page in progress hold fewer than three
    // frames each on average, so that one of them holds at most two and has
    // 124 of its 256 rows free, and tags are left.
    function bit room_for_binding(longint t);
      int held;
      int open;
      if (frames_held(t) <= 3) return 1;
      held = frames_held(t - 32);
      open = pages_in_progress(t);
      return open <= 3 && held - open < 3 * (4 - open) && held <= 56;
    endfunction

    function void abort_tid(int tid, longint now);
      if (line_count[tid] != 0 && current[tid] != null) begin
        current[tid].aborted  = 1;
        current[tid].abort_at = now;
        current[tid].ended    = 1;
        aborts++;
      end
      current[tid]        = null;
      line_count[tid]     = 0;
      discard_evict[tid]  = 1;
      discard_shadow[tid] = 1;
    endfunction

    function void pair(longint now);
      forever begin
        wbe_beat e;
        wbe_beat s;
        bit      fault;
        bit      last_line;

        // each stream drops the beats of aborted TIDs up to their tlast
        while (evict_queue.size() > 0 && discard_evict[evict_queue[0].tid]) begin
          if (evict_queue[0].last) discard_evict[evict_queue[0].tid] = 0;
          void'(evict_queue.pop_front());
        end
        while (shadow_queue.size() > 0 && discard_shadow[shadow_queue[0].tid]) begin
          if (shadow_queue[0].last) discard_shadow[shadow_queue[0].tid] = 0;
          void'(shadow_queue.pop_front());
        end
        if (evict_queue.size() == 0 || shadow_queue.size() == 0) return;

        e         = evict_queue[0];
        s         = shadow_queue[0];
        last_line = (line_count[e.tid] == 63);
        fault     = (e.tid != s.tid) || (e.last != s.last) || (e.last != last_line);
        if (fault) begin
          count_min[CNT_PAIRING]++;
          count_max[CNT_PAIRING]++;
          abort_tid(e.tid, max2(e.accepted, s.accepted));
          if (s.tid != e.tid) abort_tid(s.tid, max2(e.accepted, s.accepted));
          continue;
        end

        void'(evict_queue.pop_front());
        void'(shadow_queue.pop_front());
        if (line_count[e.tid] == 0) begin
          wbe_frame f;
          f                   = new();
          f.id                = next_id++;
          f.tid               = e.tid;
          f.page_id           = e.page_id;
          f.page_number       = e.page_number;
          f.bind_early        = max2(e.accepted, s.accepted);
          f.tx_resets_at_bind = tx_resets;
          if (room_for_binding(f.bind_early)) f.bind_late = f.bind_early + BIND_BOUND;
          frames.push_back(f);
          by_page[f.page_number].push_back(f);
          current[e.tid] = f;
        end
        current[e.tid].evict_line[line_count[e.tid]]  = e.data;
        current[e.tid].shadow_line[line_count[e.tid]] = s.data;
        line_count[e.tid]++;
        if (e.last) begin
          wbe_frame f;
          f           = current[e.tid];
          f.lines     = 64;
          f.ended     = 1;
          f.end_early = max2(e.accepted, s.accepted);
          f.bind_late = min2(f.bind_late, f.end_early);
          f.build();
          line_count[e.tid] = 0;
          current[e.tid]    = null;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Frame lifetime, sections 7.2 and 7.5
    // ------------------------------------------------------------------------

    // latest release of one frame, apart from the order within its lane
    function longint own_release(wbe_frame f);
      longint own;
      if (!precise_release || !f.ended || f.pins > 0 || !f.acks_certain()) return NEVER;
      own = f.acked_early();
      if (own == NEVER) return NEVER;
      return max2(own, f.unpinned_at) + EFFECT_BOUND;
    endfunction

    // Latest time at which each frame can still be in the tracker. Release is
    // in frame order within a lane, and a frame of unknown lane may share one.
    function void refresh();
      longint lane_max [4];
      longint unknown_max;
      foreach (lane_max[l]) lane_max[l] = 0;
      unknown_max = 0;
      foreach (frames[i]) begin
        wbe_frame f;
        longint   older;
        longint   bound;
        f = frames[i];
        if (f.lane >= 0) begin
          older = max2(lane_max[f.lane], unknown_max);
        end else begin
          older = unknown_max;
          foreach (lane_max[l]) older = max2(older, lane_max[l]);
        end
        if (f.aborted) begin
          bound = (f.abort_at == NEVER) ? NEVER : f.abort_at + EFFECT_BOUND;
        end else begin
          bound = own_release(f);
          if (bound != NEVER) bound = (older == NEVER) ? NEVER : max2(bound, older + 16);
        end
        bound           = min2(bound, f.gone_late);
        f.release_bound = bound;
        if (f.lane >= 0) lane_max[f.lane] = max2(lane_max[f.lane], bound);
        else unknown_max = max2(unknown_max, bound);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Order of the frames of one page, section 5.3: by the acceptance of the
    // last pair, free within ORDER_BOUND cycles; a frame still being written
    // is newer than every frame of its page that has reached frame end.
    // ------------------------------------------------------------------------
    function bit has_ended(wbe_frame f);
      return f.ended && !f.aborted && f.end_early != NEVER;
    endfunction

    // a is surely older than b
    function bit surely_older(wbe_frame a, wbe_frame b);
      if (!has_ended(a)) return 0;
      if (!has_ended(b)) return 1;
      return a.end_early + ORDER_BOUND <= b.end_early;
    endfunction

    // a may be older than b
    function bit maybe_older(wbe_frame a, wbe_frame b);
      if (!has_ended(a)) return 0;
      if (!has_ended(b)) return 1;
      return a.end_early < b.end_early + ORDER_BOUND;
    endfunction

    // a newer frame of the page that is acknowledged ends the match of a
    // frame that has reached frame end
    function longint override_early(wbe_frame f);
      wbe_frame list [$];
      longint   t;
      t    = NEVER;
      list = by_page[f.page_number];
      foreach (list[i]) begin
        if (list[i] != f && has_ended(list[i]) && maybe_older(f, list[i])) t = min2(t, list[i].acked_early());
      end
      return t;
    endfunction

    function longint override_late(wbe_frame f);
      wbe_frame list [$];
      longint   t;
      t    = NEVER;
      list = by_page[f.page_number];
      foreach (list[i]) begin
        wbe_frame n;
        n = list[i];
        if (n != f && has_ended(n) && surely_older(f, n) && n.acks_certain() && n.acked_early() != NEVER) begin
          t = min2(t, n.acked_early() + EFFECT_BOUND);
        end
      end
      return t;
    endfunction

    // needs refresh() first
    function longint gone_late_of(wbe_frame f);
      if (f.lost) return 0;
      return min2(f.release_bound, override_late(f));
    endfunction

    function bit can_be_gone(wbe_frame f, longint t);
      longint release_early;
      if (f.lost) return 1;
      if (t >= f.gone_late) return 1;
      if (f.aborted) return t >= f.abort_at;
      if (t >= override_early(f)) return 1;
      if (f.pins > 0) return 0;
      release_early = f.acked_early();
      if (release_early == NEVER) return 0;
      return t >= max2(release_early, f.unpinned_at);
    endfunction

    // the model is certain the frame still holds its tag and rows
    function bit surely_held(wbe_frame f);
      if (f.lost || f.aborted) return 0;
      if (f.gone_late != NEVER) return 0;
      if (f.pins > 0) return 1;
      if (!f.ended) return 1;
      for (int s = 0; s < f.segments; s++) if (!f.remote_has[s]) return 1;

      // a frame is released only once every segment is acknowledged
      if (f.acked_early() == NEVER) return 1;
      return 0;
    endfunction

    // The frames of a page at time t, newest first: those whose last pair
    // was not yet accepted in binding order, then the others by last pair.
    function void newest_first(wbe_frame list [$], longint t, ref wbe_frame order [$], ref bit ended_at [$]);
      wbe_frame done [$];
      for (int i = list.size() - 1; i >= 0; i--) begin
        if (has_ended(list[i]) && t >= list[i].end_early) begin
          int k;
          k = 0;
          while (k < done.size() && done[k].end_early > list[i].end_early) k++;
          done.insert(k, list[i]);
        end else begin
          order.push_back(list[i]);
          ended_at.push_back(0);
        end
      end
      foreach (done[k]) begin
        order.push_back(done[k]);
        ended_at.push_back(1);
      end
    endfunction

    // A frame may answer when every newer frame may be unbound or gone, or
    // may be older than it.
    function void collect(wbe_frame list [$], longint t, ref wbe_outcome outcomes [$]);
      wbe_frame order [$];
      bit       ended_at [$];
      bit       skippable [$];
      bit       older_allowed;
      newest_first(list, t, order, ended_at);
      foreach (order[i]) skippable.push_back((t < order[i].bind_late) || can_be_gone(order[i], t));
      older_allowed = 1;
      for (int i = 0; i < order.size(); i++) begin
        wbe_frame f;
        bit       bound;
        bit       present;
        bit       filling;
        bit       complete;
        bit       allowed;
        f       = order[i];
        allowed = 1;
        for (int j = 0; j < i; j++) begin
          bit close;
          close = ended_at[j] && ended_at[i] && (order[j].end_early < f.end_early + ORDER_BOUND);
          if (!(skippable[j] || close)) allowed = 0;
        end
        if (!allowed) continue;
        bound    = (t >= f.bind_early);
        present  = (t < gone_late_of(f)) && bound;
        filling  = present && (t < f.end_late);
        complete = present && f.ended && !f.aborted && (t >= f.end_early);
        if (filling) begin
          wbe_outcome o;
          o         = new();
          o.frame   = f;
          o.filling = 1;
          outcomes.push_back(o);
        end
        if (complete) begin
          wbe_outcome o;
          o         = new();
          o.frame   = f;
          o.filling = 0;
          outcomes.push_back(o);
        end
      end
      foreach (skippable[j]) if (!skippable[j]) older_allowed = 0;
      if (older_allowed) begin
        wbe_outcome o;
        o = new();
        outcomes.push_back(o);
      end
    endfunction

    function string describe(wbe_outcome o);
      wbe_frame f;
      f = o.frame;
      if (f == null) return " [miss]";
      if (o.filling) return $sformatf(" [%s filling]", f.name());
      return $sformatf(" [%s complete]", f.name());
    endfunction

    // ------------------------------------------------------------------------
    // Refault answer, sections 7.2 and 7.7
    // ------------------------------------------------------------------------
    function void answer(bit [29:0] page, longint accepted, longint answered,
                         bit hit, int lane, int start_row, int rows, int tag);
      wbe_outcome outcomes [$];
      wbe_frame   list [$];
      wbe_frame   chosen;
      string      text;

      refresh();
      if (by_page.exists(page)) list = by_page[page];
      for (longint t = accepted; t <= answered; t++) collect(list, t, outcomes);

      chosen = null;
      if (!hit) begin
        bit none_allowed;
        none_allowed = 0;
        foreach (outcomes[i]) if (outcomes[i].frame == null) none_allowed = 1;
        if (lane != 0 || start_row != 0 || rows != 0 || tag != 0) begin
          error($sformatf("refault miss for page %h carries fields lane %0d row %0d rows %0d tag %0d",
                          page, lane, start_row, rows, tag));
        end
        if (!none_allowed) begin
          text = "";
          foreach (outcomes[i]) text = {text, $sformatf(" [%s %s]", outcomes[i].frame.name(),
                                                        outcomes[i].filling ? "filling" : "complete")};
          error($sformatf("refault of page %h accepted at %0d answered miss at %0d; allowed:%s",
                          page, accepted, answered, text));
        end
        return;
      end

      foreach (outcomes[i]) begin
        wbe_frame f;
        f = outcomes[i].frame;
        if (f == null || chosen != null) continue;
        if (f.tag >= 0 && f.tag != tag) continue;
        if (f.lane >= 0 && f.lane != lane) continue;
        if (outcomes[i].filling) begin
          if (rows == 0 && start_row == 0) chosen = f;
        end else begin
          if (rows == f.rows && (f.start_row < 0 || f.start_row == start_row)) chosen = f;
        end
      end

      if (chosen == null) begin
        text = "";
        foreach (outcomes[i]) text = {text, describe(outcomes[i])};
        error($sformatf("refault of page %h accepted at %0d answered at %0d hit lane %0d row %0d rows %0d tag %0d; allowed:%s",
                        page, accepted, answered, lane, start_row, rows, tag, text));
        return;
      end

      learn_tag(chosen, tag, answered);
      if (chosen.lane < 0) chosen.lane = lane;
      if (rows != 0) begin
        if (chosen.start_row < 0) begin
          chosen.start_row = start_row;
          check_rows(chosen);
        end
        chosen.end_late = min2(chosen.end_late, answered);
        if (chosen.pins == 0) chosen.pinned_since = answered;
        chosen.pins++;
        chosen.ever_pinned = 1;
        if (chosen.pins > 63) error($sformatf("%s holds %0d pins", chosen.name(), chosen.pins));
      end
    endfunction

    // a frame's tag is not bound again while the frame is held
    function void learn_tag(wbe_frame f, int tag, longint now);
      wbe_frame g;
      if (f.tag == tag && by_tag[tag] == f) return;
      g = by_tag[tag];
      if (g != null && g != f) begin
        if (surely_held(g)) error($sformatf("tag %0d bound to %s while %s still holds it", tag, f.name(), g.name()));
        g.gone_late = min2(g.gone_late, now);
      end
      f.tag       = tag;
      by_tag[tag] = f;
    endfunction

    // ring rows of a held frame are not given to another frame
    function void check_rows(wbe_frame f);
      foreach (frames[i]) begin
        wbe_frame g;
        int       distance;
        g = frames[i];
        if (g == f || g.lane != f.lane || g.start_row < 0 || !surely_held(g)) continue;
        distance = (f.start_row - g.start_row + 256) % 256;
        if (distance < g.rows || (g.start_row - f.start_row + 256) % 256 < f.rows) begin
          error($sformatf("%s at row %0d overlaps held %s at row %0d", f.name(), f.start_row, g.name(), g.start_row));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Release, section 7.4
    // ------------------------------------------------------------------------
    function void release_pin(int tag, longint now);
      wbe_frame f;
      f = by_tag[tag];
      if (f != null && f.pins > 0) begin
        f.pins--;
        if (f.pins == 0) f.unpinned_at = now;
      end else begin
        count_min[CNT_BAD_RELEASE]++;
        count_max[CNT_BAD_RELEASE]++;
      end
    endfunction

    function int pins_total();
      int n;
      n = 0;
      foreach (frames[i]) n += frames[i].pins;
      return n;
    endfunction

    // ------------------------------------------------------------------------
    // Segment packets, sections 4.3 and 5.2
    // ------------------------------------------------------------------------
    function bit segment_matches(wbe_frame f, header_t h, row_t rows [$]);
      int first;
      if (h.frame_rows != f.rows || h.segment >= f.segments) return 0;
      if (h.segment_rows != f.segment_rows[h.segment] || rows.size() != f.segment_rows[h.segment]) return 0;
      first = SEGMENT_ROWS * h.segment;
      foreach (rows[r]) begin
        if (rows[r] != f.expected_row(first + r, h.tag, h.seq)) return 0;
      end
      return 1;
    endfunction

    function wbe_frame find_frame(wbe_frame list [$], header_t h, row_t rows [$], bit any_state);
      foreach (list[i]) begin
        wbe_frame f;
        f = list[i];
        if (f.aborted || !f.ended) continue;
        if (f.tag >= 0 && f.tag != h.tag) continue;
        if (f.seq >= 0 && f.seq != h.seq) continue;
        if (!any_state && f.tag < 0 && by_tag[h.tag] != null && by_tag[h.tag] != f && by_tag[h.tag].seq == h.seq) continue;
        if (segment_matches(f, h, rows)) return f;
      end
      return null;
    endfunction

    // describe the nearest frame for a failed match
    function string nearest(header_t h, row_t rows [$]);
      foreach (frames[i]) begin
        wbe_frame f;
        f = frames[i];
        if (f.tag == h.tag && (f.seq < 0 || f.seq == h.seq)) begin
          int first;
          first = SEGMENT_ROWS * h.segment;
          if (h.frame_rows != f.rows) return $sformatf("%s has %0d rows", f.name(), f.rows);
          foreach (rows[r]) begin
            if (first + r >= f.rows) return $sformatf("%s has no row %0d", f.name(), first + r);
            if (rows[r] != f.expected_row(first + r, h.tag, h.seq)) begin
              return $sformatf("%s row %0d differs: got %h expected %h", f.name(), first + r, rows[r],
                               f.expected_row(first + r, h.tag, h.seq));
            end
          end
          return $sformatf("%s matches the rows; segment rows %0d expected %0d", f.name(), h.segment_rows,
                           f.segment_rows[h.segment]);
        end
      end
      return "no frame with that tag";
    endfunction

    // Returns the frame of a complete segment packet, or null.
    function wbe_frame segment_packet(row_t header, row_t rows [$], longint first_seen, longint now,
                                      bit core_reset_window);
      header_t  h;
      wbe_frame f;
      bit       from_lost;
      bit [7:0] want_session;
      bit [15:0] want_node;
      bit [7:0] want_engine;

      h = decode_header(header);
      if (!h.spare_zero) error($sformatf("segment header has bits set above bit 67: %h", header));

      f = null;
      foreach (frames[i]) begin
        if (frames[i].tag == h.tag && frames[i].seq == h.seq && !frames[i].aborted) f = frames[i];
      end
      if (f != null && !segment_matches(f, h, rows)) begin
        error($sformatf("segment %0d of tag %0d seq %0d does not match its frame: %s", h.segment, h.tag, h.seq,
                        nearest(h, rows)));
        return null;
      end
      if (f == null) f = find_frame(frames, h, rows, 0);
      from_lost = 0;
      if (f == null && core_reset_window) begin
        f = find_frame(lost_frames, h, rows, 1);
        from_lost = (f != null);
      end
      if (f == null) begin
        error($sformatf("segment packet tag %0d seq %0d segment %0d rows %0d/%0d matches no frame: %s",
                        h.tag, h.seq, h.segment, h.segment_rows, h.frame_rows, nearest(h, rows)));
        return null;
      end

      // registers at the send
      want_session = from_lost ? lost_session : session;
      want_node    = from_lost ? lost_node : node;
      want_engine  = from_lost ? lost_engine : engine;
      if (!from_lost && !session_valid) error($sformatf("%s sent while the session register is invalid", f.name()));
      if (h.session != want_session) error($sformatf("%s sent with session %h, register %h", f.name(), h.session, want_session));
      if (h.node != want_node)       error($sformatf("%s sent with node %h, register %h", f.name(), h.node, want_node));
      if (h.engine != want_engine)   error($sformatf("%s sent with engine %h, register %h", f.name(), h.engine, want_engine));

      if (!from_lost) begin
        // tag and sequence number, section 3.3
        if (f.seq < 0) begin
          int step;
          step = (last_seq[h.tag] < 0) ? h.seq + 1 : (h.seq - last_seq[h.tag] + 256) % 256;
          if (step < 1 || step > 1 + aborts) begin
            error($sformatf("%s takes seq %0d after seq %0d on tag %0d (%0d aborts)", f.name(), h.seq,
                            last_seq[h.tag], h.tag, aborts));
          end
          learn_tag(f, h.tag, first_seen);
          f.seq            = h.seq;
          last_seq[h.tag]  = h.seq;
        end

        // same-page order, section 5.3
        begin
          wbe_frame list [$];
          list = by_page[f.page_number];
          foreach (list[i]) begin
            wbe_frame other;
            other = list[i];
            if (other == f || other.aborted) continue;
            if (surely_older(f, other) && other.first_seen < first_seen) begin
              error($sformatf("%s sent at %0d after newer %s was sent at %0d", f.name(), first_seen, other.name(), other.first_seen));
            end else if ((surely_older(other, f) || other.first_seen < first_seen)
                         && (other.acked_early() == NEVER || other.acked_early() > first_seen)) begin
              error($sformatf("%s sent at %0d before older %s was acknowledged", f.name(), first_seen, other.name()));
            end
          end
        end

        // a copy of a frame whose tag is bound again
        if (by_tag[h.tag] != f) error($sformatf("%s sent after its tag was bound to %s", f.name(), by_tag[h.tag].name()));
      end

      f.end_late   = min2(f.end_late, first_seen);
      f.first_seen = min2(f.first_seen, first_seen);
      return f;
    endfunction

    // a header seen: the send happened, whether or not the packet ends
    function void count_send(wbe_frame f, header_t h, bit exact, longint first_seen);
      int expect_retry;
      if (f.acked_at[h.segment] != NEVER && f.acked_at[h.segment] < first_seen) late_copies++;
      expect_retry = (f.copies[h.segment] > 15) ? 15 : f.copies[h.segment];
      if (exact && f.tx_resets_at_bind == tx_resets && !f.lost) begin
        if (h.retry != expect_retry) error($sformatf("%s segment %0d retry %0d, expected %0d", f.name(), h.segment, h.retry, expect_retry));
      end else if (h.retry < expect_retry) begin
        error($sformatf("%s segment %0d retry %0d below the %0d copies seen", f.name(), h.segment, h.retry, expect_retry));
      end
      f.copies[h.segment]++;
      if (h.retry > f.retry_max[h.segment]) f.retry_max[h.segment] = h.retry;
    endfunction

    // ------------------------------------------------------------------------
    // Acknowledgment and configuration beats, sections 6.1 to 6.3
    // ------------------------------------------------------------------------
    function void stale(bit sure);
      if (sure) count_min[CNT_STALE]++;
      count_max[CNT_STALE]++;
    endfunction

    function void ack_or_config(bit [63:0] beat, bit last, ref bit in_malformed, input longint now);
      if (in_malformed || !last) begin
        if (!in_malformed) begin
          count_min[CNT_MALFORMED]++;
          count_max[CNT_MALFORMED]++;
        end
        in_malformed = !last;
        return;
      end
      case (beat[3:0])
        KIND_ACK:    acknowledge(beat, now);
        KIND_CONFIG: configure(beat);
        default: begin
          count_min[CNT_MALFORMED]++;
          count_max[CNT_MALFORMED]++;
        end
      endcase
    endfunction

    function void configure(bit [63:0] beat);
      bit [31:0] value;
      value = beat[39:8];
      case (int'(beat[7:4]))
        REG_TIMEOUT: timeout = value[15:0];
        REG_NODE: begin
          node = value[15:0];
          identity_history.push_back({engine, node});
        end
        REG_ENGINE: begin
          engine = value[7:0];
          identity_history.push_back({engine, node});
        end
        REG_SESSION: begin
          session       = value[7:0];
          session_valid = 1;
        end
        REG_STATUS:  status_requests++;
        default: begin
          count_min[CNT_MALFORMED]++;
          count_max[CNT_MALFORMED]++;
        end
      endcase
    endfunction

    function void acknowledge(bit [63:0] beat, longint now);
      bit [7:0] ack_session;
      int       tag;
      int       segment;
      int       seq;
      wbe_frame f;

      ack_session = beat[11:4];
      tag         = beat[17:12];
      segment     = beat[19:18];
      seq         = beat[27:20];

      // with the session register invalid every acknowledgment is stale
      if (!session_valid) begin
        stale(1);
        return;
      end
      if (ack_session != session) begin
        stale(1);
        return;
      end

      f = null;
      foreach (frames[i]) if (frames[i].tag == tag && frames[i].seq == seq && !frames[i].aborted) f = frames[i];

      // no frame known with this tag and seq: only the bench makes these
      if (f == null) begin
        wbe_frame g;
        g = by_tag[tag];
        stale(g == null || g.seq >= 0 || g.gone_late <= now);
        return;
      end

      // the frame has left, or its tag is bound again
      if (by_tag[tag] != f || f.gone_late <= now) begin
        stale(1);
        return;
      end
      if (segment >= f.segments) begin
        stale(1);
        return;
      end

      // a repeat is not counted while the frame is held
      if (f.acked_at[segment] != NEVER) begin
        if (can_be_gone(f, now)) stale(0);
        return;
      end
      f.acked_at[segment] = now;
    endfunction

    // ------------------------------------------------------------------------
    // End of a run
    // ------------------------------------------------------------------------
    function void quiesce(longint now);
      foreach (frames[i]) begin
        wbe_frame f;
        f = frames[i];
        if (f.aborted) f.gone_late = min2(f.gone_late, now);
        else if (f.ended && f.pins == 0 && f.acked_early() != NEVER) f.gone_late = min2(f.gone_late, now);
      end
    endfunction

    // counters from the retransmissions seen
    function void count_retransmits();
      int seen;
      seen = 0;
      foreach (frames[i]) for (int s = 0; s < 4; s++) seen += frames[i].retry_max[s];
      count_min[CNT_RETRANSMIT] = seen;
      if (count_max[CNT_RETRANSMIT] < seen) count_max[CNT_RETRANSMIT] = seen;
      if (tx_resets == 0) count_max[CNT_RETRANSMIT] = seen;
    endfunction

  endclass

endpackage
