// ---------------------------------------------------------------------------
// wbe_tb.sv
// Self-checking top-level testbench of the engine
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module wbe_tb;
  import wbe_model_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string    test_name = "";
  int       seed = 0;
  real      period_ns = 0.0;
  real      watchdog_us = 0.0;
  int       page_count = 0;
  bit       trace = 0;

  // page contents
  localparam int CHANGE_HALF   = 0;   // half the lines, each fully changed
  localparam int CHANGE_FULL   = 1;   // every word
  localparam int CHANGE_RANDOM = 2;
  localparam int CHANGE_NONE   = 3;
  localparam int CHANGE_SPARSE = 4;   // a few single words

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_core   = 1'b0;
  logic clk_tx     = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_tx_n   = 1'b0;

  initial begin
    real period;
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7407;
    period = $floor(period_ns * 1000.0 + 0.5) / 1000.0;
    high   = $floor(period * 500.0) / 1000.0;
    low    = period - high;
    forever begin
      #(low)  clk_core = 1'b1;
      #(high) clk_core = 1'b0;
    end
  end

  // 1,000 ps with every eighth low phase 3 ps longer, so the phase against
  // the core clock sweeps the whole core period every two microseconds
  initial begin
    int n;
    n = 0;
    #0.217;
    forever begin
      clk_tx = 1'b1;
      #0.5;
      clk_tx = 1'b0;
      n++;
      if (n % 8 == 0) #0.503;
      else #0.5;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [511:0] evict_tdata   = '0;
  logic         evict_tvalid  = 1'b0;
  logic         evict_tlast   = 1'b0;
  logic [1:0]   evict_tid     = '0;
  logic [29:0]  evict_tuser   = '0;
  logic         evict_tready;
  logic [511:0] shadow_tdata  = '0;
  logic         shadow_tvalid = 1'b0;
  logic         shadow_tlast  = 1'b0;
  logic [1:0]   shadow_tid    = '0;
  logic         shadow_tready;
  logic         refault_q_valid = 1'b0;
  logic [29:0]  refault_q_page  = '0;
  logic         refault_q_ready;
  logic         refault_r_valid;
  logic         refault_r_hit;
  logic [1:0]   refault_r_lane;
  logic [7:0]   refault_r_row;
  logic [6:0]   refault_r_rows;
  logic [5:0]   refault_r_tag;
  logic         refault_u_valid = 1'b0;
  logic [5:0]   refault_u_tag   = '0;
  logic         refault_u_ready;
  logic [511:0] tx_tdata;
  logic         tx_tvalid;
  logic         tx_tlast;
  logic         tx_tready = 1'b0;
  logic [63:0]  ack_tdata  = '0;
  logic         ack_tvalid = 1'b0;
  logic         ack_tlast  = 1'b0;
  logic         ack_tready;
  logic [12:0]  scan_out;

  wbe_top dut (
    .clk_core        (clk_core),
    .clk_tx          (clk_tx),
    .rst_core_n      (rst_core_n),
    .rst_tx_n        (rst_tx_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (13'd0),
    .scan_out        (scan_out),
    .evict_tdata     (evict_tdata),
    .evict_tvalid    (evict_tvalid),
    .evict_tlast     (evict_tlast),
    .evict_tid       (evict_tid),
    .evict_tuser     (evict_tuser),
    .evict_tready    (evict_tready),
    .shadow_tdata    (shadow_tdata),
    .shadow_tvalid   (shadow_tvalid),
    .shadow_tlast    (shadow_tlast),
    .shadow_tid      (shadow_tid),
    .shadow_tready   (shadow_tready),
    .refault_q_valid (refault_q_valid),
    .refault_q_page  (refault_q_page),
    .refault_q_ready (refault_q_ready),
    .refault_r_valid (refault_r_valid),
    .refault_r_hit   (refault_r_hit),
    .refault_r_lane  (refault_r_lane),
    .refault_r_row   (refault_r_row),
    .refault_r_rows  (refault_r_rows),
    .refault_r_tag   (refault_r_tag),
    .refault_u_valid (refault_u_valid),
    .refault_u_tag   (refault_u_tag),
    .refault_u_ready (refault_u_ready),
    .tx_tdata        (tx_tdata),
    .tx_tvalid       (tx_tvalid),
    .tx_tlast        (tx_tlast),
    .tx_tready       (tx_tready),
    .ack_tdata       (ack_tdata),
    .ack_tvalid      (ack_tvalid),
    .ack_tlast       (ack_tlast),
    .ack_tready      (ack_tready)
  );

  // ==========================================================================
  // Model and bookkeeping
  // ==========================================================================
  wbe_model model = null;
  longint   cycle = 0;           // core edges since time 0
  longint   tx_cycle = 0;        // transport edges since time 0
  int       next_page_id = 0;
  int       next_page_number = 0;
  wbe_page  pages [$];
  bit       finished = 0;

  function automatic void fail(string text);
    model.error(text);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, text);
  endfunction

  // ==========================================================================
  // Page generation and stream schedules
  // ==========================================================================
  wbe_beat  evict_list  [$];
  wbe_beat  shadow_list [$];

  function automatic wbe_page make_page(int tid, int change, int number = -1);
    wbe_page   p;
    bit [7:0]  changed [64];
    int        order [64];
    p        = new();
    p.id     = next_page_id++;
    p.tid    = tid;
    p.lines  = 64;
    if (number < 0) begin
      next_page_number = next_page_number + 1 + $urandom_range(7);
      p.number = 30'(next_page_number) ^ 30'h2a5_0000;
    end else begin
      p.number = 30'(number);
    end
    foreach (changed[i]) changed[i] = '0;
    case (change)
      CHANGE_HALF: begin
        foreach (order[i]) order[i] = i;
        order.shuffle();
        for (int i = 0; i < 32; i++) changed[order[i]] = 8'hff;
      end
      CHANGE_FULL: foreach (changed[i]) changed[i] = 8'hff;
      CHANGE_RANDOM: foreach (changed[i]) if ($urandom_range(1)) changed[i] = 8'($urandom_range(255));
      CHANGE_SPARSE: for (int k = 0; k < 1 + $urandom_range(9); k++) changed[$urandom_range(63)][$urandom_range(7)] = 1'b1;
      default: ;
    endcase
    p.fill(changed);
    pages.push_back(p);
    return p;
  endfunction

  function automatic wbe_beat page_beat(wbe_page p, int line, bit shadow);
    wbe_beat b;
    b             = new();
    b.tid         = p.tid;
    b.line        = line;
    b.last        = (line == p.lines - 1);
    b.page_number = p.number;
    b.page_id     = p.id;
    b.data        = shadow ? p.shadow_line[line] : p.evict_line[line];
    return b;
  endfunction

  // pages of several TIDs, interleaved beat by beat
  function automatic void schedule(wbe_page list [$]);
    wbe_page queues [4][$];
    int      position [4];
    bit      more;
    foreach (list[i]) queues[list[i].tid].push_back(list[i]);
    foreach (position[t]) position[t] = 0;
    do begin
      more = 0;
      for (int t = 0; t < 4; t++) begin
        if (queues[t].size() == 0) continue;
        more = 1;
        evict_list.push_back(page_beat(queues[t][0], position[t], 0));
        shadow_list.push_back(page_beat(queues[t][0], position[t], 1));
        position[t]++;
        if (position[t] == queues[t][0].lines) begin
          void'(queues[t].pop_front());
          position[t] = 0;
        end
      end
    end while (more);
  endfunction

  function automatic void schedule_one(wbe_page p);
    wbe_page list [$];
    list.push_back(p);
    schedule(list);
  endfunction

  // n pages in each TID
  function automatic void schedule_load(int per_tid, int change);
    wbe_page list [$];
    for (int k = 0; k < per_tid; k++) for (int t = 0; t < 4; t++) list.push_back(make_page(t, change));
    schedule(list);
  endfunction

  // ==========================================================================
  // Ingress drivers
  // ==========================================================================
  wbe_beat  evict_offer = null;
  wbe_beat  shadow_offer = null;
  int       gap_pct = 0;
  longint   evict_beats = 0;
  longint   shadow_beats = 0;
  longint   evict_beat_cycle [$];   // acceptance cycles for the rate figure
  bit       record_rate = 0;
  longint   evict_taken [int];      // acceptance cycle by page and line
  longint   shadow_taken [int];

  // ==========================================================================
  // Refault host
  // ==========================================================================
  typedef struct {
    int        id;
    bit [29:0] page;
    longint    accepted;
  } query_t;

  typedef struct {
    bit        valid;
    bit        hit;
    int        lane;
    int        row;
    int        rows;
    int        tag;
    longint    accepted;
    longint    answered;
  } answer_t;

  query_t   query_requests [$];
  query_t   query_offer = '{default: 0};
  bit       query_offered = 0;
  query_t   query_pending [$];
  answer_t  answers [int];
  int       next_query_id = 0;
  int       release_requests [$];
  int       release_offer = 0;
  bit       release_offered = 0;
  longint   release_accept_cycle = -1;
  int       refault_latency_max = 0;
  int       auto_release_delay = 0;     // release every pin this long after its answer, or never (<0)
  int       background_query_period = 0;
  int       auto_release_tags [$];
  longint   auto_release_due [$];

  // queries timed from the acceptance of a page's first beats
  wbe_page  timed_page = null;
  int       timed_offsets [$];
  int       timed_ids [$];

  function automatic int refault_async(bit [29:0] page);
    query_t q;
    q.id       = next_query_id++;
    q.page     = page;
    q.accepted = 0;
    query_requests.push_back(q);
    return q.id;
  endfunction

  task automatic refault(input bit [29:0] page, output answer_t a);
    int id;
    id = refault_async(page);
    while (!(answers.exists(id))) @(posedge clk_core);
    a = answers[id];
  endtask

  function automatic void release_async(int tag);
    release_requests.push_back(tag);
  endfunction

  // ==========================================================================
  // Transport sink and remote node
  // ==========================================================================
  typedef struct {
    bit [63:0] beat;
    bit        last;
    realtime   due;
  } ack_item_t;

  int        tready_pct = 0;            // chance of tx_tready in each clk_tx cycle
  realtime   tready_low_until = 0.0;
  longint    tx_beats_taken   = 0;
  longint    tx_beats_allowed = -1;     // tx_tready stays low once this many beats are taken; -1: no limit
  longint    tready_low_cycles = 0;
  longint    last_tready_low_tx = 0;
  real       rtt_ns = 0.0;
  int        drop_first_copy_pct = 0;   // chance that the remote drops the ack of a first copy
  int        drop_pct = 0;              // chance for any copy
  bit        hold_acks = 0;
  ack_item_t held_acks [$];
  ack_item_t network_acks [$];     // acknowledgments in the network at a core reset
  ack_item_t config_queue [$];
  ack_item_t ack_queue [$];
  ack_item_t ack_offer = '{default: 0};
  bit        ack_offered = 0;
  bit        ack_malformed_state = 0;
  int        ack_idle_pct = 0;              // chance of an idle clk_tx cycle before an offer
  longint    status_accept_cycle = -1;      // core edge count when the last status request was accepted
  int        status_seen = 0;
  longint    ack_accepts = 0;
  row_t      last_status = '0;
  longint    packets_seen = 0;

  // packet under way on the egress, framed by the remote node's rule
  wbe_receiver receiver = new();
  bit        in_packet = 0;
  row_t      packet_header = '0;
  row_t      packet_rows [$];
  longint    packet_first_seen = 0;
  bit        packet_cut_allowed = 0;     // a core reset came while it was under way
  longint    packet_serial = 0;
  longint    cut_serial = -1;        // packet under way when a core reset fell
  int        aborted_seen = 0;
  row_t      aborted_header = '0;
  row_t      aborted_beats [$];      // beats after the header, marker last
  bit        tx_hold_pending = 0;
  row_t      tx_hold_data = '0;
  bit        tx_hold_last = 0;

  // remote node policies by bench page
  typedef struct {
    int        segment;
    bit [63:0] beat;
  } held_ack_t;

  held_ack_t page_held [int][$];
  bit        hold_page [int];
  real       late_ack  [int];
  bit        drop_page [int];

  // remote node: send a configuration write
  function automatic void config_write(int address, bit [31:0] value);
    ack_item_t item;
    item.beat = config_beat(address, value);
    item.last = 1'b1;
    item.due  = 0;
    config_queue.push_back(item);
  endfunction

  function automatic void raw_beat(bit [63:0] beat, bit last);
    ack_item_t item;
    item.beat = beat;
    item.last = last;
    item.due  = 0;
    config_queue.push_back(item);
  endfunction

  function automatic void queue_ack(bit [63:0] beat, real delay_ns);
    ack_item_t item;
    int        k;
    item.beat = beat;
    item.last = 1'b1;
    item.due  = $realtime + delay_ns;
    if (hold_acks) begin
      held_acks.push_back(item);
      return;
    end
    k = ack_queue.size();
    while (k > 0 && ack_queue[k - 1].due > item.due) k--;
    ack_queue.insert(k, item);
  endfunction

  // old acknowledgments reach the engine after the new frames went out
  function automatic void release_network_acks();
    for (int i = network_acks.size() - 1; i >= 0; i--) begin
      network_acks[i].due = $realtime;
      ack_queue.push_front(network_acks[i]);
    end
    network_acks = {};
  endfunction

  function automatic void release_held_acks();
    hold_acks = 0;
    for (int i = held_acks.size() - 1; i >= 0; i--) begin
      held_acks[i].due = $realtime;
      ack_queue.push_front(held_acks[i]);
    end
    held_acks = {};
  endfunction

  // ==========================================================================
  // Reset tracking
  // ==========================================================================
  longint core_fall_cycle    = 1;    // first core edge with the pin low
  longint core_release_cycle = -1;   // first core edge with the pin high again
  longint core_fall_tx_cycle = 1;
  longint core_release_tx    = -1;
  longint tx_fall_tx_cycle   = 1;
  longint tx_release_tx      = -1;
  longint tx_fall_core_cycle = 1;
  longint tx_release_core    = -1;
  bit     core_pin_seen_low  = 1'b1;
  bit     tx_pin_seen_low    = 1'b1;
  bit     core_ready_up [4] = '{default: 0};          // evict, shadow, query, release
  bit     ack_ready_up = 0;

  // acceptance counts while the logic may be in reset
  function automatic bit core_window();
    return !rst_core_n || (cycle - core_fall_cycle < 4 && core_release_cycle < core_fall_cycle);
  endfunction

  // ==========================================================================
  // Core agent
  // ==========================================================================
  always @(posedge clk_core) begin
    bit ignore;
    cycle = cycle + 1;

    // reset pin edges as this clock sees them
    if (!rst_core_n && !core_pin_seen_low) begin
      core_pin_seen_low = 1'b1;
      core_fall_cycle   = cycle;
    end
    if (rst_core_n && core_pin_seen_low) begin
      core_pin_seen_low  = 1'b0;
      core_release_cycle = cycle;
      foreach (core_ready_up[i]) core_ready_up[i] = 1'b0;
    end
    if (!rst_tx_n && tx_release_core >= tx_fall_core_cycle) tx_fall_core_cycle = cycle;
    if (rst_tx_n && tx_release_core < tx_fall_core_cycle) tx_release_core = cycle;

    // in-reset transfers are lost with the logic; after 4 edges none may occur
    ignore = !rst_core_n || core_release_cycle < core_fall_cycle;
    check_core_readies();

    // --- eviction stream ---------------------------------------------------
    if (evict_tvalid && evict_tready) begin
      if (!ignore) begin
        model.push_evict(evict_offer, cycle);
        evict_taken[evict_offer.page_id * 64 + evict_offer.line] = cycle;
        evict_beats++;
        if (record_rate) evict_beat_cycle.push_back(cycle);
      end
      evict_offer = null;
    end
    if (shadow_tvalid && shadow_tready) begin
      if (!ignore) begin
        model.push_shadow(shadow_offer, cycle);
        shadow_taken[shadow_offer.page_id * 64 + shadow_offer.line] = cycle;
        shadow_beats++;
      end
      shadow_offer = null;
    end

    // --- refault answers -----------------------------------------------------
    check_answer_fields();
    if (refault_r_valid === 1'b1) begin
      if (query_pending.size() == 0) begin
        if (!ignore && cycle - core_release_cycle > 0) fail("refault answer with no query outstanding");
      end else begin
        query_t  q;
        answer_t a;
        q          = query_pending.pop_front();
        a.valid    = 1;
        a.hit      = refault_r_hit;
        a.lane     = refault_r_lane;
        a.row      = refault_r_row;
        a.rows     = refault_r_rows;
        a.tag      = refault_r_tag;
        a.accepted = q.accepted;
        a.answered = cycle;
        if (cycle - q.accepted > refault_latency_max) refault_latency_max = int'(cycle - q.accepted);
        if (cycle - q.accepted > REFAULT_BOUND) begin
          fail($sformatf("refault answer %0d edges after acceptance at %0d", cycle - q.accepted, q.accepted));
        end
        if (!ignore) begin
          model.answer(q.page, q.accepted, cycle, a.hit, a.lane, a.row, a.rows, a.tag);
          if (a.hit && a.rows != 0 && auto_release_delay >= 0) begin
            auto_release_tags.push_back(a.tag);
            auto_release_due.push_back(cycle + auto_release_delay);
          end
        end
        answers[q.id] = a;
      end
    end
    if (query_pending.size() > 0 && cycle - query_pending[0].accepted > REFAULT_BOUND && rst_core_n) begin
      query_t q;
      q = query_pending.pop_front();
      fail($sformatf("refault query for page %h accepted at %0d has no answer", q.page, q.accepted));
      answers[q.id] = '{default: 0};
    end

    // --- refault queries and releases ----------------------------------------
    if (refault_q_valid && refault_q_ready) begin
      if (!ignore) begin
        if (model.pins_total() + query_pending.size() >= 64) begin
          fail($sformatf("query accepted with %0d pins and %0d queries outstanding", model.pins_total(), query_pending.size()));
        end
        query_offer.accepted = cycle;
        query_pending.push_back(query_offer);
      end else begin
        answers[query_offer.id] = '{default: 0};
      end
      query_offered = 0;
    end
    if (refault_u_valid && refault_u_ready) begin
      if (!ignore) model.release_pin(release_offer, cycle);
      release_accept_cycle = cycle;
      release_offered = 0;
    end
    while (auto_release_due.size() > 0 && auto_release_due[0] <= cycle) begin
      release_requests.push_back(auto_release_tags.pop_front());
      void'(auto_release_due.pop_front());
    end

    // after a core reset no answer is owed
    if (!rst_core_n && cycle - core_fall_cycle >= 4) begin
      foreach (query_pending[i]) answers[query_pending[i].id] = '{default: 0};
      query_pending = {};
    end

    // --- next offers -----------------------------------------------------------
    drive_core();

    // --- background queries -----------------------------------------------------
    if (background_query_period > 0 && cycle % background_query_period == 0 && pages.size() > 8) begin
      void'(refault_async(pages[pages.size() - 1 - $urandom_range(7)].number));
    end

    // --- retransmissions that are owed -----------------------------------------
    if (cycle % 32 == 0) check_retransmissions();
  end

  // Between answers the fields hold the last answer, and 0 after a core
  // reset (specification section 7.2). Not judged while the pin is low.
  logic [23:0] answer_fields_held = '0;

  function automatic void check_answer_fields();
    logic [23:0] fields;
    fields = {refault_r_hit, refault_r_lane, refault_r_row, refault_r_rows, refault_r_tag};
    if (!rst_core_n) begin
      answer_fields_held = '0;
      return;
    end
    if (core_release_cycle < core_fall_cycle) return;
    if (refault_r_valid === 1'b1) begin
      answer_fields_held = fields;
    end else if (fields !== answer_fields_held) begin
      fail($sformatf("answer fields %h between answers, the last answer held %h", fields, answer_fields_held));
      answer_fields_held = fields;
    end
  endfunction

  // ready outputs at a core reset, specification section 8.1
  function automatic void check_core_readies();
    logic  value [4];
    string names [4];
    value[0] = evict_tready;
    value[1] = shadow_tready;
    value[2] = refault_q_ready;
    value[3] = refault_u_ready;
    names    = '{"evict_tready", "shadow_tready", "refault_q_ready", "refault_u_ready"};
    for (int i = 0; i < 4; i++) begin
      if (!rst_core_n && cycle - core_fall_cycle >= 4 && value[i] !== 1'b0) begin
        fail($sformatf("%s is %b %0d core edges after rst_core_n fell", names[i], value[i], cycle - core_fall_cycle));
      end
      if (rst_core_n && core_release_cycle >= core_fall_cycle) begin
        if (value[i] === 1'b1) core_ready_up[i] = 1'b1;
        if (!core_ready_up[i] && cycle - core_release_cycle == 12 && i != 2) begin
          fail($sformatf("%s still low 12 core edges after rst_core_n rose", names[i]));
        end
        if (!core_ready_up[i] && cycle - core_release_cycle == 12 && i == 2 && model.pins_total() < 60) begin
          fail($sformatf("%s still low 12 core edges after rst_core_n rose", names[i]));
        end
      end
    end

    // the release port stays up during a transport reset, section 7.4
    if (rst_core_n && !rst_tx_n && cycle - core_release_cycle > 12 && core_release_cycle >= 0 && refault_u_ready !== 1'b1) begin
      fail("refault_u_ready low during a transport reset");
    end

    // no control output unknown once out of reset
    if (rst_core_n && rst_tx_n && cycle - core_release_cycle > 12 && core_release_cycle >= 0) begin
      if ($isunknown({evict_tready, shadow_tready, refault_q_ready, refault_u_ready, refault_r_valid})) begin
        fail("a core-side control output is unknown after reset");
      end
    end
  endfunction

  function automatic void drive_core();
    bit hold;
    hold = !rst_core_n || core_release_cycle < core_fall_cycle;

    // a reset drops every offer; offers start again 5 edges after the pin fell
    if (!rst_core_n && cycle - core_fall_cycle < 5) begin
      if (evict_offer != null) evict_offer = null;
      if (shadow_offer != null) shadow_offer = null;
      query_offered   = 0;
      release_offered = 0;
    end else begin
      if (evict_offer == null && evict_list.size() > 0 && $urandom_range(99) >= gap_pct) evict_offer = evict_list.pop_front();
      if (shadow_offer == null && shadow_list.size() > 0 && $urandom_range(99) >= gap_pct) shadow_offer = shadow_list.pop_front();
      if (!query_offered && timed_page != null && timed_offsets.size() > 0) begin
        wbe_frame f;
        f = frame_of(timed_page);
        if (f != null && cycle + 1 == f.bind_early + timed_offsets[0]) begin
          query_offer.id       = next_query_id++;
          query_offer.page     = timed_page.number;
          query_offer.accepted = 0;
          query_offered        = 1;
          timed_ids.push_back(query_offer.id);
          void'(timed_offsets.pop_front());
        end
      end
      if (!query_offered && query_requests.size() > 0) begin
        query_offer   = query_requests.pop_front();
        query_offered = 1;
      end
      if (!release_offered && release_requests.size() > 0) begin
        release_offer   = release_requests.pop_front();
        release_offered = 1;
      end
    end

    evict_tvalid  <= (evict_offer != null);
    if (evict_offer != null) begin
      evict_tdata <= evict_offer.data;
      evict_tlast <= evict_offer.last;
      evict_tid   <= 2'(evict_offer.tid);
      evict_tuser <= evict_offer.page_number;
    end
    shadow_tvalid <= (shadow_offer != null);
    if (shadow_offer != null) begin
      shadow_tdata <= shadow_offer.data;
      shadow_tlast <= shadow_offer.last;
      shadow_tid   <= 2'(shadow_offer.tid);
    end
    refault_q_valid <= query_offered;
    refault_q_page  <= query_offer.page;
    refault_u_valid <= release_offered;
    refault_u_tag   <= 6'(release_offer);
  endfunction

  // a segment whose copy the remote did not acknowledge goes again in time
  function automatic void check_retransmissions();
    longint limit;
    limit = longint'(model.timeout) * 16 + SCAN_CYCLES + 600;
    foreach (model.frames[i]) begin
      wbe_frame f;
      f = model.frames[i];
      for (int s = 0; s < f.segments; s++) begin
        if (f.acked_at[s] != NEVER && !f.ack_uncertain[s]) f.pending_since[s] = NEVER;
        if (f.pending_since[s] != NEVER && cycle > f.pending_since[s] + limit + 2 * tready_low_cycles) begin
          fail($sformatf("%s segment %0d not sent again within %0d cycles of an unacknowledged copy", f.name(), s, limit));
          f.pending_since[s] = NEVER;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Transport agent
  // ==========================================================================

  always @(posedge clk_tx) begin
    bit ack_ignore;
    tx_cycle = tx_cycle + 1;

    if (!rst_core_n && core_release_tx >= core_fall_tx_cycle) core_fall_tx_cycle = tx_cycle;
    if (rst_core_n && core_release_tx < core_fall_tx_cycle) core_release_tx = tx_cycle;
    if (!rst_tx_n && !tx_pin_seen_low) begin
      tx_pin_seen_low  = 1'b1;
      tx_fall_tx_cycle = tx_cycle;
      transport_reset_seen();
    end
    if (rst_tx_n && tx_pin_seen_low) begin
      tx_pin_seen_low = 1'b0;
      tx_release_tx   = tx_cycle;
      ack_ready_up    = 1'b0;
      // a packet cut by the reset is gone with the receiver
      in_packet = 0;
      packet_rows = {};
      receiver.reset();
    end
    if (rst_core_n && core_release_tx == tx_cycle) ack_ready_up = 1'b0;

    // a packet cut by a core reset ends with an abort marker, section 8.2
    if (!rst_core_n && core_fall_tx_cycle == tx_cycle) cut_serial = in_packet ? packet_serial : -1;
    if (rst_core_n && rst_tx_n && cut_serial >= 0 && tx_cycle == core_release_tx + 400) begin
      if (in_packet && packet_serial == cut_serial) fail("a packet cut by a core reset was not ended by an abort marker");
      cut_serial = -1;
    end

    check_tx_outputs();

    // --- egress --------------------------------------------------------------
    // Beats before the power-up reset has acted come from an arbitrary state
    // and are not judged.
    if (tx_tvalid === 1'b1 && tx_tready) begin
      if (tx_release_tx >= 0) egress_beat(tx_tdata, tx_tlast);
      tx_beats_taken++;
      tx_hold_pending = 0;
    end else if (tx_tvalid === 1'b1) begin
      tx_hold_pending = 1;
      tx_hold_data    = tx_tdata;
      tx_hold_last    = tx_tlast;
    end else begin
      tx_hold_pending = 0;
    end

    // --- acknowledgment port -----------------------------------------------------
    ack_ignore = (!rst_core_n && tx_cycle - core_fall_tx_cycle < 4) || (!rst_tx_n && tx_cycle - tx_fall_tx_cycle < 4);
    if (ack_tvalid && ack_tready === 1'b1) begin
      ack_accepts++;
      if (ack_offer.last && ack_offer.beat[3:0] == KIND_CONFIG && ack_offer.beat[7:4] == 4'(REG_STATUS)) status_accept_cycle = cycle;
      if (trace) note($sformatf("ack port beat %h last %0d%s", ack_offer.beat, ack_offer.last, ack_ignore ? " (in reset)" : ""));
      // taken as a transport reset falls: the engine may keep it or lose it
      if (!ack_ignore) begin
        model.ack_or_config(ack_offer.beat, ack_offer.last, ack_malformed_state, cycle);
      end else if (rst_core_n) begin
        model.ack_or_config(ack_offer.beat, ack_offer.last, ack_malformed_state, cycle);
        model.acks_uncertain(cycle);
      end
      ack_offered = 0;
    end

    drive_tx();
  end

  longint last_tx_reset_cycle = -1;

  function automatic void transport_reset_seen();
    last_tx_reset_cycle = cycle;
    model.transport_reset(cycle);
  endfunction

  // The specification gives tx_tvalid no bound after a transport reset pin
  // falls; the bench allows twice the ready outputs' four edges.
  localparam int TVALID_RESET_EDGES = 8;
  longint ack_ready_reported = -1;   // one report for each reset

  // Outputs of the transport domain at resets, sections 5.1, 8.1 to 8.4.
  // ack_tready falls within 4 clk_tx edges of rst_tx_n and within 8 of
  // rst_core_n, which reaches this domain through the core's synchronizer.
  function automatic void check_tx_outputs();
    bit  held_by_core;
    bit  held_by_tx;
    held_by_core = !rst_core_n && tx_cycle - core_fall_tx_cycle >= 8;
    held_by_tx   = !rst_tx_n && tx_cycle - tx_fall_tx_cycle >= 4;
    if ((held_by_core || held_by_tx) && ack_tready !== 1'b0 && ack_ready_reported != (held_by_core ? core_fall_tx_cycle : tx_fall_tx_cycle)) begin
      ack_ready_reported = held_by_core ? core_fall_tx_cycle : tx_fall_tx_cycle;
      fail($sformatf("ack_tready is %b %0d clk_tx edges after %s fell", ack_tready,
                     held_by_core ? tx_cycle - core_fall_tx_cycle : tx_cycle - tx_fall_tx_cycle,
                     held_by_core ? "rst_core_n" : "rst_tx_n"));
    end
    if (!rst_tx_n && tx_cycle - tx_fall_tx_cycle >= TVALID_RESET_EDGES && tx_tvalid !== 1'b0) begin
      fail($sformatf("tx_tvalid is %b %0d clk_tx edges after rst_tx_n fell", tx_tvalid, tx_cycle - tx_fall_tx_cycle));
    end

    // ack_tready rises within 12 edges of the last release
    if (rst_core_n && rst_tx_n) begin
      longint released;
      released = (core_release_tx > tx_release_tx) ? core_release_tx : tx_release_tx;
      if (ack_tready === 1'b1) ack_ready_up = 1'b1;
      if (!ack_ready_up && released >= 0 && tx_cycle - released == 12) fail("ack_tready still low 12 clk_tx edges after the resets rose");
      if (released >= 0 && tx_cycle - released > 12 && $isunknown({tx_tvalid, ack_tready})) begin
        fail("a transport control output is unknown after reset");
      end
    end

    // an offered beat stays until taken, except through a transport reset
    if (tx_hold_pending && rst_tx_n && tx_cycle - tx_release_tx > 1) begin
      if (tx_tvalid !== 1'b1 || tx_tdata !== tx_hold_data || tx_tlast !== tx_hold_last) begin
        fail("tx beat changed or withdrawn before it was taken");
      end
    end
  endfunction

  function automatic void drive_tx();
    bit ready;

    // transport sink readiness
    ready = ($urandom_range(99) < tready_pct) && ($realtime >= tready_low_until) &&
            (tx_beats_allowed < 0 || tx_beats_taken < tx_beats_allowed);
    if (!ready) begin
      tready_low_cycles++;
      last_tready_low_tx = tx_cycle;
    end
    tx_tready <= ready;

    // a reset drops the offer; the network keeps an acknowledgment
    if ((!rst_core_n && tx_cycle - core_fall_tx_cycle < 5) || (!rst_tx_n && tx_cycle - tx_fall_tx_cycle < 5)) begin
      if (ack_offered && ack_offer.beat[3:0] == KIND_ACK && ack_offer.last) ack_queue.push_front(ack_offer);
      ack_offered = 0;
    end else if (!ack_offered && (ack_idle_pct == 0 || $urandom_range(99) >= ack_idle_pct)) begin
      if (config_queue.size() > 0) begin
        ack_offer   = config_queue.pop_front();
        ack_offered = 1;
      end else if (ack_queue.size() > 0 && ack_queue[0].due <= $realtime) begin
        ack_offer   = ack_queue.pop_front();
        ack_offered = 1;
      end
    end
    ack_tvalid <= ack_offered;
    ack_tdata  <= ack_offer.beat;
    ack_tlast  <= ack_offer.last;
  endfunction

  // ==========================================================================
  // Egress packets, sections 5.2 and 8.2
  // ==========================================================================
  // The receiver frames packets by the place of tx_tlast alone: for a header
  // of N segment rows, beat N + 1 ends a complete packet and beat N + 2 an
  // aborted one.
  function automatic void egress_beat(row_t beat, bit last);
    bit          cut_allowed;
    bit          was_open;
    packet_end_t packet_end;
    cut_allowed = core_cut_window();
    was_open    = receiver.open;
    packet_end  = receiver.take(beat, last);
    if (!was_open) begin
      case (packet_end)
        PACKET_OPEN: begin
          in_packet          = 1;
          packet_serial++;
          packet_header      = beat;
          packet_rows        = {};
          packet_first_seen  = cycle;
          packet_cut_allowed = cut_allowed;
        end
        PACKET_STATUS: status_packet(beat, last);
        default:       fail($sformatf("%s at clk_tx edge %0d", receiver.reason, tx_cycle));
      endcase
      return;
    end

    packet_cut_allowed = packet_cut_allowed || cut_allowed;
    case (packet_end)
      PACKET_OPEN: ;
      PACKET_SEGMENT: begin
        in_packet   = 0;
        packet_rows = receiver.beats;
        segment_complete();
      end
      PACKET_ABORTED: begin
        in_packet      = 0;
        aborted_seen++;
        aborted_header = receiver.header;
        aborted_beats  = receiver.beats;
        if (!receiver.marker_well_formed()) begin
          fail($sformatf("beat %0d of an aborted segment packet of %0d rows is not an abort marker: %h",
                         receiver.rows + 2, receiver.rows, beat));
        end
        if (packet_cut_allowed) note("abort marker ends a packet cut by a core reset");
        else fail("abort marker without a core reset");
      end
      default: begin
        in_packet = 0;
        fail($sformatf("%s at clk_tx edge %0d", receiver.reason, tx_cycle));
      end
    endcase
  endfunction

  // from a core reset's fall until its release, old frames may still leave
  function automatic bit core_cut_window();
    return !rst_core_n || core_release_tx < core_fall_tx_cycle || tx_cycle - core_release_tx < 8;
  endfunction

  function automatic void segment_complete();
    wbe_frame f;
    header_t  h;
    real      delay;
    bit       drop;
    h = decode_header(packet_header);
    f = model.segment_packet(packet_header, packet_rows, packet_first_seen, cycle, core_cut_window() || packet_cut_allowed);
    packets_seen++;
    if (f == null) return;
    // no copy before the timeout of the last; a backlog of 64 beats in the
    // egress FIFO can hide up to about 120 cycles of the last copy's send
    if (f.low_mark[h.segment] == tready_low_cycles && f.copies[h.segment] > 0 && !f.lost &&
        packet_first_seen < f.last_copy_start[h.segment] + longint'(model.timeout) * 16 - 150) begin
      fail($sformatf("%s segment %0d sent again %0d cycles after the last copy, the timeout is %0d", f.name(), h.segment,
                     packet_first_seen - f.last_copy_start[h.segment], longint'(model.timeout) * 16));
    end
    f.last_copy_start[h.segment] = packet_first_seen;
    f.low_mark[h.segment]        = (tx_cycle - last_tready_low_tx >= 200) ? tready_low_cycles : -1;
    model.count_send(f, h, model.exact_retry, packet_first_seen);
    f.remote_has[h.segment]    = 1;
    f.last_copy_end[h.segment] = cycle;
    f.pending_since[h.segment] = NEVER;

    // remote node's acknowledgment
    delay = rtt_ns;
    drop  = 0;
    if (f.copies[h.segment] == 1 && $urandom_range(99) < drop_first_copy_pct) drop = 1;
    if ($urandom_range(99) < drop_pct) drop = 1;
    if (drop_page.exists(f.page_id) && f.copies[h.segment] == 1) drop = 1;
    if (late_ack.exists(f.page_id) && f.copies[h.segment] == 1) delay = late_ack[f.page_id];
    if (f.lost) drop = 0;
    if (hold_page.exists(f.page_id) && !f.lost) begin
      held_ack_t item;
      item.segment = h.segment;
      item.beat    = ack_beat(h.session, h.tag, h.segment, h.seq);
      page_held[f.page_id].push_back(item);
      return;
    end
    if (trace) note($sformatf("packet %s segment %0d retry %0d first seen %0d%s", f.name(), h.segment, h.retry,
                              packet_first_seen, drop ? ", ack dropped" : ""));
    if (drop) begin
      if (!f.lost && f.acked_at[h.segment] == NEVER) f.pending_since[h.segment] = cycle;
      return;
    end
    queue_ack(ack_beat(h.session, h.tag, h.segment, h.seq), delay);
  endfunction

  function automatic void status_packet(row_t beat, bit last);
    if (!last) fail("status packet without tx_tlast");
    // the registers as they were at some time since the request
    if (!model.identity_seen(beat[11:4], beat[27:12])) begin
      fail($sformatf("status packet engine %h node %h, registers %h %h", beat[11:4], beat[27:12], model.engine, model.node));
    end
    model.identity_history = {};
    model.identity_history.push_back({model.engine, model.node});
    if (beat[63:28] != '0 || beat[511:144] != '0) fail("status packet has bits set outside its fields");
    last_status = beat;
    status_seen++;
  endfunction

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic nanoseconds(real n);
    #(n);
  endtask

  // configuration after a core reset: session last, since it opens the egress
  bit [7:0]  session_number = 8'h20;
  bit [15:0] first_timeout  = 16'd256;

  task automatic configure(bit [15:0] timeout_units = 16'd256, bit session = 1);
    first_timeout = timeout_units;
    config_write(REG_TIMEOUT, timeout_units);
    config_write(REG_NODE, 32'h0000_b00c);
    config_write(REG_ENGINE, 32'h0000_005a);
    if (session) begin
      session_number = session_number + 8'd17;
      config_write(REG_SESSION, session_number);
    end
    while (!(config_queue.size() == 0 && !ack_offered)) @(posedge clk_core);
    nanoseconds(4);
  endtask

  // both resets from time 0, released together
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_tx_n   = 1'b0;
    nanoseconds(70);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;
    cycles(16);
  endtask

  // Transfers offered during a reset, for the first edge at which each ready
  // is high again: the configuration with a new session, a page, a query and
  // a release with no pin after a core reset, a status request after a
  // transport reset.
  function automatic void first_accesses(bit core, bit transport);
    if (core) begin
      session_number = session_number + 8'd17;
      config_write(REG_TIMEOUT, first_timeout);
      config_write(REG_NODE, 32'h0000_b00c);
      config_write(REG_ENGINE, 32'h0000_005a);
      config_write(REG_SESSION, session_number);
      schedule_one(make_page(1, CHANGE_HALF));
      void'(refault_async(pages[$].number));
      release_async($urandom_range(63));
    end
    if (transport) config_write(REG_STATUS, 0);
  endfunction

  // a reset pin falls; the bench drops what the logic will lose
  longint reset_core_start = 0;
  longint reset_tx_start = 0;

  function automatic void assert_reset(bit core, bit transport);
    if (core) begin
      foreach (ack_queue[i]) network_acks.push_back(ack_queue[i]);
      ack_queue = {};
      rst_core_n        = 1'b0;
      reset_core_start  = cycle;
      model.core_reset(cycle);
      evict_list        = {};
      shadow_list       = {};
      query_requests    = {};
      release_requests  = {};
      auto_release_tags = {};
      auto_release_due  = {};
      page_held.delete();
      hold_page.delete();
      late_ack.delete();
      drop_page.delete();
    end
    if (transport) begin
      rst_tx_n       = 1'b0;
      reset_tx_start = tx_cycle;
    end
  endfunction

  // each pin low for its minimum length: 64 edges of each clock
  task automatic finish_reset(bit core, bit transport);
    if (core) while (!(cycle >= reset_core_start + 8)) @(posedge clk_core);
    else while (!(tx_cycle >= reset_tx_start + 8)) @(posedge clk_core);
    first_accesses(core, transport);
    if (core) begin
      while (!(cycle >= reset_core_start + 64 && tx_cycle >= core_fall_tx_cycle + 64)) @(posedge clk_core);
      #0.01;
      rst_core_n = 1'b1;
    end
    if (transport) begin
      while (!(tx_cycle >= reset_tx_start + 64 && cycle >= tx_fall_core_cycle + 64)) @(posedge clk_core);
      #0.01;
      rst_tx_n = 1'b1;
    end
  endtask

  task automatic pulse_reset(bit core, bit transport, real offset_ns = 0.0);
    #(offset_ns);
    assert_reset(core, transport);
    @(posedge clk_core);
    @(posedge clk_tx);
    finish_reset(core, transport);
  endtask

  // wait until the ingress lists are empty and every frame is acknowledged
  task automatic drain(real limit_us = 60.0);
    realtime start;
    bit      done;
    start = $realtime;
    forever begin
      done = (evict_list.size() == 0 && shadow_list.size() == 0 && evict_offer == null && shadow_offer == null);
      foreach (model.frames[i]) begin
        wbe_frame f;
        f = model.frames[i];
        if (!f.aborted && (!f.ended || f.acked_early() == NEVER)) done = 0;
      end
      if (ack_queue.size() != 0 || held_acks.size() != 0 || query_pending.size() != 0 || query_requests.size() != 0) done = 0;
      if (auto_release_tags.size() != 0 || release_requests.size() != 0 || release_offered) done = 0;

      // an acknowledgment lost in a transport reset shows only as a later send
      if (last_tx_reset_cycle >= 0 && cycle < last_tx_reset_cycle + longint'(model.timeout) * 16 + SCAN_CYCLES + 1500) done = 0;
      if (done) break;
      if ($realtime - start > limit_us * 1000.0) begin
        foreach (model.frames[i]) begin
          wbe_frame f;
          f = model.frames[i];
          if (!f.aborted && (!f.ended || f.acked_early() == NEVER)) begin
            fail($sformatf("%s not complete: ended %0d, copies %0d/%0d/%0d/%0d, acked %0d/%0d/%0d/%0d", f.name(), f.ended,
                           f.copies[0], f.copies[1], f.copies[2], f.copies[3],
                           f.acked_at[0] != NEVER, f.acked_at[1] != NEVER, f.acked_at[2] != NEVER, f.acked_at[3] != NEVER));
          end
        end
        if (evict_list.size() != 0 || shadow_list.size() != 0) fail($sformatf("ingress did not take %0d beats", evict_list.size()));
        fail($sformatf("the engine did not drain within %0.0f us", limit_us));
        break;
      end
      cycles(32);
    end
    cycles(EFFECT_BOUND + 50);
  endtask

  // a status packet's counters against the model's ranges
  // one status packet; its counters in values
  task automatic read_status(output int values [5], output bit ok);
    int count_before;
    count_before = status_seen;
    config_write(REG_STATUS, 0);
    for (int k = 0; k < 2000 && status_seen == count_before; k++) cycles(16);
    ok = (status_seen != count_before);
    if (!ok) fail("no status packet for a status request");
    for (int c = 0; c < 5; c++) values[c] = last_status[64 + 16 * c +: 16];
  endtask

  task automatic check_status();
    string names [5];
    int    values [5];
    bit    ok;
    names  = '{"pairing", "stale ack", "bad release", "malformed", "retransmit"};
    model.count_retransmits();
    read_status(values, ok);
    if (!ok) return;
    for (int c = 0; c < 5; c++) begin
      int value;
      value = last_status[64 + 16 * c +: 16];
      if (value < model.count_min[c] || value > model.count_max[c]) begin
        fail($sformatf("status counter %s is %0d, expected %0d to %0d", names[c], value, model.count_min[c], model.count_max[c]));
      end else begin
        note($sformatf("status counter %s %0d (expected %0d to %0d)", names[c], value, model.count_min[c], model.count_max[c]));
      end
    end
  endtask

  // after a drain every page has left the engine
  task automatic check_all_released(int sample = 1000);
    int n;
    model.quiesce(cycle);
    n = 0;
    foreach (model.by_page[page]) begin
      answer_t a;
      if (n++ >= sample) break;
      refault(page, a);
    end
  endtask

  // wait for the next frame of a page to be seen complete in a packet
  task automatic wait_sent(wbe_page p, real limit_us = 20.0);
    realtime start;
    start = $realtime;
    forever begin
      foreach (model.frames[i]) begin
        if (model.frames[i].page_id == p.id && model.frames[i].end_late != NEVER) return;
      end
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("page %h was not sent", p.number));
        return;
      end
      cycles(8);
    end
  endtask

  function automatic wbe_frame frame_of(wbe_page p);
    wbe_frame f;
    f = null;
    foreach (model.frames[i]) if (model.frames[i].page_id == p.id) f = model.frames[i];
    return f;
  endfunction

  function automatic bit frame_ended(wbe_page p);
    wbe_frame f;
    f = frame_of(p);
    if (f == null) return 0;
    return f.ended;
  endfunction

  function automatic bit frame_aborted(wbe_page p);
    wbe_frame f;
    f = frame_of(p);
    if (f == null) return 0;
    return f.aborted;
  endfunction

  task automatic wait_first_beats(wbe_page p);
    while (frame_of(p) == null) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  // ==========================================================================
  // Remote node policies by page
  // ==========================================================================
  function automatic void release_page_acks(wbe_page p, int segment = -1, bit reverse = 0);
    held_ack_t keep [$];
    held_ack_t list [$];
    if (!page_held.exists(p.id)) return;
    list = page_held[p.id];
    if (reverse) list.reverse();
    foreach (list[i]) begin
      if (segment < 0 || list[i].segment == segment) queue_ack(list[i].beat, 0.0);
      else keep.push_back(list[i]);
    end
    page_held[p.id] = keep;
    if (segment < 0) hold_page.delete(p.id);
  endfunction

  function automatic void free_page_acks(wbe_page p, bit reverse = 0);
    release_page_acks(p, -1, reverse);
    hold_page.delete(p.id);
  endfunction

  // ==========================================================================
  // workload: page rate and the activity for power
  // ==========================================================================
  task automatic test_workload();
    wbe_page  single;
    int       per_tid;
    int       first;
    int       last;
    real      page_cycles;
    real      interval;
    longint   start_cycle;
    int       start_beats;
    int       lane_bits;

    configure();

    // one page alone: a lane takes 128 bits a cycle, so a beat every 4 cycles
    single = make_page(0, CHANGE_HALF);
    record_rate = 1;
    schedule_one(single);
    drain();
    interval = real'(evict_beat_cycle[63] - evict_beat_cycle[15]) / 48.0;
    note($sformatf("a lane alone takes a beat every %0.2f cycles", interval));

    // The bench may not reach inside the design, so the lane width is read
    // from the rate at which one lane alone takes a page's beats.
    lane_bits = int'(512 * 48 / (evict_beat_cycle[63] - evict_beat_cycle[15]));
    if (interval > 4.1) fail($sformatf("one lane takes a page beat every %0.2f cycles, above 4 for 128 bits", interval));
    evict_beat_cycle = {};

    // sustained load, four TIDs interleaved
    per_tid = (page_count > 0) ? page_count / 4 : 48;
    schedule_load(per_tid, CHANGE_HALF);
    background_query_period = 97;
    while (!(evict_list.size() == 0)) @(posedge clk_core);
    background_query_period = 0;
    drain();
    record_rate = 0;

    first = 64 * 16;
    last  = evict_beat_cycle.size() - 1 - 64 * 4;
    if (last <= first + 64 * 8) begin
      fail("too few pages for the rate figure");
    end else begin
      page_cycles = real'(evict_beat_cycle[last] - evict_beat_cycle[first]) * 64.0 / real'(last - first);
      $display("FIGURE page_cycles %0.2f", page_cycles);
    end
    $display("FIGURE lane_bits %0d", lane_bits);

    model.count_retransmits();
    if (model.count_min[CNT_RETRANSMIT] != 0) fail("segments were sent again under the workload");
    check_status();
    check_all_released(24);
  endtask

  // ==========================================================================
  // refault: fill, pins, releases, the last acknowledgment, two frames
  // ==========================================================================
  task automatic test_refault();
    wbe_page  p;
    wbe_page  q;
    wbe_page  x;
    wbe_frame f;
    wbe_frame g;
    answer_t  a;
    answer_t  b;
    answer_t  c;
    int       ids [$];
    int       held_tag;
    int       held_tags [$];
    int       sweep_hits;
    int       sweep_miss;

    configure();

    // --- queries before, during and after a page's fill (DR-1) ----------------
    p = make_page(0, CHANGE_HALF);
    auto_release_delay = 12;
    repeat (4) begin
      void'(refault_async(p.number));
      cycles(2);
    end
    schedule_one(p);
    wait_first_beats(p);
    while (frame_of(p).end_late == NEVER) begin
      void'(refault_async(p.number));
      cycles(3);
    end
    repeat (24) begin
      void'(refault_async(p.number));
      cycles(5);
    end
    drain();
    refault(p.number, a);
    if (a.hit) fail("page still found after its frame was acknowledged and released");

    // --- two pins, staggered releases around the last acknowledgment (DR-2) ----
    auto_release_delay = -1;
    p = make_page(1, CHANGE_HALF);
    hold_page[p.id] = 1;
    schedule_one(p);
    wait_sent(p);
    f = frame_of(p);
    while (!f.all_remote()) cycles(8);
    refault(p.number, a);
    refault(p.number, b);
    if (!(a.hit && a.rows != 0 && b.hit && b.rows != 0)) fail("a complete frame did not answer with rows");
    release_async(a.tag);
    cycles(20);
    release_page_acks(p);
    while (f.acked_early() == NEVER) cycles(4);
    cycles(EFFECT_BOUND);
    refault(p.number, c);
    if (!(c.hit && c.rows != 0)) fail("a frame with one pin left was released after its last acknowledgment");
    release_async(b.tag);
    cycles(9);
    release_async(c.tag);
    cycles(EFFECT_BOUND + 40);
    refault(p.number, a);
    if (a.hit) fail("a frame whose last pin was released still answers");

    // --- a release with no pin ---------------------------------------------------
    release_async(f.tag);
    release_async((f.tag + 17) % 64);
    cycles(8);

    // --- pin and release of one tag in the same cycle -----------------------------
    p = make_page(2, CHANGE_HALF);
    hold_page[p.id] = 1;
    schedule_one(p);
    wait_sent(p);
    f = frame_of(p);
    while (!f.all_remote()) cycles(8);
    refault(p.number, a);
    for (int d = -5; d <= 5; d++) begin
      ids = {};
      if (d >= 0) begin
        ids.push_back(refault_async(p.number));
        cycles(d);
        release_async(a.tag);
      end else begin
        release_async(a.tag);
        cycles(-d);
        ids.push_back(refault_async(p.number));
      end
      while (!(answers.exists(ids[0]))) @(posedge clk_core);
      cycles(10);
      if (f.pins != 1) fail($sformatf("pin count %0d after a pin and a release %0d cycles apart", f.pins, d));
    end

    // --- 63 pins hold off queries (DR-2) --------------------------------------------
    for (int k = 1; k < 63; k++) void'(refault_async(p.number));
    while (!(query_requests.size() == 0 && !query_offered && query_pending.size() == 0)) @(posedge clk_core);
    cycles(4);
    if (f.pins != 63) fail($sformatf("%0d pins after 63 hits", f.pins));
    if (refault_q_ready !== 1'b0) fail("refault_q_ready high with 63 pins outstanding");
    ids = {};
    ids.push_back(refault_async(p.number));
    cycles(30);
    if (answers.exists(ids[0])) fail("a query was accepted with 63 pins outstanding");
    release_async(a.tag);
    while (!(answers.exists(ids[0]))) @(posedge clk_core);
    for (int k = 0; k < 63; k++) release_async(a.tag);
    release_page_acks(p);
    drain();
    refault(p.number, a);
    if (a.hit) fail("page still found after all 63 pins were released");

    // --- a query in the cycle of the frame's last acknowledgment -----------------
    held_tags  = {};
    sweep_hits = 0;
    sweep_miss = 0;
    for (int d = -10; d <= 20; d++) begin
      wbe_page background [$];
      wbe_page list [$];
      p = make_page((d + 20) % 4, CHANGE_HALF);
      hold_page[p.id] = 1;
      list.push_back(p);
      for (int t = 1; t < 4; t++) begin
        x = make_page((d + 20 + t) % 4, (t == 1) ? CHANGE_FULL : CHANGE_HALF);
        background.push_back(x);
        list.push_back(x);
      end
      schedule(list);
      wait_sent(p);
      f = frame_of(p);
      while (!f.all_remote()) cycles(4);
      release_page_acks(p, 0);
      while (f.acked_at[0] == NEVER) cycles(1);

      // other frames come and go while the last round's frame is pinned
      foreach (background[i]) begin
        wait_sent(background[i]);
        refault(background[i].number, c);
        if (c.hit && c.rows != 0) release_async(c.tag);
      end
      foreach (held_tags[i]) release_async(held_tags[i]);
      held_tags = {};
      cycles(EFFECT_BOUND);

      // query d cycles after the last acknowledgment is offered
      ids = {};
      if (d >= 0) begin
        @(posedge clk_core);
        release_page_acks(p, 1);
        cycles(d);
        ids.push_back(refault_async(p.number));
      end else begin
        @(posedge clk_core);
        ids.push_back(refault_async(p.number));
        cycles(-d);
        release_page_acks(p, 1);
      end
      while (!(answers.exists(ids[0]))) @(posedge clk_core);
      a = answers[ids[0]];
      note($sformatf("query %0d cycles after the last ack: hit %0d rows %0d (ack accepted at %0d, query at %0d)",
                     d, a.hit, a.rows, f.acked_at[1], a.accepted));
      if (a.hit) sweep_hits++;
      else sweep_miss++;

      // a pinned frame keeps its tag and rows until released
      if (a.hit && a.rows != 0) begin
        cycles(EFFECT_BOUND);
        refault(p.number, b);
        if (!(b.hit && b.rows == a.rows && b.tag == a.tag && b.row == a.row)) fail("a pinned frame changed or left before its release");
        held_tags.push_back(a.tag);
        held_tags.push_back(b.tag);
      end
    end
    foreach (held_tags[i]) release_async(held_tags[i]);
    if (sweep_hits == 0 || sweep_miss == 0) fail($sformatf("the sweep around the last ack saw %0d hits and %0d misses, not both", sweep_hits, sweep_miss));
    drain();

    // --- two frames of one page (DR-10, DR-19, R2-2) --------------------------------
    p = make_page(0, CHANGE_HALF);
    hold_page[p.id] = 1;
    schedule_one(p);
    wait_sent(p);
    f = frame_of(p);
    while (!f.all_remote()) cycles(4);
    refault(p.number, a);
    held_tag = a.tag;

    // the newer frame binds in another lane while a page of TID 0 fills lane 0
    x = make_page(2, CHANGE_FULL);
    q = make_page(3, CHANGE_RANDOM, p.number);
    begin
      wbe_page list [$];
      list.push_back(x);
      list.push_back(q);
      schedule(list);
    end
    wait_first_beats(q);
    cycles(BIND_BOUND + 2);
    refault(x.number, c);
    refault(q.number, b);
    g = frame_of(q);
    if (!(b.hit && b.rows == 0)) fail($sformatf("a filling newer frame answered hit %0d rows %0d", b.hit, b.rows));
    if (b.hit && b.lane == f.lane) fail($sformatf("the newer frame took lane %0d of the frame in lane 0 while lane 0 had a page in progress", b.lane));
    while (g.end_early == NEVER) cycles(4);
    cycles(400);
    refault(q.number, c);
    if (c.hit && c.rows != 0) release_async(c.tag);
    if (c.hit && c.tag == held_tag) fail("a query answered from the older frame of a page");

    // the newer frame is held back until the older one is acknowledged
    cycles(600);
    if (g.first_seen != NEVER) fail("the newer frame of a page was sent before the older was acknowledged");
    release_page_acks(p);
    wait_sent(q);
    while (g.acked_early() == NEVER) cycles(4);
    cycles(EFFECT_BOUND + 40);
    refault(p.number, a);
    if (a.hit) fail($sformatf("a query hit tag %0d after the newer frame was freed while the older was pinned", a.tag));
    release_async(held_tag);
    drain();

    $display("FIGURE refault_cycles %0d", refault_latency_max);
    check_status();
    check_all_released();
  endtask

  // ==========================================================================
  // errors: pairing errors and aborts (DR-7, R2-3)
  // ==========================================================================
  task automatic test_errors();
    wbe_page  p;
    wbe_page  q;
    wbe_beat  b;
    answer_t  a;
    int       lanes [$];
    bit       seen_lane [4] = '{default: 0};
    int       position;

    configure();
    auto_release_delay = 10;

    for (int kind = 0; kind < 6; kind++) begin
      p = make_page(0, CHANGE_HALF);
      case (kind)
        0, 4: begin
          // early tlast
          p.lines = (kind == 0) ? 21 : 40;
          schedule_one(p);
        end
        1: begin
          // tlast on the eviction beat only, then a closing shadow beat
          schedule_one(p);
          shadow_list[$].last = 0;
          b = shadow_list[$].copy();
          b.last = 1;
          shadow_list.push_back(b);
        end
        2: begin
          // tlast on the shadow beat only, at line 30
          schedule_one(p);
          for (int i = 0; i < 33; i++) void'(shadow_list.pop_back());
          shadow_list[$].last = 1;
        end
        3, 5: begin
          // a shadow beat under another TID while that TID has a page in progress
          wbe_page list [$];
          q = make_page(1, CHANGE_HALF);
          list.push_back(p);
          list.push_back(q);
          position = shadow_list.size() + 2 * 20;
          schedule(list);
          shadow_list[position].tid = 1;
        end
      endcase
      note($sformatf("pairing error of kind %0d on page %h", kind, p.number));
      wait_first_beats(p);
      refault(p.number, a);
      if (a.hit && a.rows == 0 && a.lane != 0) fail($sformatf("the only page on an idle engine was bound to lane %0d", a.lane));
      while (!(evict_list.size() == 0 && shadow_list.size() == 0)) @(posedge clk_core);
      cycles(400);
    end

    // one page alone goes to lane 0 again
    p = make_page(0, CHANGE_HALF);
    schedule_one(p);
    wait_first_beats(p);
    cycles(BIND_BOUND + 1);
    refault(p.number, a);
    if (!(a.hit && a.rows == 0 && a.lane == 0)) fail($sformatf("after the aborts a lone page answered hit %0d rows %0d lane %0d", a.hit, a.rows, a.lane));
    drain();

    // normal traffic on every lane
    for (int round = 0; round < 3; round++) begin
      wbe_page list [$];
      for (int t = 0; t < 4; t++) list.push_back(make_page(t, CHANGE_HALF));
      schedule(list);
      foreach (list[i]) begin
        wait_first_beats(list[i]);
      end
      cycles(BIND_BOUND + 1);
      foreach (list[i]) begin
        refault(list[i].number, a);
        if (a.hit) seen_lane[a.lane] = 1;
      end
      drain();
    end
    foreach (seen_lane[l]) if (!seen_lane[l]) fail($sformatf("lane %0d took no page after the aborts", l));

    check_status();
    check_all_released();

  endtask

  // ==========================================================================
  // report_spacing: frame end and abort reports of one lane close together,
  // and of several lanes at once (interface specification, sections 7.6,
  // 10.1 and 10.3)
  // ==========================================================================
  // Page A's last slice fills its last data row and spills one word into
  // another, so its header row, and with it its frame end report, comes as
  // late as a page's end allows. Page B's second pair carries tlast on both
  // streams, so B's abort report follows A's frame end report by two cycles.
  function automatic wbe_page spill_page(int tid);
    wbe_page  p;
    bit [7:0] changed [64];
    p = make_page(tid, CHANGE_NONE);
    foreach (changed[i]) changed[i] = '0;
    changed[0]  = 8'h7f;
    changed[63] = 8'hc0;
    p.fill(changed);
    return p;
  endfunction

  // In each of the first tids TIDs, pairs of pages A and B back to back
  // (every third A followed by a second aborted page, so that two aborts of
  // a lane come five cycles apart), then an idle gap once the streams have
  // taken every beat.
  task automatic spacing_round(int tids, int pairs, int gap, ref wbe_page kept [$], ref wbe_page dropped [$]);
    wbe_page list [$];
    wbe_page p;
    for (int k = 0; k < pairs; k++) begin
      for (int t = 0; t < tids; t++) begin
        p = (k % 2 == 0) ? spill_page(t) : make_page(t, CHANGE_SPARSE);
        list.push_back(p);
        kept.push_back(p);
        p = make_page(t, CHANGE_SPARSE);
        p.lines = 2;
        list.push_back(p);
        dropped.push_back(p);
        if (k % 3 == 2) begin
          p = make_page(t, CHANGE_SPARSE);
          p.lines = 2;
          list.push_back(p);
          dropped.push_back(p);
        end
      end
    end
    schedule(list);
    wait_taken();
    cycles(gap);
  endtask

  // until the streams have taken every scheduled beat
  task automatic wait_taken(real limit_us = 20.0);
    realtime start;
    start = $realtime;
    while (!(evict_list.size() == 0 && shadow_list.size() == 0 && evict_offer == null && shadow_offer == null)) begin
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("the streams did not take %0d scheduled beats within %0.0f us", evict_list.size() + (evict_offer != null), limit_us));
        evict_list  = {};
        shadow_list = {};
        return;
      end
      @(posedge clk_core);
    end
  endtask

  // Every tag and every ring row is free: three fully changed frames fit in
  // each lane's ring, and 64 frames with their acknowledgments held take
  // all 64 tags, while pages aborted in between take tags up to the last.
  task automatic credits_back();
    wbe_page  list [$];
    wbe_page  load [$];
    wbe_frame held [$];
    bit       tag_used [64];
    int       tags_used;
    int       ended;
    int       first_frame;
    longint   beats;
    realtime  start;

    hold_acks = 1;
    first_frame = model.frames.size();
    schedule_load(5, CHANGE_FULL);
    do begin
      beats = evict_beats;
      cycles(1500);
    end while (evict_beats != beats);
    ended = 0;
    for (int i = first_frame; i < model.frames.size(); i++) if (model.frames[i].ended) ended++;
    note($sformatf("%0d fully changed frames fit in the rings", ended));
    if (ended != 12) fail($sformatf("%0d fully changed frames fit in the rings, 12 (3 per lane) when every row is free", ended));
    release_held_acks();
    drain();

    // Each held page follows an aborted page of its TID: as the held
    // frames take the low tags, the aborted pages bind to ever higher ones,
    // up to the last free tag.
    first_frame = model.frames.size();
    for (int k = 0; k < 16; k++) begin
      for (int t = 0; t < 4; t++) begin
        wbe_page p;
        p = make_page(t, CHANGE_SPARSE);
        p.lines = 2;
        list.push_back(p);
        load.push_back(make_page(t, CHANGE_SPARSE));
        hold_page[load[$].id] = 1;
        list.push_back(load[$]);
      end
    end
    schedule(list);
    start = $realtime;
    do begin
      cycles(64);
      held = {};
      for (int i = first_frame; i < model.frames.size(); i++) begin
        if (!model.frames[i].aborted && model.frames[i].ended && model.frames[i].all_remote()) held.push_back(model.frames[i]);
      end
    end while (held.size() < 64 && $realtime - start < 20000.0);
    foreach (tag_used[t]) tag_used[t] = 0;
    foreach (held[i]) if (held[i].tag >= 0) tag_used[held[i].tag] = 1;
    tags_used = 0;
    foreach (tag_used[t]) tags_used += tag_used[t];
    note($sformatf("%0d frames sent with their acknowledgments held, holding %0d tags", held.size(), tags_used));
    if (held.size() != 64 || tags_used != 64) fail($sformatf("%0d frames were sent holding %0d tags, 64 and 64 when every tag is free", held.size(), tags_used));
    foreach (load[i]) free_page_acks(load[i]);
    drain();
  endtask

  task automatic test_report_spacing();
    wbe_page kept [$];
    wbe_page dropped [$];
    wbe_frame f;

    configure(16'hffff);
    auto_release_delay = 10;
    for (int tids = 1; tids <= 4; tids += 3) begin
      // one pair at idle gaps from 0 to 75 cycles in steps of 5, each
      // residue modulo 4 four times
      for (int gap = 0; gap < 78 && model.errors == 0; gap += 5) spacing_round(tids, 1, gap, kept, dropped);
      // six pairs back to back, each pattern of whole and aborted pages
      // once, at gaps of 0, 21, 42 and 63 cycles, one of each residue
      // modulo 4
      for (int gap = 0; gap < 78 && model.errors == 0; gap += 21) spacing_round(tids, 6, gap, kept, dropped);
      note($sformatf("pairs of pages in %0d TIDs offered", tids));
    end
    // only aborted pages in four TIDs: bindings as fast as the tag pool
    // gives tags hold the removal slot, and the aborts wait for it
    for (int round = 0; round < 3 && model.errors == 0; round++) begin
      wbe_page list [$];
      wbe_page p;
      for (int k = 0; k < 48; k++) begin
        p = make_page(k % 4, CHANGE_SPARSE);
        p.lines = 2 + (k / 4 + round) % 3;
        list.push_back(p);
        dropped.push_back(p);
      end
      p = spill_page(round);
      list.push_back(p);
      kept.push_back(p);
      schedule(list);
      wait_taken();
      cycles(300);
    end
    drain(40.0);

    foreach (kept[i]) begin
      f = frame_of(kept[i]);
      if (f == null || f.aborted || !f.ended || f.acked_early() == NEVER) begin
        fail($sformatf("page %h, a whole page before an aborted one, was not sent and acknowledged", kept[i].number));
      end
    end
    foreach (dropped[i]) begin
      if (!frame_aborted(dropped[i])) fail($sformatf("page %h, closed at its second pair, was not aborted", dropped[i].number));
    end
    note($sformatf("%0d pages sent, %0d aborted", kept.size(), dropped.size()));
    if (model.errors == 0) credits_back();
    check_status();
    check_all_released();
  endtask

  // ==========================================================================
  // egress: segments ready in every lane at once (DR-3)
  // ==========================================================================
  task automatic test_egress();
    wbe_page list [$];
    int      kinds [4];

    // frames complete in all four lanes while no session is set
    configure(16'd256, 0);
    kinds = '{CHANGE_FULL, CHANGE_HALF, CHANGE_RANDOM, CHANGE_FULL};
    for (int k = 0; k < 2; k++) for (int t = 0; t < 4; t++) list.push_back(make_page(t, kinds[(t + k) % 4]));
    list.push_back(make_page(0, CHANGE_NONE));
    list.push_back(make_page(1, CHANGE_SPARSE));
    schedule(list);
    while (!(evict_list.size() == 0 && shadow_list.size() == 0)) @(posedge clk_core);
    cycles(1500);
    if (packets_seen != 0) fail("segments left before a session was set");
    session_number = session_number + 8'd17;
    config_write(REG_SESSION, session_number);
    drain();

    // Transport stopped while frames complete, then taken at full rate.
    // Status requests wait in the decoder while the egress is full, and the
    // acknowledgment stream behind them fills its FIFO, once with each read
    // position modulo 4. Each kind of beat behind them has its own effect on
    // the counters, so a beat lost or read twice shows in them.
    for (int round = 0; round < 4; round++) begin
      tready_low_until = $realtime + 900.0;
      schedule_load((round == 0) ? 2 : 1, CHANGE_FULL);
      cycles(500);
      while ((ack_accepts + ack_offered + config_queue.size()) % 4 != round) raw_beat(config_beat(REG_ENGINE, 32'h0000_005a), 1'b1);
      repeat (3) config_write(REG_STATUS, 0);
      for (int k = 0; k < 80; k++) begin
        case (k % 3)
          0:       raw_beat(ack_beat(session_number + 8'd3, 6'(k % 64), 0, 8'd0), 1'b1);   // stale
          1:       raw_beat(64'h0000_0000_0000_0007, 1'b1);                                 // unknown kind
          default: raw_beat(config_beat(REG_ENGINE, 32'h0000_005a), 1'b1);                  // counted nowhere
        endcase
      end
      drain();
    end

    // random transport readiness with a status request in the middle
    tready_pct = 40;
    schedule_load(3, CHANGE_RANDOM);
    cycles(300);
    config_write(REG_STATUS, 0);
    drain();
    tready_pct = 100;

    check_status();
    check_all_released();
  endtask

  // ==========================================================================
  // ring_full: fully changed pages with acknowledgments held (DR-4)
  // ==========================================================================
  task automatic test_ring_full();
    longint  beats;
    int      ended;
    int      sent;
    answer_t a;

    configure(16'hffff);
    hold_acks = 1;
    schedule_load(5, CHANGE_FULL);
    do begin
      beats = evict_beats;
      cycles(1500);
    end while (evict_beats != beats);

    ended = 0;
    sent  = 0;
    foreach (model.frames[i]) begin
      if (model.frames[i].ended) ended++;
      if (model.frames[i].ended && model.frames[i].all_remote()) sent++;
    end
    note($sformatf("ring full: %0d frames complete, %0d sent, %0d beats taken", ended, sent, evict_beats));
    if (ended != 12) fail($sformatf("%0d fully changed frames fit in the rings, the specification gives 12 (3 per lane)", ended));
    if (sent != ended) fail($sformatf("only %0d of %0d complete frames were sent", sent, ended));

    // learn the rows of every held frame; none may overlap
    auto_release_delay = 5;
    foreach (model.frames[i]) begin
      if (model.frames[i].ended) refault(model.frames[i].page_number, a);
    end
    cycles(20);
    release_held_acks();
    drain();
    every_tag_held();
    order_wave(0);
    order_wave(1);
    reuse_wave();
    high_low_wave();
    abort_wave();
    same_page_chains();
    check_status();
    check_all_released();

  endtask

  // wait until each page of a list has a complete frame, and a sent one
  // unless it waits for an older frame of its page
  task automatic wait_ended(wbe_page list [$], bit sent, real limit_us = 30.0);
    realtime start;
    bit      done;
    start = $realtime;
    do begin
      cycles(32);
      done = 1;
      foreach (list[i]) begin
        wbe_frame f;
        f = frame_of(list[i]);
        if (f == null) done = 0;
        else if (!f.ended || (sent && !f.aborted && !f.all_remote())) done = 0;
      end
    end while (!done && $realtime - start < limit_us * 1000.0);
    if (!done) fail($sformatf("the pages of a wave were not all %s within %0.0f us", sent ? "sent" : "complete", limit_us));
  endtask

  // Sixty-four held frames in binding order, where pairs of neighbours
  // share a page: with tags taken in binding order, the older frame of each
  // pair is at the lower tag. Each query answers from the newer frame.
  task automatic order_wave(int offset);
    wbe_page wave [$];
    answer_t a;
    auto_release_delay = 10;
    for (int k = 0; k < 64; k++) begin
      bit newer;
      newer = (k >= 1) && ((k - offset) % 2 == 1) && (k - offset >= 1);
      wave.push_back(make_page(k % 4, CHANGE_SPARSE, newer ? int'(wave[k - 1].number) : -1));
      hold_page[wave[$].id] = 1;
    end
    schedule(wave);
    wait_ended(wave, 0);
    cycles(BIND_BOUND + 4);
    for (int k = 0; k < 64; k++) void'(refault_async(wave[k].number));
    while (query_requests.size() != 0 || query_offered || query_pending.size() != 0) @(posedge clk_core);
    while (query_requests.size() != 0 || query_offered || query_pending.size() != 0) @(posedge clk_core);
    cycles(600);
    foreach (wave[k]) free_page_acks(wave[k], k % 2);
    drain();
  endtask

  // Sixty-four held frames, of which those of lanes 2 and 3 are then
  // acknowledged and released while lanes 0 and 1 hold theirs: frames of
  // neighbouring tags go while the others must still answer. Pages offered
  // again take the freed tags while their older frames hold the others.
  task automatic reuse_wave();
    wbe_page  wave [$];
    wbe_page  kept [$];
    wbe_page  again [$];
    wbe_frame f;
    auto_release_delay = 10;
    for (int k = 0; k < 64; k++) begin
      wave.push_back(make_page(k % 4, CHANGE_SPARSE));
      hold_page[wave[$].id] = 1;
    end
    schedule(wave);
    wait_ended(wave, 1);
    foreach (wave[k]) void'(refault_async(wave[k].number));
    while (query_requests.size() != 0 || query_offered || query_pending.size() != 0) @(posedge clk_core);
    foreach (wave[k]) begin
      f = frame_of(wave[k]);
      if (f.lane >= 2) free_page_acks(wave[k]);
      else kept.push_back(wave[k]);
    end
    cycles(EFFECT_BOUND + 100);
    foreach (kept[k]) void'(refault_async(kept[k].number));
    for (int m = 0; m < kept.size(); m++) again.push_back(make_page(m % 4, CHANGE_SPARSE, kept[(m * 7 + 3) % kept.size()].number));
    schedule(again);
    wait_ended(again, 0);
    cycles(BIND_BOUND + 4);
    foreach (again[m]) void'(refault_async(again[m].number));
    while (query_requests.size() != 0 || query_offered || query_pending.size() != 0) @(posedge clk_core);
    cycles(400);
    foreach (wave[k]) free_page_acks(wave[k]);
    drain();
  endtask

  // Sixty-four held frames, of which the thirty-two bound first are then
  // acknowledged. Pages offered again take their tags, 0 to 31 when tags
  // are taken lowest first, while their older frames hold tags 32 to 63 in
  // another order.
  task automatic high_low_wave();
    wbe_page  wave [$];
    wbe_page  again [$];
    wbe_frame f;
    auto_release_delay = 10;
    for (int k = 0; k < 64; k++) begin
      wave.push_back(make_page(k % 4, CHANGE_SPARSE));
      hold_page[wave[$].id] = 1;
    end
    schedule(wave);
    wait_ended(wave, 1);
    for (int k = 0; k < 32; k++) free_page_acks(wave[k]);
    for (int m = 0; m < 32; m++) begin
      f = model.by_tag[32 + (m + 3) % 32];
      if (f == null) continue;
      if (!f.aborted && f.id >= frame_of(wave[32]).id) again.push_back(make_page(m % 4, CHANGE_SPARSE, f.page_number));
    end
    schedule(again);
    wait_ended(again, 0);
    cycles(BIND_BOUND + 4);
    foreach (again[m]) void'(refault_async(again[m].number));
    for (int k = 32; k < 64; k++) void'(refault_async(wave[k].number));
    while (query_requests.size() != 0 || query_offered || query_pending.size() != 0) @(posedge clk_core);
    cycles(400);
    foreach (wave[k]) free_page_acks(wave[k]);
    drain();
  endtask

  // An aborted page before each held page: aborts and bindings at every
  // tag while older frames of the lane are held; then every frame goes.
  task automatic abort_wave();
    wbe_page wave [$];
    wbe_page kept [$];
    auto_release_delay = 10;
    for (int k = 0; k < 64; k++) begin
      wave.push_back(make_page(k % 4, CHANGE_SPARSE));
      wave[$].lines = 3 + k % 5;
      wave.push_back(make_page(k % 4, CHANGE_SPARSE));
      hold_page[wave[$].id] = 1;
      kept.push_back(wave[$]);
    end
    schedule(wave);
    wait_ended(kept, 1, 40.0);
    foreach (kept[k]) void'(refault_async(kept[k].number));
    cycles(200);
    foreach (kept[k]) release_page_acks(kept[k]);
    drain();
  endtask

  // Chains of frames of one page: the oldest frame released while a newer
  // one fills, a middle frame released while the oldest is pinned and the
  // newest fills, and a newest frame aborted before another binds.
  task automatic same_page_chains();
    wbe_page  p;
    wbe_page  q;
    wbe_page  r;
    wbe_page  list [$];
    wbe_beat  evict_last;
    wbe_beat  shadow_last;
    answer_t  a;
    int       pinned;

    // oldest released while the newer frame fills
    auto_release_delay = -1;
    p = make_page(0, CHANGE_SPARSE);
    q = make_page(0, CHANGE_SPARSE, p.number);
    schedule_one(p);
    schedule_one(q);
    evict_last  = evict_list.pop_back();
    shadow_last = shadow_list.pop_back();
    wait_sent(p);
    while (frame_of(p).acked_early() == NEVER) cycles(8);
    cycles(EFFECT_BOUND);
    evict_list.push_back(evict_last);
    shadow_list.push_back(shadow_last);
    wait_sent(q);
    drain();

    // middle frame released while the oldest is pinned and the newest fills
    p = make_page(0, CHANGE_SPARSE);
    list = {};
    list.push_back(p);
    list.push_back(make_page(1, CHANGE_SPARSE));
    schedule(list);
    wait_sent(p);
    while (frame_of(p).acked_early() == NEVER) cycles(8);
    refault(p.number, a);
    pinned = a.tag;
    if (!(a.hit && a.rows != 0)) fail("an acknowledged frame did not answer with rows");
    list = {};
    list.push_back(make_page(0, CHANGE_SPARSE));
    q = make_page(1, CHANGE_SPARSE, p.number);
    r = make_page(2, CHANGE_SPARSE, p.number);
    list.push_back(q);
    list.push_back(r);
    schedule(list);
    evict_last  = evict_list.pop_back();
    shadow_last = shadow_list.pop_back();
    wait_sent(q);
    while (frame_of(q).acked_early() == NEVER) cycles(8);
    cycles(EFFECT_BOUND);
    evict_list.push_back(evict_last);
    shadow_list.push_back(shadow_last);
    wait_sent(r);
    release_async(pinned);
    drain();

    // newest frame aborted: the next frame of the page waits for the oldest
    p = make_page(0, CHANGE_SPARSE);
    hold_page[p.id] = 1;
    schedule_one(p);
    wait_sent(p);
    q = make_page(1, CHANGE_SPARSE, p.number);
    q.lines = 6;
    schedule_one(q);
    while (!frame_aborted(q)) cycles(8);
    cycles(EFFECT_BOUND);
    r = make_page(2, CHANGE_SPARSE, p.number);
    schedule_one(r);
    while (!frame_ended(r)) cycles(8);
    cycles(1500);
    if (frame_of(r).first_seen != NEVER) fail("a frame was sent while an older frame of its page waited for acknowledgment");
    release_page_acks(p);
    drain();
  endtask

  // ==========================================================================
  // same_page_interleave: frames of one page that end out of binding order
  // ==========================================================================
  function automatic void push_lines(wbe_page p, int first, int last);
    for (int line = first; line <= last; line++) begin
      evict_list.push_back(page_beat(p, line, 0));
      shadow_list.push_back(page_beat(p, line, 1));
    end
  endfunction

  // lines 1 to 63 of the pages, beat by beat
  function automatic void push_rest(wbe_page list [$]);
    for (int line = 1; line < 64; line++) foreach (list[i]) push_lines(list[i], line, line);
  endfunction

  // Every frame of the pages was sent and acknowledged; the copy that the
  // remote node keeps of a page is from its frame whose last pair was
  // accepted last.
  task automatic check_last_ended(wbe_page list [$]);
    foreach (list[i]) begin
      wbe_frame last;
      wbe_frame latest;
      bit       missing;
      last   = null;
      latest = null;
      missing = 0;
      foreach (model.frames[k]) begin
        wbe_frame f;
        f = model.frames[k];
        if (f.page_number != list[i].number || f.aborted) continue;
        if (!f.ended || f.first_seen == NEVER || f.acked_early() == NEVER) begin
          fail($sformatf("%s was not sent and acknowledged", f.name()));
          missing = 1;
          continue;
        end
        if (last == null || f.end_early > last.end_early) last = f;
        if (latest == null || f.first_seen > latest.first_seen) latest = f;
      end
      if (missing) continue;
      if (last == null) begin
        fail($sformatf("page %h has no frame", list[i].number));
      end else if (latest != last) begin
        fail($sformatf("page %h: the remote node keeps %s, sent last, not %s, ended last", list[i].number,
                       latest.name(), last.name()));
      end
    end
  endtask

  // Pages X, Y and Z start with one pair each on the given TIDs; the filler
  // TID sends all of the newer frames of those pages, then eight pages
  // with half their lines changed; then the older frames' other lines
  // follow, beat by beat. Queries of the pages run throughout.
  task automatic interleave_round(int older_tids [$], int filler_tid, int newer_count [$], bit sequential);
    wbe_page older [$];
    wbe_page newer [$];
    wbe_page checked [$];
    for (int i = 0; i < older_tids.size(); i++) begin
      older.push_back(make_page(older_tids[i], CHANGE_HALF));
      checked.push_back(older[i]);
      push_lines(older[i], 0, 0);
    end
    for (int i = 0; i < older_tids.size(); i++) begin
      for (int n = 0; n < newer_count[i]; n++) begin
        newer.push_back(make_page(filler_tid, CHANGE_HALF, older[i].number));
        push_lines(newer[$], 0, 63);
      end
    end
    for (int k = 0; k < 8; k++) push_lines(make_page(filler_tid, CHANGE_HALF), 0, 63);
    if (sequential) begin
      foreach (older[i]) push_lines(older[i], 1, 63);
    end else begin
      push_rest(older);
    end
    for (int k = 0; k < 12; k++) begin
      cycles(150);
      foreach (older[i]) void'(refault_async(older[i].number));
    end
    drain(40.0);
    check_last_ended(checked);
    foreach (older[i]) void'(refault_async(older[i].number));
    while (query_requests.size() != 0 || query_offered || query_pending.size() != 0) @(posedge clk_core);
  endtask

  // Three frames of one page: the first pair of the oldest by binding,
  // then that of the next, then the whole newest, eight pages, and the
  // rest of the two older frames one after the other.
  task automatic three_frames_round();
    wbe_page first;
    wbe_page second;
    wbe_page third;
    wbe_page checked [$];
    first  = make_page(0, CHANGE_HALF);
    second = make_page(1, CHANGE_HALF, first.number);
    third  = make_page(2, CHANGE_HALF, first.number);
    checked.push_back(first);
    push_lines(first, 0, 0);
    push_lines(second, 0, 0);
    push_lines(third, 0, 63);
    for (int k = 0; k < 8; k++) push_lines(make_page(2, CHANGE_HALF), 0, 63);
    push_lines(second, 1, 63);
    push_lines(first, 1, 63);
    for (int k = 0; k < 12; k++) begin
      cycles(150);
      void'(refault_async(first.number));
    end
    drain(40.0);
    check_last_ended(checked);
  endtask

  task automatic test_same_page_interleave();
    configure();
    auto_release_delay = 30;

    // the input of the report: X, Y, Z on TIDs 0, 2, 3, TID 1 sends all of X
    interleave_round('{0, 2, 3}, 1, '{1, 0, 0}, 0);
    if (model.errors != 0) return;

    // the older frame by binding on another TID, each page with a newer frame
    interleave_round('{2, 0, 1}, 3, '{1, 1, 1}, 0);
    if (model.errors != 0) return;

    // two pages with newer frames, the older frames' rest one after the other
    interleave_round('{3, 1}, 0, '{1, 1}, 1);
    if (model.errors != 0) return;

    // three frames of one page
    three_frames_round();
    if (model.errors != 0) return;

    check_status();
    check_all_released(64);
  endtask

  // ==========================================================================
  // Per-tag steps
  // ==========================================================================
  // Queries of frames that are being written, one every 16 cycles; pins
  // that such a query may still take are released.
  task automatic fill_queries(int first_frame, int count);
    int saved;
    saved = auto_release_delay;
    auto_release_delay = 10;
    repeat (count) begin
      wbe_frame filling [$];
      cycles(16);
      for (int i = first_frame; i < model.frames.size(); i++) begin
        if (!model.frames[i].ended && !model.frames[i].aborted) filling.push_back(model.frames[i]);
      end
      if (filling.size() > 0) void'(refault_async(filling[$urandom_range(filling.size() - 1)].page_number));
    end
    auto_release_delay = saved;
  endtask

  // For each complete frame, count pins and then as many releases, so the
  // pin count of its tag passes every value up to count and back to 0.
  task automatic pin_walk(wbe_frame list [$], int count);
    int saved;
    saved = auto_release_delay;
    auto_release_delay = -1;
    foreach (list[i]) begin
      wbe_frame f;
      int       ids [$];
      f = list[i];
      if (!f.ended || f.aborted) continue;
      for (int k = 0; k < count; k++) ids.push_back(refault_async(f.page_number));
      foreach (ids[k]) while (!answers.exists(ids[k])) @(posedge clk_core);
      foreach (ids[k]) begin
        answer_t a;
        a = answers[ids[k]];
        if (a.hit && a.rows != 0) release_async(a.tag);
        else fail($sformatf("%s answered hit %0d rows %0d to a query of its pin walk", f.name(), a.hit, a.rows));
      end
    end
    while (release_requests.size() != 0 || release_offered) @(posedge clk_core);
    cycles(8);
    auto_release_delay = saved;
  endtask

  // Acknowledgments of the next sequence number, and of the first segment
  // index that the frame does not have, are stale at every tag.
  function automatic void stale_acks(wbe_frame list [$]);
    foreach (list[i]) begin
      wbe_frame f;
      f = list[i];
      if (f.tag < 0 || f.seq < 0 || !f.ended || f.aborted) continue;
      queue_ack(ack_beat(session_number, 6'(f.tag), 2'd0, 8'(f.seq + 1)), 0.0);
      if (f.segments < 4) queue_ack(ack_beat(session_number, 6'(f.tag), 2'(f.segments), 8'(f.seq)), 0.0);
    end
  endfunction

  // Every tag held by a frame whose acknowledgments the remote keeps.
  // The eight oldest are then acknowledged, so that pages offered again bind
  // to reused low tags while their older frames still hold high tags.
  task automatic every_tag_held();
    wbe_page  load [$];
    wbe_page  again [$];
    wbe_frame held [$];
    wbe_frame f;
    answer_t  a;
    bit       tag_used [64];
    int       tags_used;
    int       pinned [$];
    int       first_frame;
    realtime  start;

    auto_release_delay = -1;
    first_frame = model.frames.size();
    // two fully changed frames in each lane, among the highest tags
    for (int k = 0; k < 16; k++) begin
      for (int t = 0; t < 4; t++) begin
        load.push_back(make_page(t, (k == 12 || k == 15) ? CHANGE_FULL : CHANGE_SPARSE));
        hold_page[load[$].id] = 1;
      end
    end
    schedule(load);
    start = $realtime;
    do begin
      fill_queries(first_frame, 4);
      held = {};
      for (int i = first_frame; i < model.frames.size(); i++) begin
        if (model.frames[i].ended && model.frames[i].all_remote()) held.push_back(model.frames[i]);
      end
    end while (held.size() < 64 && $realtime - start < 20000.0);
    if (held.size() != 64) fail($sformatf("%0d of 64 frames were built and sent", held.size()));

    foreach (tag_used[t]) tag_used[t] = 0;
    foreach (held[i]) if (held[i].tag >= 0) tag_used[held[i].tag] = 1;
    tags_used = 0;
    foreach (tag_used[t]) tags_used += tag_used[t];
    note($sformatf("%0d frames sent, holding %0d tags", held.size(), tags_used));
    if (tags_used != 64) fail($sformatf("64 frames held %0d tags", tags_used));

    // stale acknowledgments and a walk of the pin count at every tag
    stale_acks(held);
    pin_walk(held, 33);

    // pages of the frames at tags 24 to 27, then 20 to 23, wait for a tag
    // (section 3.3)
    for (int k = 0; k < 8; k++) begin
      int t;
      t = 24 - 4 * (k / 4) + k % 4;
      if (model.by_tag[t] != null) again.push_back(make_page(again.size() % 4, CHANGE_SPARSE, model.by_tag[t].page_number));
    end
    schedule(again);
    cycles(400);
    if (evict_tready !== 1'b0 || shadow_tready !== 1'b0) fail("a ready output is high while every tag is held");

    // the eight oldest frames go, and their tags bind the waiting pages
    auto_release_delay = 10;
    for (int i = 0; i < 8 && i < held.size(); i++) release_page_acks(pages[held[i].page_id]);
    start = $realtime;
    foreach (again[i]) begin
      while (!(frame_of(again[i]) != null && frame_of(again[i]).ended) && $realtime - start < 20000.0) cycles(8);
    end
    foreach (again[i]) begin
      refault(again[i].number, a);
      note($sformatf("page %h offered again answers tag %0d lane %0d rows %0d", again[i].number, a.tag, a.lane, a.rows));
    end

    // overlapping pins on the frames at tags 8 to 39
    auto_release_delay = 100;
    for (int t = 8; t < 40; t++) begin
      f = model.by_tag[t];
      if (f != null && f.ended && !f.aborted) refault(f.page_number, a);
    end

    // pins that hold the frames at tags 48 to 63 past their acknowledgments
    auto_release_delay = -1;
    pinned = {};
    for (int t = 48; t < 64; t++) begin
      f = model.by_tag[t];
      if (f != null && f.ended && !f.aborted) begin
        refault(f.page_number, a);
        if (a.hit && a.rows != 0) pinned.push_back(a.tag);
      end
    end
    // the remote acknowledges the segments of these frames last first
    foreach (load[i]) release_page_acks(load[i], -1, 1);
    start = $realtime;
    for (int i = first_frame; i < model.frames.size(); i++) begin
      while (model.frames[i].acked_early() == NEVER && $realtime - start < 20000.0) cycles(8);
    end
    cycles(EFFECT_BOUND);

    // Every acknowledgment came within the timeout, so no segment goes
    // again, even once a short timeout has passed.
    config_write(REG_TIMEOUT, 32'd16);
    cycles(16 * 16 + SCAN_CYCLES + 400);
    model.count_retransmits();
    if (model.count_min[CNT_RETRANSMIT] != 0) fail("a segment acknowledged within the timeout was sent again");
    auto_release_delay = 10;
    foreach (pinned[i]) release_async(pinned[i]);
    drain();
  endtask

  // ==========================================================================
  // retransmit: timeouts, late and stale acknowledgments (DR-11, DR-17, R2-1)
  // ==========================================================================
  task automatic test_retransmit();
    wbe_page  p;
    wbe_page  q;
    wbe_frame f;
    answer_t  a;
    real      timeout_ns;
    int       status_before [5];
    int       status_after [5];
    int       stale_sent;
    int       late_before;
    bit       ok;

    configure(16'd16);
    model.precise_release = 0;
    timeout_ns = 16.0 * 16.0 * period_ns;

    // transport held low past the timeout: segments time out in the FIFO
    tready_low_until = $realtime + 2500.0;
    schedule_load(1, CHANGE_HALF);
    drain();
    model.count_retransmits();
    if (model.count_min[CNT_RETRANSMIT] == 0) fail("no segment went again while tx_tready was held past the timeout");

    // dropped acknowledgments
    drop_first_copy_pct = 50;
    schedule_load(2, CHANGE_HALF);
    drain();
    drop_first_copy_pct = 0;

    // late acknowledgment while a retransmission waits (R2-1)
    late_before = model.late_copies;
    for (int k = 0; k < 16; k++) begin
      wbe_page list [$];
      p = make_page(k % 4, CHANGE_HALF);
      late_ack[p.id] = timeout_ns - 60.0 + 20.0 * k;
      list.push_back(p);
      list.push_back(make_page((k + 1) % 4, CHANGE_RANDOM));
      list.push_back(make_page((k + 2) % 4, CHANGE_SPARSE));
      schedule(list);
      cycles(150);
    end
    drain();

    note($sformatf("%0d copies left after their segment was acknowledged", model.late_copies - late_before));
    if (model.late_copies == late_before) fail("no acknowledgment arrived while its segment's retransmission waited");

    // two frames of one page with a retransmission between them (DR-19)
    p = make_page(0, CHANGE_HALF);
    drop_page[p.id] = 1;
    q = make_page(1, CHANGE_FULL, p.number);
    begin
      wbe_page list [$];
      list.push_back(p);
      list.push_back(q);
      schedule(list);
    end
    drain();

    retransmit_every_tag();

    // stale and malformed beats at a quiet moment
    p = make_page(2, CHANGE_HALF);
    hold_page[p.id] = 1;
    schedule_one(p);
    wait_sent(p);
    f = frame_of(p);
    while (!f.all_remote()) cycles(4);
    release_page_acks(p, 0);
    while (f.acked_at[0] == NEVER) cycles(4);
    cycles(50);
    read_status(status_before, ok);
    stale_sent = 3;
    queue_ack(ack_beat(session_number, f.tag, 0, f.seq), 0.0);                  // repeat, not counted
    queue_ack(ack_beat(session_number, f.tag, 1, (f.seq + 1) % 256), 0.0);      // wrong seq
    queue_ack(ack_beat(session_number + 8'd1, f.tag, 1, f.seq), 0.0);           // wrong session
    queue_ack(ack_beat(session_number, f.tag, 3, f.seq), 0.0);                  // no such segment
    cycles(100);
    begin
      int free_tag;
      free_tag = (f.tag + 32) % 64;
      if (model.by_tag[free_tag] == null || model.by_tag[free_tag].gone_late != NEVER || model.by_tag[free_tag].acked_early() != NEVER) begin
        queue_ack(ack_beat(session_number, 6'(free_tag), 0, 8'd200), 0.0);      // tag without a frame
        stale_sent++;
      end
    end
    raw_beat(ack_beat(session_number, f.tag, 1, f.seq), 1'b0);                   // malformed: dropped with its packet
    raw_beat(config_beat(REG_SESSION, 32'h77), 1'b1);
    raw_beat(64'h0000_0000_0000_0007, 1'b1);                                     // unknown kind
    raw_beat(config_beat(9, 32'h1), 1'b1);                                       // unassigned address
    cycles(400);
    read_status(status_after, ok);
    if (status_after[CNT_STALE] - status_before[CNT_STALE] != stale_sent) begin
      fail($sformatf("%0d stale acknowledgments counted for %0d sent", status_after[CNT_STALE] - status_before[CNT_STALE], stale_sent));
    end
    if (status_after[CNT_MALFORMED] - status_before[CNT_MALFORMED] != 3) begin
      fail($sformatf("%0d malformed packets counted for 3 sent", status_after[CNT_MALFORMED] - status_before[CNT_MALFORMED]));
    end
    if (f.acked_at[1] != NEVER) fail("the model took an acknowledgment from a malformed packet");
    release_page_acks(p);
    drain();

    check_status();
    check_all_released();
  endtask

  // Rounds of twelve fully changed frames (four segments each) whose
  // acknowledgments wait past the short timeout, behind held one-segment
  // frames that take the lower tags, so that with tags taken lowest first
  // every segment index of every tag is sent again. Every segment is then
  // acknowledged, the last segment first in every other frame.
  task automatic retransmit_every_tag();
    bit      covered [64];
    int      count;
    realtime start;
    foreach (covered[t]) covered[t] = 0;

    // a timeout longer than one send of every held segment, since the merge
    // chain may serve the eastern lanes first
    config_write(REG_TIMEOUT, 32'd128);
    for (int low = 0; low < 64; low += 12) begin
      wbe_page list [$];
      wbe_page big [$];
      bit      done;
      for (int k = 0; k < low; k++) list.push_back(make_page(k % 4, CHANGE_SPARSE));
      for (int k = 0; k < 12 && low + k < 64; k++) begin
        list.push_back(make_page(k % 4, CHANGE_FULL));
        big.push_back(list[$]);
      end
      foreach (list[i]) hold_page[list[i].id] = 1;
      schedule(list);
      start = $realtime;
      do begin
        cycles(64);
        done = 1;
        foreach (big[i]) begin
          wbe_frame f;
          f = frame_of(big[i]);
          if (f == null) done = 0;
          else if (!f.ended) done = 0;
          else for (int g = 0; g < 4; g++) if (f.copies[g] < 2) done = 0;
        end
      end while (!done && $realtime - start < 30000.0);
      if (!done) begin
        fail($sformatf("a held segment of the round from tag %0d was not sent again", low));
        foreach (big[i]) begin
          wbe_frame f;
          f = frame_of(big[i]);
          if (f == null) note("page without a frame");
          else note($sformatf("%s ended %0d copies %0d/%0d/%0d/%0d", f.name(), f.ended, f.copies[0], f.copies[1], f.copies[2], f.copies[3]));
        end
      end
      foreach (big[i]) begin
        wbe_frame f;
        f = frame_of(big[i]);
        if (f == null) continue;
        if (f.tag >= 0 && f.copies[0] > 1 && f.copies[1] > 1 && f.copies[2] > 1 && f.copies[3] > 1) covered[f.tag] = 1;
      end
      foreach (list[i]) free_page_acks(list[i], i % 2);
      drain();
    end
    count = 0;
    foreach (covered[t]) count += covered[t];
    note($sformatf("every segment index sent again at %0d tags", count));
    config_write(REG_TIMEOUT, 32'd16);
  endtask

  // ==========================================================================
  // resend_behind_newer: an older frame's segment is sent again while newer
  // frames of its page wait for it (specification sections 5.3 and 6.5)
  // ==========================================================================
  // Four one-segment frames, one in each TID, lose the acknowledgment of
  // their first copy, and a newer frame of each of their pages follows at
  // once; the newer frames wait until the older ones are acknowledged. The
  // binding logic holds four tags taken ahead from the free list, lowest
  // first. Eight held frames bind first and take every tag that it held and
  // the four lowest after those, so that the four lowest tags are among
  // theirs; they leave before the older frames bind, and the newer frames
  // then hold those four lowest tags, below the older frames' tags. Each
  // older segment must be sent again after the timeout, and then every
  // frame drains.
  task automatic test_resend_behind_newer();
    wbe_page  first [$];
    wbe_page  older [$];
    wbe_page  newer [$];
    wbe_page  both [$];
    wbe_frame f;
    wbe_frame g;
    longint   newer_last;
    int       reached;

    drain();
    configure(16'd64);
    for (int k = 0; k < 8; k++) begin
      first.push_back(make_page(k % 4, CHANGE_SPARSE));
      hold_page[first[$].id] = 1;
    end
    schedule(first);
    wait_ended(first, 1);
    foreach (first[i]) free_page_acks(first[i]);
    drain();
    cycles(100);

    for (int t = 0; t < 4; t++) begin
      older.push_back(make_page(t, CHANGE_SPARSE));
      drop_page[older[$].id] = 1;
      both.push_back(older[$]);
      newer.push_back(make_page(t, CHANGE_SPARSE, older[$].number));
      both.push_back(newer[$]);
    end
    schedule(both);
    drain(20.0);

    // the arrangement: every newer frame below every older tag, with its
    // last pair taken 200 cycles or more before the older frame's segment
    // went again
    reached = 1;
    foreach (older[i]) begin
      f = frame_of(older[i]);
      g = frame_of(newer[i]);
      if (f == null || g == null) begin
        reached = 0;
        continue;
      end
      if (f.copies[0] < 2) fail($sformatf("%s: its segment went %0d times, its first acknowledgment was dropped", f.name(), f.copies[0]));
      foreach (older[k]) begin
        wbe_frame o;
        o = frame_of(older[k]);
        if (o != null && g.tag >= o.tag) reached = 0;
      end
      if (!pair_taken(newer[i], 63)) begin
        reached = 0;
        continue;
      end
      newer_last = evict_taken[line_key(newer[i], 63)];
      if (shadow_taken[line_key(newer[i], 63)] > newer_last) newer_last = shadow_taken[line_key(newer[i], 63)];
      if (newer_last + 200 > f.last_copy_start[0]) reached = 0;
      note($sformatf("older %s sent again at cycle %0d, newer %s last pair at cycle %0d",
                     f.name(), f.last_copy_start[0], g.name(), newer_last));
    end
    if (!reached) fail("resend_behind_newer: the newer frames did not hold tags below the older ones while waiting for them");
    foreach (older[i]) drop_page.delete(older[i].id);

    check_status();
    check_all_released();
  endtask

  // ==========================================================================
  // resets (DR-6, DR-8, R2-5, R2-6; specification section 8)
  // ==========================================================================

  // traffic on every port around a reset at step i of a sweep
  task automatic reset_round(int i, bit core, bit transport, int steps);
    longint  base;
    real     phase;
    int      id;

    schedule_load(1, CHANGE_HALF);
    base = evict_beats;
    while (!(evict_beats >= base + 40 + 3 * i || evict_list.size() == 0)) @(posedge clk_core);

    // a query, a release and a status request just before the reset
    if (pages.size() > 0) id = refault_async(pages[$].number);
    if (i % 3 == 0) config_write(REG_STATUS, 0);
    cycles(i % 4);

    // the pin falls at a phase that steps through the core period
    phase = (i * 0.097) - $floor(i * 0.097 / period_ns) * period_ns;
    note($sformatf("reset %s%s at step %0d, phase %0.3f ns", core ? "core" : "", transport ? " transport" : "", i, phase));
    pulse_reset(core, transport, phase);

  endtask

  // A reset in each clk_tx cycle after a status request enters the
  // acknowledgment FIFO, while pages and segments cross the other way.
  task automatic crossing_sweep(bit core, bit transport, int steps);
    for (int k = 0; k < steps; k++) begin
      longint accepted;
      schedule_load(1, CHANGE_RANDOM);
      cycles(180 + 13 * k);
      accepted = ack_accepts;
      config_write(REG_STATUS, 0);
      while (ack_accepts == accepted) @(posedge clk_tx);
      repeat (k) @(posedge clk_tx);
      note($sformatf("reset %s%s %0d clk_tx cycles after a status request was taken", core ? "core" : "", transport ? " transport" : "", k));
      pulse_reset(core, transport, 0.0);
      cycles(120);
    end
  endtask

  task automatic test_reset_core();
    configure(16'd40);
    rtt_ns     = 1500.0;
    tready_pct = 80;
    model.precise_release = 0;
    crossing_sweep(1, 0, 10);
    for (int i = 0; i < 14; i++) begin
      realtime start;
      bit      sent;
      bit      owed;
      reset_round(i, 1, 0, 14);

      // New frames lose the ack of their first copy. The old acknowledgments
      // carry the tags and sequence numbers of the new frames, and only the
      // session tells them apart; they arrive once the new frames went out.
      drop_first_copy_pct = 100;
      schedule_load(1, CHANGE_HALF);
      start = $realtime;
      do begin
        cycles(32);
        sent = (evict_list.size() == 0);
        foreach (model.frames[k]) if (!model.frames[k].aborted && !model.frames[k].all_remote()) sent = 0;
      end while (!sent && $realtime - start < 4000.0);
      release_network_acks();

      // in some rounds, every retransmission that is owed goes before the next reset
      if (i % 4 == 3) begin
        start = $realtime;
        do begin
          cycles(32);
          owed = 0;
          foreach (model.frames[k]) for (int g = 0; g < 4; g++) if (model.frames[k].pending_since[g] != NEVER) owed = 1;
        end while (owed && $realtime - start < 3000.0);
      end
      cycles(100 + 37 * i);
    end
    tready_pct = 100;
    drain();
    drop_first_copy_pct = 0;
    check_status();
    check_all_released();
  endtask

  task automatic test_reset_tx();
    configure(16'd40);
    model.precise_release = 0;
    tready_pct = 80;
    for (int i = 0; i < 14; i++) begin
      reset_round(i, 0, 1, 14);
      schedule_load(1, CHANGE_RANDOM);
      cycles(200 + 29 * i);
    end
    crossing_sweep(0, 1, 10);
    tready_pct = 100;
    drain();
    check_status();
    check_all_released();
  endtask

  task automatic test_reset_both();
    configure(16'd40);
    model.precise_release = 0;
    rtt_ns = 900.0;
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0) begin
        reset_round(i, 1, 1, 8);
      end else begin
        // overlapping resets: the transport pin falls later and rises later
        schedule_load(1, CHANGE_HALF);
        cycles(60 + 11 * i);
        assert_reset(1, 0);
        nanoseconds(3.0 * i);
        assert_reset(0, 1);
        @(posedge clk_core);
        @(posedge clk_tx);
        finish_reset(1, 0);
        finish_reset(0, 1);
      end
      schedule_load(1, CHANGE_HALF);
      cycles(250);
    end
    crossing_sweep(1, 1, 6);
    schedule_load(1, CHANGE_HALF);
    drain();
    check_status();
    check_all_released();
  endtask

  // ==========================================================================
  // abort_marker_place: complete and aborted segment packets told apart by
  // the place of tx_tlast (sections 5.2 and 8.2)
  // ==========================================================================

  // a page whose frame is one segment of 17 rows: 15 lines fully changed
  function automatic wbe_page full_segment_page(int tid);
    wbe_page  p;
    bit [7:0] changed [64];
    p = make_page(tid, CHANGE_NONE);
    foreach (changed[i]) changed[i] = '0;
    for (int i = 0; i < 15; i++) changed[4 * i + 1] = 8'hff;
    p.fill(changed);
    return p;
  endfunction

  // Offers p's segment with the transport stopped, lets `taken` of its beats
  // go, and asserts a core reset while the next beat is offered. The reset
  // pin stays low until the transport side has learned of it; the transport
  // then takes `after` more beats before it stops again (-1: no stop).
  task automatic cut_segment(wbe_page p, int taken, int after, output wbe_frame f);
    tx_beats_allowed = tx_beats_taken;
    schedule_one(p);
    while (!frame_ended(p)) @(posedge clk_core);
    f = frame_of(p);
    cycles(300);
    tx_beats_allowed = tx_beats_taken + taken;
    while (!(tx_beats_taken == tx_beats_allowed && tx_tvalid === 1'b1)) @(posedge clk_tx);
    repeat (3) @(posedge clk_tx);
    note($sformatf("core reset with %0d beats of the segment packet taken, %s offered", taken, (taken == 0) ? "header" : "a row"));
    assert_reset(1, 0);
    repeat (16) @(posedge clk_tx);
    tx_beats_allowed = (after < 0) ? -1 : tx_beats_taken + after;
  endtask

  // Offers two segment packets of one stream with the transport stopped and
  // lets the first go but its last beat, so that the header of the second
  // waits in the skid entry behind the offered beat. The transport then
  // takes that last beat and `taken` beats of the second packet, and a core
  // reset is asserted while the next beat is offered.
  task automatic cut_segment_behind(wbe_page first, wbe_page p, int taken, output wbe_frame f);
    wbe_frame f_first;
    tx_beats_allowed = tx_beats_taken;
    schedule_one(first);
    schedule_one(p);
    while (!frame_ended(p)) @(posedge clk_core);
    f_first = frame_of(first);
    f = frame_of(p);
    cycles(300);
    tx_beats_allowed = tx_beats_taken + f_first.segment_rows[0];
    while (!(tx_beats_taken == tx_beats_allowed && tx_tvalid === 1'b1)) @(posedge clk_tx);
    repeat (3) @(posedge clk_tx);
    if (tx_tlast !== 1'b1) fail("the beat offered after the rows of the first segment packet is not its last");
    tx_beats_allowed = tx_beats_taken + 1 + taken;
    while (!(tx_beats_taken == tx_beats_allowed && tx_tvalid === 1'b1)) @(posedge clk_tx);
    repeat (3) @(posedge clk_tx);
    note($sformatf("core reset with %0d beats of a segment packet taken whose header waited behind a last beat", taken));
    assert_reset(1, 0);
    repeat (16) @(posedge clk_tx);
    tx_beats_allowed = -1;
  endtask

  // The aborted packet last seen holds the k rows that reached the output,
  // zero beats up to the place of the last row, and the marker.
  function automatic void check_aborted(wbe_frame f, int k, int seen_before);
    int n;
    n = f.segment_rows[0];
    if (aborted_seen != seen_before + 1) begin
      fail($sformatf("a segment packet of %0d rows cut after %0d rows: %0d aborted packets seen, 1 expected", n, k,
                     aborted_seen - seen_before));
      return;
    end
    if (aborted_header[56:52] != 5'(n) || aborted_beats.size() != n + 1) begin
      fail($sformatf("an aborted segment packet of %0d rows has %0d beats after its header", aborted_header[56:52],
                     aborted_beats.size()));
      return;
    end
    for (int i = 0; i < n; i++) begin
      row_t want;
      want = (i >= k) ? row_t'(0) : f.row[i];
      if (i == 0 && k > 0) want[121:96] = aborted_beats[0][121:96];   // seq and tag, learned from the packet
      if (aborted_beats[i] !== want) fail($sformatf("beat %0d of a segment packet cut after %0d rows is %s", i + 2, k,
                                                    (i >= k) ? "not a zero beat" : "not its row"));
    end
  endfunction

  task automatic test_abort_marker_place();
    wbe_page  p;
    wbe_frame f;
    int       n;
    int       seen;
    longint   complete;
    int       cuts [$];

    configure();

    // A frame of one changed word, word 0 of line 9, of value 3: its last
    // row is kind 3 with every other bit zero. It is a complete packet.
    p = make_page(0, CHANGE_NONE);
    p.evict_line[9][63:0] = 64'd3;
    if (p.shadow_line[9][63:0] == 64'd3) p.shadow_line[9][63:0] = 64'd4;
    seen     = aborted_seen;
    complete = packets_seen;
    schedule_one(p);
    drain();
    f = frame_of(p);
    if (f == null || f.rows != 3 || f.row[2] != row_t'(KIND_ABORT)) fail("the frame of one word of value 3 is not 3 rows with a last row of kind 3");
    else if (aborted_seen != seen || packets_seen != complete + 1) fail("a complete segment packet whose last row is kind 3 was not taken as complete");
    else if (f.acked_at[0] == NEVER || f.copies[0] != 1) fail($sformatf("a segment whose last row is kind 3 was sent %0d times", f.copies[0]));

    // A core reset after 0 (the header offered), 1, 2, 8, 15, 16 (the last
    // row offered) and 17 rows of a 17-row segment packet. Every cut leaves
    // the packet N + 2 beats long, ended by the marker; a cut after the
    // last row leaves it complete.
    cuts = '{0, 1, 2, 8, 15, 16, 17};
    n = 17;
    foreach (cuts[i]) begin
      int k;
      k        = cuts[i];
      seen     = aborted_seen;
      complete = packets_seen;
      p = full_segment_page(k % 4);
      cut_segment(p, k, -1, f);
      if (f.segment_rows[0] != n) fail($sformatf("the test page makes %0d segment rows, not %0d", f.segment_rows[0], n));
      finish_reset(1, 0);
      cycles(200);
      if (k < n) check_aborted(f, k, seen);
      else if (aborted_seen != seen || packets_seen != complete + 1) fail("a segment packet offered in full before a core reset was not complete");
      drain();
    end

    // The header of a 17-row segment packet loaded into the output register
    // from the skid entry, behind the last beat of the packet before it; a
    // core reset after 3 of its rows leaves it N + 2 beats long.
    seen = aborted_seen;
    complete = packets_seen;
    cut_segment_behind(full_segment_page(2), full_segment_page(2), 3, f);
    finish_reset(1, 0);
    cycles(200);
    if (packets_seen != complete + 1) fail("the segment packet before a cut one was not seen complete");
    check_aborted(f, 3, seen);
    drain();

    // A second core reset while the zero beats are sent: the packet ends as
    // the first reset made it.
    seen = aborted_seen;
    p = full_segment_page(3);
    cut_segment(p, 5, 4, f);
    finish_reset(1, 0);
    cycles(100);
    note("second core reset during the zero beats");
    assert_reset(1, 0);
    repeat (16) @(posedge clk_tx);
    tx_beats_allowed = -1;
    finish_reset(1, 0);
    cycles(200);
    check_aborted(f, 5, seen);
    drain();

    // A transport reset while the zero beats are sent cuts the packet
    // without tx_tlast; no marker follows.
    seen = aborted_seen;
    p = full_segment_page(1);
    cut_segment(p, 9, 3, f);
    finish_reset(1, 0);
    cycles(100);
    note("transport reset during the zero beats");
    assert_reset(0, 1);
    repeat (8) @(posedge clk_tx);
    tx_beats_allowed = -1;
    finish_reset(0, 1);
    cycles(200);
    if (aborted_seen != seen) fail("a packet cut by a transport reset was ended by an abort marker");
    drain();

    check_status();
    check_all_released();
  endtask

  // ==========================================================================
  // random: mixed traffic with errors and refaults
  // ==========================================================================
  task automatic test_random();
    configure(16'(24 + $urandom_range(40)));
    model.precise_release = 0;
    gap_pct    = $urandom_range(30);
    tready_pct = 60 + $urandom_range(40);
    rtt_ns     = 300.0 + $urandom_range(600);
    drop_pct   = $urandom_range(6);
    auto_release_delay = 30;
    for (int batch = 0; batch < 10; batch++) begin
      wbe_page list [$];
      int      n;
      n = 2 + $urandom_range(6);
      for (int k = 0; k < n; k++) begin
        wbe_page p;
        p = make_page($urandom_range(3), $urandom_range(4), ($urandom_range(9) == 0 && pages.size() > 0) ? pages[$urandom_range(pages.size() - 1)].number : -1);
        if ($urandom_range(11) == 0) p.lines = 1 + $urandom_range(62);
        list.push_back(p);
      end
      schedule(list);
      for (int k = 0; k < 12; k++) begin
        cycles(20 + $urandom_range(60));
        void'(refault_async(pages[$urandom_range(pages.size() - 1)].number));
        if ($urandom_range(15) == 0) release_async($urandom_range(63));
      end
    end
    drain();
    check_status();
    check_all_released(64);
  endtask

  // ==========================================================================
  // status_boundary: the events that a status packet counts
  // ==========================================================================
  // Interface specification, sections 6.3 and 6.4: a status packet counts
  // every event of the acknowledgment stream up to the beat before its
  // request and none of the request beat or a later beat. Each kind of
  // counted beat stands 0 to 3 beats before a request and again as the beat
  // after it, on a stream without idle cycles and on one with them, with
  // the frame of the stale acknowledgments complete and unacknowledged.
  // Bad releases near a request are counted in its packet when accepted no
  // later than the request on the acknowledgment port, and once in all.
  function automatic string boundary_name(int kind);
    case (kind)
      0:       return "stale acknowledgment (sequence number)";
      1:       return "stale acknowledgment (session)";
      2:       return "malformed packet (unknown kind)";
      3:       return "malformed packet (unassigned address)";
      default: return "malformed packet (two beats)";
    endcase
  endfunction

  // the beats of one event; a two-beat packet ends with its second
  function automatic void boundary_event(int kind, bit [5:0] tag, bit [7:0] seq);
    case (kind)
      0: raw_beat(ack_beat(session_number, tag, 2'd0, seq + 8'd9), 1'b1);
      1: raw_beat(ack_beat(session_number + 8'd1, tag, 2'd0, seq), 1'b1);
      2: raw_beat(64'h0000_0000_0000_0007, 1'b1);
      3: raw_beat(config_beat(9, 32'h1), 1'b1);
      default: begin
        raw_beat(ack_beat(session_number, tag, 2'd0, seq), 1'b0);
        raw_beat(config_beat(REG_NODE, 32'h0000_b00c), 1'b1);
      end
    endcase
  endfunction

  // the next status packet, at most 8,000 cycles away
  task automatic boundary_packet(int packets_before, output int values [5]);
    for (int k = 0; k < 2000 && status_seen == packets_before; k++) cycles(4);
    if (status_seen == packets_before) fail("no status packet for a status request");
    for (int c = 0; c < 5; c++) values[c] = last_status[64 + 16 * c +: 16];
  endtask

  task automatic test_status_boundary();
    configure(16'hffff);
    status_boundary_steps();
  endtask

  task automatic status_boundary_steps();
    string    names [5];
    int       wanted [5];
    int       values [5];
    int       bad_low;
    int       bad_high;
    int       misses;
    wbe_page  p;
    wbe_frame f;
    bit       ok;

    names = '{"pairing", "stale ack", "bad release", "malformed", "retransmit"};
    config_write(REG_TIMEOUT, 32'hffff);
    auto_release_delay = -1;
    cycles(200);

    // one frame sent and held unacknowledged, so that its tag's current
    // frame is complete with sequence number S
    p = make_page(1, CHANGE_HALF);
    hold_page[p.id] = 1;
    schedule_one(p);
    wait_sent(p);
    f = frame_of(p);
    while (!f.all_remote()) cycles(4);
    cycles(50);
    read_status(wanted, ok);
    note($sformatf("frame %s tag %0d seq %0d held; counters %0d %0d %0d %0d %0d", f.name(), f.tag, f.seq,
                   wanted[0], wanted[1], wanted[2], wanted[3], wanted[4]));

    misses = 0;
    for (int idle = 0; idle < 2; idle++) begin
      for (int distance = 0; distance < 4; distance++) begin
        for (int kind = 0; kind < 5; kind++) begin
          for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
            int counter;
            int packets_before;
            counter = (kind < 2) ? CNT_STALE : CNT_MALFORMED;
            ack_idle_pct = idle ? 40 : 0;
            // start at a different phase of the two clocks each time
            repeat ($urandom_range(7)) @(posedge clk_tx);
            #($urandom_range(999) * 0.001);
            packets_before = status_seen;
            boundary_event(kind, 6'(f.tag), 8'(f.seq));
            wanted[counter]++;
            for (int k = 0; k < distance; k++) raw_beat(config_beat(REG_TIMEOUT, 32'hffff), 1'b1);
            raw_beat(config_beat(REG_STATUS, 0), 1'b1);
            boundary_event(kind, 6'(f.tag), 8'(f.seq));
            boundary_packet(packets_before, values);
            for (int c = 0; c < 5; c++) begin
              if (values[c] != wanted[c]) begin
                misses++;
                fail($sformatf("status counter %s is %0d, expected %0d: %s %0d beats before the request, %s", names[c],
                               values[c], wanted[c], boundary_name(kind), distance,
                               idle ? "stream with idle cycles" : "stream without idle cycles"));
              end
            end
            // the event after the request belongs to the next packet
            wanted[counter]++;
            while (config_queue.size() != 0 || ack_offered) @(posedge clk_tx);
            cycles(40);
          end
        end
      end
    end
    ack_idle_pct = 0;
    note($sformatf("%0d of 80 status packets with a wrong counter", misses));

    // Bad releases from 6 cycles before to 9 cycles after the request is
    // offered, and some 60 cycles after it. One accepted no later than the
    // request's acceptance is in the packet; one accepted 40 or more core
    // cycles after it is not; in between either, and the next packet has it.
    bad_low  = wanted[CNT_BAD_RELEASE];
    bad_high = wanted[CNT_BAD_RELEASE];
    for (int k = 0; k < 20; k++) begin
      int     packets_before;
      int     lead;
      longint offset;
      lead = (k < 16) ? k - 6 : -60;
      packets_before = status_seen;
      release_accept_cycle = -1;
      if (lead >= 0) begin
        release_async(5);
        cycles(lead);
        raw_beat(config_beat(REG_STATUS, 0), 1'b1);
      end else begin
        raw_beat(config_beat(REG_STATUS, 0), 1'b1);
        cycles(-lead);
        release_async(5);
      end
      while (release_offered || release_requests.size() != 0) @(posedge clk_core);
      boundary_packet(packets_before, values);
      offset = release_accept_cycle - status_accept_cycle;
      if (offset <= 0) bad_low++;
      if (offset < 40) bad_high++;
      if (values[CNT_BAD_RELEASE] < bad_low || values[CNT_BAD_RELEASE] > bad_high) begin
        fail($sformatf("status counter bad release is %0d, expected %0d to %0d: a release accepted %0d core cycles after the request",
                       values[CNT_BAD_RELEASE], bad_low, bad_high, offset));
      end else begin
        note($sformatf("release accepted %0d core cycles after the request: bad release %0d (%0d to %0d)", offset,
                       values[CNT_BAD_RELEASE], bad_low, bad_high));
      end
      bad_low  = bad_low + ((offset <= 0) ? 0 : 1);
      bad_high = bad_low;
      cycles(100);
    end
    read_status(values, ok);
    if (values[CNT_BAD_RELEASE] != bad_low) begin
      fail($sformatf("status counter bad release is %0d after %0d bad releases, expected %0d", values[CNT_BAD_RELEASE], 20, bad_low));
    end

    free_page_acks(p);
    drain();
    check_status();
  endtask

  // ==========================================================================
  // full_ring_resend: a full ring sends its oldest frame again
  // ==========================================================================
  // One TID fills lane 0 with five frames of 38 rows and one of 66, all 256
  // rows, and no page follows, so the write pointer and the row pointer
  // stand on the oldest frame's first rows. Nothing is acknowledged until
  // every segment of the oldest frame has been sent twice more after the
  // last frame ended; every row of every copy is checked against its frame
  // (interface specification, sections 7.5 and 10.2).
  task automatic test_full_ring_resend();
    configure(16'd40);
    full_ring_resend_steps();
  endtask

  task automatic full_ring_resend_steps();
    wbe_page  list [$];
    wbe_frame frames [$];
    bit [7:0] changed [64];
    int       copies [4];
    int       rows;
    realtime  start;
    bit       done;

    config_write(REG_TIMEOUT, 32'd40);
    auto_release_delay = 5;
    cycles(200);

    // each page once the previous frame has been sent, so that lane 0 has
    // its unused rows back and takes the next page
    for (int k = 0; k < 6; k++) begin
      wbe_page p;
      p = make_page(0, CHANGE_NONE);
      foreach (changed[i]) changed[i] = (k == 5 || i < 36) ? 8'hff : 8'h00;
      p.fill(changed);
      hold_page[p.id] = 1;
      list.push_back(p);
      schedule_one(p);
      wait_sent(p);
      cycles(20);
    end

    rows = 0;
    foreach (list[i]) begin
      answer_t a;
      frames.push_back(frame_of(list[i]));
      if (frames[i] == null) continue;
      rows += frames[i].rows;
      refault(list[i].number, a);
      if (!a.hit || a.lane != 0) fail($sformatf("%s answers hit %0d lane %0d, not lane 0", frames[i].name(), a.hit, a.lane));
    end
    note($sformatf("six frames of %0d rows in all in lane 0", rows));
    if (rows != 256) fail($sformatf("the six frames hold %0d rows, not the 256 of a ring", rows));
    if (frames.size() != 6 || frames[0] == null) return;

    // the oldest frame sent twice more with the ring full
    for (int s = 0; s < 4; s++) copies[s] = frames[0].copies[s];
    start = $realtime;
    do begin
      cycles(32);
      done = 1;
      for (int s = 0; s < frames[0].segments; s++) if (frames[0].copies[s] < copies[s] + 2) done = 0;
    end while (!done && $realtime - start < 20000.0);
    if (!done) fail($sformatf("%s was not sent again twice with the ring full", frames[0].name()));
    for (int s = 0; s < frames[0].segments; s++) begin
      note($sformatf("%s segment %0d: %0d copies, %0d with the ring full", frames[0].name(), s, frames[0].copies[s],
                     frames[0].copies[s] - copies[s]));
    end

    foreach (list[i]) free_page_acks(list[i]);
    drain();
    check_status();
    check_all_released();
  endtask

  // ==========================================================================
  // query_after_wait: a page's frame is seen 8 cycles after its first beats
  // while the pair ahead of them waits (specification sections 3.3 and 7.2)
  // ==========================================================================
  int first_hit_max = 0;

  function automatic int line_key(wbe_page p, int line);
    return p.id * 64 + line;
  endfunction

  function automatic bit pair_taken(wbe_page p, int line);
    return evict_taken.exists(line_key(p, line)) && shadow_taken.exists(line_key(p, line));
  endfunction

  function automatic void offer_lines(wbe_page p, int first, int last, bit evict, bit shadow);
    for (int line = first; line <= last; line++) begin
      if (evict) evict_list.push_back(page_beat(p, line, 0));
      if (shadow) shadow_list.push_back(page_beat(p, line, 1));
    end
  endfunction

  // the rest of two pages, beat by beat
  function automatic void offer_interleaved(wbe_page p, int p_first, wbe_page q, int q_first);
    wbe_page list [$];
    int      position [2];
    list.push_back(p);
    list.push_back(q);
    position[0] = p_first;
    position[1] = q_first;
    while (position[0] < 64 || position[1] < 64) begin
      for (int k = 0; k < 2; k++) begin
        if (position[k] < 64) begin
          evict_list.push_back(page_beat(list[k], position[k], 0));
          shadow_list.push_back(page_beat(list[k], position[k], 1));
          position[k]++;
        end
      end
    end
  endfunction

  // a beat of page p marked with tlast, ending it early as an error
  function automatic wbe_beat early_last(wbe_page p, int line, bit shadow);
    wbe_beat b;
    b      = page_beat(p, line, shadow);
    b.last = 1;
    return b;
  endfunction

  task automatic wait_pair(wbe_page p, int line);
    while (!pair_taken(p, line)) @(negedge clk_core);
  endtask

  // Queries for page target at each offset from its first beats; every one
  // from BIND_BOUND on must answer "being written" with the lane and tag
  // that the complete frame answers later.
  task automatic check_timed(string name, wbe_page target, int offsets [$], int lane, output int first_hit);
    wbe_frame f;
    answer_t  a;
    answer_t  c;
    int       ids [$];
    realtime  start;

    start = $realtime;
    while (!(timed_ids.size() == offsets.size()) && $realtime - start < 20000.0) @(posedge clk_core);
    ids = timed_ids;
    foreach (ids[i]) while (!answers.exists(ids[i]) && $realtime - start < 20000.0) @(posedge clk_core);
    f = frame_of(target);
    first_hit = -1;
    if (f == null || ids.size() != offsets.size()) begin
      fail($sformatf("%s: page %h got %0d of %0d timed queries", name, target.number, ids.size(), offsets.size()));
      timed_page    = null;
      timed_offsets = {};
      timed_ids     = {};
      return;
    end

    // the complete frame's lane and tag, pinned by this query
    wait_sent(target);
    refault(target.number, c);
    if (!(c.hit && c.rows != 0)) fail($sformatf("%s: the complete frame of page %h answered hit %0d rows %0d", name, target.number, c.hit, c.rows));
    if (c.hit && c.rows != 0) release_async(c.tag);

    foreach (ids[i]) begin
      a = answers[ids[i]];
      if (a.accepted != f.bind_early + offsets[i]) begin
        fail($sformatf("%s: query planned %0d cycles after the first beats (cycle %0d) was accepted at %0d",
                       name, offsets[i], f.bind_early, a.accepted));
      end
      if (a.hit && first_hit < 0) first_hit = offsets[i];
      if (!a.hit) first_hit = -1;
      if (offsets[i] >= BIND_BOUND) begin
        if (!(a.hit && a.rows == 0 && a.row == 0)) begin
          fail($sformatf("%s: query for page %h accepted %0d cycles after its first beats (cycle %0d) answered hit %0d rows %0d, not being written",
                         name, target.number, offsets[i], f.bind_early, a.hit, a.rows));
        end else if (a.lane != c.lane || a.tag != c.tag || (lane >= 0 && a.lane != lane)) begin
          fail($sformatf("%s: query for page %h accepted %0d cycles after its first beats answered lane %0d tag %0d, the frame is in lane %0d (expected %0d) with tag %0d",
                         name, target.number, offsets[i], a.lane, a.tag, c.lane, lane, c.tag));
        end
      end
    end
    note($sformatf("%s: page %h first beats at %0d, lane %0d, hit from %0d cycles on", name, target.number, f.bind_early, c.lane, first_hit));
    timed_page = null;
    timed_ids  = {};
  endtask

  // One arrangement of waiting pairs at the point where page B's first
  // beats are taken; gap spaces B (or C) from the end of the page ahead.
  task automatic after_wait_round(int arrangement, int gap, int offsets [$], bit query_c = 0);
    wbe_page a;
    wbe_page b;
    wbe_page c;
    wbe_page target;
    string   name;
    int      lane;
    int      first_hit;

    a = make_page(0, CHANGE_HALF);
    b = make_page((arrangement == 2) ? 0 : 1, CHANGE_HALF);
    c = null;
    lane = -1;
    hold_page[b.id] = 1;
    target = b;

    case (arrangement)
      0: begin
        // A's fifth pair waits for lane 0's first credit with B's first pair behind it
        name = "fifo wait";
        lane = 1;
        offer_lines(a, 0, 4, 1, 1);
        offer_lines(b, 0, 0, 1, 1);
        offer_lines(a, 5, 63, 1, 1);
        offer_lines(b, 1, 63, 1, 1);
      end
      1: begin
        // B's first shadow beat comes gap cycles after its eviction beat
        name = $sformatf("shadow %0d late", gap);
        lane = 1;
        offer_lines(a, 0, 4, 1, 1);
        offer_lines(b, 0, 0, 1, 0);
        offer_lines(a, 5, 63, 1, 0);
        offer_lines(b, 1, 63, 1, 0);
        while (!evict_taken.exists(line_key(b, 0))) @(negedge clk_core);
        repeat (gap) @(negedge clk_core);
        offer_lines(b, 0, 0, 0, 1);
        offer_lines(a, 5, 63, 0, 1);
        offer_lines(b, 1, 63, 0, 1);
      end
      2: begin
        // A's last pair waits for FIFO room with B of the same TID behind it
        name = $sformatf("same TID, gap %0d", gap);
        offer_lines(a, 0, 63, 1, 1);
        if (gap >= 0) begin
          wait_pair(a, 63);
          repeat (gap) @(negedge clk_core);
        end
        offer_lines(b, 0, 63, 1, 1);
      end
      3: begin
        // C's first pair takes lane 0 as A leaves it and waits for its FIFO
        // room, with B's first pair behind
        name = $sformatf("first pair ahead, gap %0d", gap);
        c = make_page(2, CHANGE_HALF);
        hold_page[c.id] = 1;
        if (query_c) target = c;
        name = {name, query_c ? ", query C" : ", query B"};
        offer_lines(a, 0, 63, 1, 1);
        if (gap >= 0) begin
          wait_pair(a, 63);
          repeat (gap) @(negedge clk_core);
        end
        offer_interleaved(c, 0, b, 0);
      end
      4, 5: begin
        // an early tlast on A aborts its page, and the abort token waits
        // for lane 0's FIFO room with B's first pair behind; in 5 the
        // shadow stream discards one more beat of A before B
        name = $sformatf("%s at line %0d", (arrangement == 4) ? "abort" : "abort and discard", gap);
        offer_lines(a, 0, gap - 1, 1, 1);
        evict_list.push_back(early_last(a, gap, 0));
        if (arrangement == 4) begin
          shadow_list.push_back(early_last(a, gap, 1));
        end else begin
          shadow_list.push_back(page_beat(a, gap, 1));
          shadow_list.push_back(early_last(a, gap + 1, 1));
        end
        offer_lines(b, 0, 63, 1, 1);
      end
      default: begin
        // a core reset in mid-page; the page offered during the reset is
        // taken in the first cycles after it
        name = "core reset";
        lane = 0;
        schedule_one(a);
        cycles(100);
        pulse_reset(1, 0);
        target = pages[$];
        hold_page[target.id] = 1;
      end
    endcase

    timed_offsets = offsets;
    timed_page    = target;
    check_timed(name, target, offsets, lane, first_hit);
    if (arrangement < 6 && offsets[0] < BIND_BOUND && first_hit > first_hit_max) first_hit_max = first_hit;

    // the report's timing: A's lines 0 to 4 at cycles 0 to 4, B's line 0 at 5
    if (arrangement == 0 && evict_taken[line_key(b, 0)] - evict_taken[line_key(a, 0)] != 5) begin
      fail($sformatf("%s: B's first beat taken %0d cycles after A's", name, evict_taken[line_key(b, 0)] - evict_taken[line_key(a, 0)]));
    end

    free_page_acks(b);
    free_page_acks(target);
    if (c != null) free_page_acks(c);
    drain();
  endtask

  task automatic test_query_after_wait();
    int  single [$];
    int  train [$];
    int  gaps [$];
    real rtt_kept;

    configure();
    auto_release_delay = -1;
    rtt_kept = rtt_ns;
    rtt_ns   = 100.0;
    single = '{BIND_BOUND};
    train  = {};
    for (int n = 1; n <= BIND_BOUND + 4; n++) train.push_back(n);
    train.push_back(BIND_BOUND + 24);

    // the report's input: one query 8 cycles after B's first beats
    after_wait_round(0, 0, single);
    after_wait_round(0, 0, train);
    after_wait_round(1, 1, train);
    after_wait_round(1, 4, train);

    // gaps up to 4 leave the page behind A's last pair, from 5 on it reaches
    // the head as A's last pair leaves
    gaps = '{-1, 2, 4, 5, 6};
    foreach (gaps[i]) after_wait_round(2, gaps[i], train);
    foreach (gaps[i]) after_wait_round(3, gaps[i], train, 0);
    foreach (gaps[i]) after_wait_round(3, gaps[i], train, 1);
    after_wait_round(4, 5, train);
    after_wait_round(4, 20, train);
    after_wait_round(5, 5, train);
    after_wait_round(5, 20, train);
    train = {};
    for (int n = 4; n <= BIND_BOUND + 4; n++) train.push_back(n);
    after_wait_round(6, 0, train);
    note($sformatf("behind a waiting pair, a query sees a new frame from %0d cycles after its first beats at the latest", first_hit_max));
    rtt_ns = rtt_kept;
    check_status();
    check_all_released();
  endtask

  // ==========================================================================
  // query_behind_last: a page's frame is seen 8 cycles after its first beats
  // when the only lane left for it is the lane of a page whose last pair, or
  // whose error pair, waits at the head for that lane's FIFO room
  // (specification sections 3.3 and 7.2)
  // ==========================================================================
  // Pages of TIDs in progress hold the lower lanes: in arrangement 0 TIDs 1
  // to 3 hold lanes 0 to 2; in 1 to 3, TIDs 1 and 2 hold lanes 0 and 1 and
  // three held, fully changed frames of TID 3 leave lane 2 58 free rows.
  // Page A of TID 0 binds lane 3 and stops for 200 cycles, so that lane 3's
  // FIFO is empty; then four pairs fill it, and A's next pair waits at the
  // head: its last pair in 0 and 1, an early tlast on both streams (an error
  // pair) in 2 and 3. Page B's first pair comes behind it: of TID 0 in 0,
  // of TID 3 in 1 and 2. In 3, B is of TID 0, which the error aborts: both
  // heads carry TID 0's tlast, so the discard ends there and B's first pair
  // starts a new page (section 3.2).
  task automatic behind_last_round(int arrangement, int offsets [$]);
    wbe_page a;
    wbe_page b;
    wbe_page held [$];
    wbe_page open [$];
    string   name;
    int      stop;
    int      first_hit;
    int      open_tids;

    case (arrangement)
      0: name = "last pair ahead, B of A's TID";
      1: name = "last pair ahead, B of another TID";
      2: name = "error pair ahead, B of another TID";
      default: name = "error pair ahead, B of the aborted TID";
    endcase
    open_tids = (arrangement == 0) ? 3 : 2;
    for (int tid = 1; tid <= open_tids; tid++) begin
      open.push_back(make_page(tid, CHANGE_HALF));
      offer_lines(open[$], 0, 1, 1, 1);
    end
    foreach (open[i]) wait_pair(open[i], 1);
    // each held page binds lane 2 once the one before has left it
    if (arrangement != 0) begin
      for (int n = 0; n < 3; n++) begin
        held.push_back(make_page(3, CHANGE_FULL));
        hold_page[held[$].id] = 1;
        offer_lines(held[$], 0, 63, 1, 1);
        wait_pair(held[$], 63);
        cycles(20);
      end
      wait_ended(held, 0);
      foreach (held[i]) begin
        answer_t h;
        refault(held[i].number, h);
        if (h.hit && h.rows != 0) release_async(h.tag);
        if (!(h.hit && h.lane == 2)) fail($sformatf("%s: held frame %0d of TID 3 answered hit %0d lane %0d, not lane 2", name, i, h.hit, h.lane));
      end
    end

    a = make_page(0, CHANGE_HALF);
    b = make_page((arrangement == 1 || arrangement == 2) ? 3 : 0, CHANGE_HALF);
    hold_page[b.id] = 1;

    // A's pair at stop waits: lines stop - 4 to stop - 1 fill the FIFO
    stop = (arrangement <= 1) ? 63 : 62;
    offer_lines(a, 0, stop - 5, 1, 1);
    wait_pair(a, stop - 5);
    cycles(200);
    offer_lines(a, stop - 4, stop - 1, 1, 1);
    if (arrangement <= 1) begin
      offer_lines(a, stop, stop, 1, 1);
    end else begin
      evict_list.push_back(early_last(a, stop, 0));
      shadow_list.push_back(early_last(a, stop, 1));
    end
    timed_offsets = offsets;
    timed_page    = b;
    offer_lines(b, 0, 63, 1, 1);
    foreach (open[i]) offer_lines(open[i], 2, 63, 1, 1);

    check_timed(name, b, offsets, 3, first_hit);
    // B's first beats come while A's pair at stop waits at the head
    if (pair_taken(a, stop) && pair_taken(b, 0)) begin
      note($sformatf("%s: A's pair at line %0d taken %0d cycles after its line %0d, B's first pair %0d cycles after",
                     name, stop, evict_taken[line_key(a, stop)] - evict_taken[line_key(a, stop - 4)], stop - 4,
                     evict_taken[line_key(b, 0)] - evict_taken[line_key(a, stop - 4)]));
    end

    free_page_acks(b);
    foreach (held[i]) free_page_acks(held[i]);
    drain();
  endtask

  task automatic test_query_behind_last();
    int  train [$];
    real rtt_kept;

    configure();
    auto_release_delay = -1;
    rtt_kept = rtt_ns;
    rtt_ns   = 100.0;
    train  = {};
    for (int n = 1; n <= BIND_BOUND + 8; n++) train.push_back(n);
    train.push_back(BIND_BOUND + 24);

    for (int arrangement = 0; arrangement <= 3; arrangement++) behind_last_round(arrangement, train);
    rtt_ns = rtt_kept;
    check_status();
    check_all_released();
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  // ==========================================================================
  // writing_order: frames of one page that are being written at once
  // ==========================================================================
  // Interface specification, section 7.2: of two frames of one page that are
  // both being written, the one bound later is the newer. Sixty-four held
  // frames take every tag in turn; frames k and k + 1 share a page when
  // k has the parity of the offset. A query of such a page is accepted while
  // both frames and the frame bound after them are being written, and must
  // answer the newer frame with the tag that its packets carry later. In
  // the pass with offset 0, the last frame has a page of its own and is
  // aborted at its sixth pair, behind the older frames of its lane; the
  // next pass needs every frame of that lane released to have its tags.
  task automatic writing_order_pass(int offset, ref bit [29:0] stale [$]);
    wbe_page wave [$];
    int      ids [$];
    int      newer [$];
    int      stale_ids [$];
    int      stale_index [$];
    int      last_slot;
    for (int k = 0; k < 64; k++) begin
      bit shares;
      shares = (k >= 1) && ((k - 1 - offset) % 2 == 0) && !(k == 63 && offset == 0);
      wave.push_back(make_page(k % 4, CHANGE_SPARSE, shares ? int'(wave[k - 1].number) : -1));
      hold_page[wave[$].id] = 1;
    end
    // frame k on TID k % 4 takes every fourth beat from beat 64 k on, so
    // it binds 64 beats after frame k - 1 and four frames are written at once
    last_slot = 64 * 63 + 3 + 4 * 63;
    for (int slot = 0; slot <= last_slot; slot++) begin
      int k;
      int line;
      k    = (slot - slot % 4) / 64;
      line = (slot - 64 * k - slot % 4) / 4;
      while (k >= 0 && k % 4 != slot % 4) begin
        k--;
        line = (slot - 64 * k - slot % 4) / 4;
      end
      if (k == 63 && offset == 0 && line == 5) begin
        evict_list.push_back(early_last(wave[k], line, 0));
        shadow_list.push_back(early_last(wave[k], line, 1));
      end else if (k >= 0 && k < 64 && line >= 0 && line < 64 && !(k == 63 && offset == 0 && line > 5)) begin
        push_lines(wave[k], line, line);
      end
    end
    // Around the first beats of frame k, a query in every cycle of the
    // page that frame k of the pass before wrote: that frame was released,
    // and with tags taken in the same order frame k takes its tag. The
    // query of each pair follows the first beats of the next frame.
    for (int k = 0; k < 64; k++) begin
      if (k < stale.size()) begin
        if (k >= 1) wait_pair(wave[k - 1], 14);
        for (int n = 0; n < 18; n++) begin
          stale_ids.push_back(refault_async(stale[k]));
          stale_index.push_back(k);
        end
      end
      if (k >= 2 && wave[k - 1].number == wave[k - 2].number) begin
        wait_pair(wave[k], 0);
        cycles(BIND_BOUND + 2);
        ids.push_back(refault_async(wave[k - 1].number));
        newer.push_back(k - 1);
      end
    end
    if (wave[63].number == wave[62].number) begin
      wait_pair(wave[63], 0);
      cycles(BIND_BOUND + 2);
      ids.push_back(refault_async(wave[63].number));
      newer.push_back(63);
    end
    wait_ended(wave, 0);
    foreach (wave[k]) free_page_acks(wave[k]);
    drain();
    foreach (ids[i]) begin
      answer_t  a;
      wbe_frame f;
      f = frame_of(wave[newer[i]]);
      if (!answers.exists(ids[i]) || f == null) begin
        fail($sformatf("writing order: no answer or no frame for page %h", wave[newer[i]].number));
        continue;
      end
      a = answers[ids[i]];
      if (!(a.hit && a.rows == 0 && a.row == 0 && a.tag == f.tag)) begin
        fail($sformatf("writing order: page %h, written at tags %0d and %0d, answered hit %0d rows %0d tag %0d; the frame bound later has tag %0d",
                       wave[newer[i]].number, frame_of(wave[newer[i] - 1]).tag, f.tag, a.hit, a.rows, a.tag, f.tag));
      end
    end
    foreach (stale_ids[i]) begin
      if (!answers.exists(stale_ids[i]) || answers[stale_ids[i]].hit) begin
        fail($sformatf("writing order: page %h, released in the pass before, answered a hit at the binding of a new frame",
                       stale[stale_index[i]]));
      end
    end
    stale = {};
    foreach (wave[k]) stale.push_back(wave[k].number);
    note($sformatf("writing order, offset %0d: %0d queries of pages with two frames being written", offset, ids.size()));
  endtask

  task automatic test_writing_order();
    bit [29:0] stale [$];
    configure();
    gap_pct     = 0;
    tready_pct  = 100;
    drop_pct    = 0;
    drop_first_copy_pct = 0;
    rtt_ns      = 300.0;
    auto_release_delay = 10;
    stale = {};
    writing_order_pass(0, stale);
    writing_order_pass(1, stale);

    check_all_released(64);
  endtask

  task automatic run_one(string name);
    case (name)
      "workload":   test_workload();
      "refault":    test_refault();
      "errors":     test_errors();
      "report_spacing": test_report_spacing();
      "egress":     test_egress();
      "ring_full":  test_ring_full();
      "retransmit": test_retransmit();
      "reset_core": test_reset_core();
      "reset_tx":   test_reset_tx();
      "reset_both": test_reset_both();
      "random":     test_random();
      "same_page_interleave": test_same_page_interleave();
      "abort_marker_place": test_abort_marker_place();
      "status_boundary":  test_status_boundary();
      "full_ring_resend": test_full_ring_resend();
      "query_after_wait": test_query_after_wait();
      "query_behind_last": test_query_behind_last();
      "resend_behind_newer": test_resend_behind_newer();
      "writing_order": test_writing_order();
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test= names one test, or several separated by commas that run in turn
  // after one power-up, so that a run can hold more than one test.
  task automatic run_test();
    int start;
    power_up();
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        if (i > start) note($sformatf("test %s", test_name.substr(start, i - 1)));
        if (i > start) run_one(test_name.substr(start, i - 1));
        else fail($sformatf("empty test name in %s", test_name));
        start = i + 1;
      end
    end
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  initial begin
    model = new();
    model.where = "bench";
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("pages=%d", page_count)) page_count = 0;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    next_page_number   = seed * 4096;
    tready_pct         = 100;
    tready_low_until   = 0;
    rtt_ns             = 500.0;
    auto_release_delay = 40;
    model.precise_release = 1;
    model.exact_retry     = 1;
    model.core_reset(0);
    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);

    run_test();
    finish_run();
  end

  // watchdog in simulated time
  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 150.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_us));
    finish_run();
  end

  function automatic void finish_run();
    int frames_sent;
    if (finished) return;
    finished = 1;
    frames_sent = 0;
    foreach (model.frames[i]) if (model.frames[i].first_seen != NEVER) frames_sent++;
    $display("summary: %0d pages offered, %0d eviction beats taken, %0d segment packets, %0d queries answered, %0d status packets, %0d frames sent since the last core reset",
             pages.size(), evict_beats, packets_seen, answers.num(), status_seen, frames_sent);
    if (model.errors > model.error_limit) $display("... %0d errors in all", model.errors);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", model.errors);
    $finish(0);
  endfunction

endmodule
