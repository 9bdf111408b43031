// ---------------------------------------------------------------------------
// wbe_tracker_frames.sv
// Frame states, pins, lane release order and removal
// ---------------------------------------------------------------------------
module wbe_tracker_frames
  import wbe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_early,
  input  logic                   scan_en,

  // binding, in its compare cycle, and one cycle ahead
  input  logic                   bind_valid,
  input  logic [TAGS-1:0]        bind_select,
  input  logic [5:0]             bind_tag,
  input  logic [1:0]             bind_lane,
  input  logic                   bind_upcoming,

  // record written at frame end
  input  logic                   complete_valid,
  input  logic [5:0]             complete_tag,
  input  logic [6:0]             complete_rows,
  input  logic [1:0]             complete_last,

  // the frame placed in its page's order: it is complete from here
  input  logic                   order_valid,
  input  logic [5:0]             order_tag,

  // last segment acknowledged
  input  logic                   acked_valid,
  input  logic [5:0]             acked_tag,

  // abort from the frame end buffer
  input  logic                   abort_request,
  input  logic [5:0]             abort_tag,
  output logic                   abort_accept,

  // refault: compare vector (zero without a query), pins of the resolve
  // stage, releases
  input  logic [TAGS-1:0]        match,
  input  logic [TAGS-1:0]        pin_select,
  input  logic                   answer_pin,
  input  logic [5:0]             answer_tag,
  input  logic                   unpin_valid,
  input  logic [5:0]             unpin_tag,

  // sends queued or in progress
  input  logic [TAGS-1:0]        sending,

  // removal of a frame (release or abort)
  output logic                   remove_valid,
  output logic [5:0]             remove_tag,

  // per-tag state
  output logic [TAGS-1:0]        filling,
  output logic [TAGS-1:0]        complete,
  output logic [TAGS-1:0]        acknowledged,
  output logic [TAGS-1:0][1:0]   frame_lane,
  output logic [TAGS-1:0][6:0]   frame_rows,
  output logic [TAGS-1:0][1:0]   last_segment,
  output logic [TAGS-1:0][7:0]   frame_seq,

  // ring release
  output logic                   rel_valid,
  output logic [1:0]             rel_lane,
  output logic [6:0]             rel_rows,

  output logic [6:0]             pin_total,
  output logic [15:0]            count_bad_releases
);

  // Assertions are armed once a reset has been held for 8 cycles: state is
  // arbitrary before. From a random start, the registers between a reset pin
  // and this unit (at most four) can give a shorter reset of arbitrary state;
  // a reset pin is held for at least 64 cycles.
  logic       reset_seen = 1'b0;
  logic [2:0] reset_held = 3'd0;

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_held <= reset_held + 3'(reset_held != 3'd7);
      if (reset_held == 3'd7) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_held <= 3'd0;
    end
  end

  localparam logic [1:0] STATE_FREE     = 2'd0;
  localparam logic [1:0] STATE_FILLING  = 2'd1;
  localparam logic [1:0] STATE_COMPLETE = 2'd2;
  localparam logic [1:0] STATE_ACKED    = 2'd3;

  logic [TAGS-1:0][1:0] state;
  logic [TAGS-1:0][5:0] pin;

  logic [TAGS-1:0] complete_select;
  logic [TAGS-1:0] order_select;
  logic [TAGS-1:0] acked_select;
  logic [TAGS-1:0] remove_select;
  logic            removal_is_release;
  logic [TAGS-1:0] unpin_select;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      complete_select[i] = complete_valid & (complete_tag == 6'(i));
      order_select[i]    = order_valid & (order_tag == 6'(i));
      acked_select[i]    = acked_valid & (acked_tag == 6'(i));
      remove_select[i]   = remove_valid & (remove_tag == 6'(i));
      unpin_select[i]    = unpin_valid & (unpin_tag == 6'(i));
      filling[i]         = state[i] == STATE_FILLING;
      complete[i]        = state[i] == STATE_COMPLETE;
      acknowledged[i]    = state[i] == STATE_ACKED;
    end
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= '0;
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        if (remove_select[i]) begin
          state[i] <= STATE_FREE;
        end else if (bind_select[i]) begin
          state[i] <= STATE_FILLING;
        end else if (order_select[i]) begin
          state[i] <= STATE_COMPLETE;
        end else if (acked_select[i]) begin
          state[i] <= STATE_ACKED;
        end
      end
    end
  end

  // lane, set at binding
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_lane <= '0;
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        if (bind_select[i]) begin
          frame_lane[i] <= bind_lane;
        end
      end
    end
  end

  // rows and segment count, set at the record write; sequence number, at
  // removal
  for (genvar i = 0; i < TAGS; i++) begin : g_tag
    logic record_clk;
    logic seq_clk;

    wbe_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (complete_select[i]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    logic [6:0] rows_q;
    logic [1:0] last_q;
    logic [7:0] seq_q;

    always_ff @(posedge record_clk) begin
      rows_q <= complete_rows;
      last_q <= complete_last;
    end

    assign frame_rows[i]   = rows_q;
    assign last_segment[i] = last_q;

    // An aborted page leaves the number as it was: the remote node takes
    // only the next number as a new frame of the tag.
    wbe_clock_gate u_seq_gate (
      .clk         (clk),
      .enable      ((remove_select[i] & removal_is_release) | reset),
      .test_enable (scan_en),
      .gated_clk   (seq_clk)
    );

    always_ff @(posedge seq_clk) begin
      if (reset) begin
        seq_q <= '0;
      end else begin
        seq_q <= seq_q + 8'd1;
      end
    end

    assign frame_seq[i] = seq_q;
  end

  // ==========================================================================
  // Pins
  // ==========================================================================
  // A pin and a release of one tag in one cycle cancel; a release of a tag
  // with no pin changes nothing.
  always_ff @(posedge clk) begin
    if (reset) begin
      pin <= '0;
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        if (pin_select[i] && !unpin_select[i]) begin
          pin[i] <= pin[i] + 6'd1;
        end else if (unpin_select[i] && !pin_select[i] && pin[i] != '0) begin
          pin[i] <= pin[i] - 6'd1;
        end
      end
    end
  end

  // The total and the bad-release count follow one cycle later, from the
  // registered pin of the answer stage, so that the total rises at the edge
  // that sends the pinned answer.
  logic       unpin_late_valid;
  logic [5:0] unpin_late_tag;
  logic       unpin_late_held;
  logic       unpin_cancel;

  always_ff @(posedge clk) begin
    if (reset) begin
      unpin_late_valid <= 1'b0;
    end else begin
      unpin_late_valid <= unpin_valid;
    end
    unpin_late_tag  <= unpin_tag;
    unpin_late_held <= pin[unpin_tag] != '0;
  end

  logic pin_added;
  logic pin_removed;
  logic pin_missing;

  assign unpin_cancel = answer_pin & unpin_late_valid & (answer_tag == unpin_late_tag);
  assign pin_added    = answer_pin & ~unpin_cancel;
  assign pin_removed  = unpin_late_valid & ~unpin_cancel & unpin_late_held;
  assign pin_missing  = unpin_late_valid & ~unpin_cancel & ~unpin_late_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_total          <= '0;
      count_bad_releases <= '0;
    end else begin
      pin_total          <= pin_total + 7'(pin_added) - 7'(pin_removed);
      count_bad_releases <= count_bad_releases + 16'(pin_missing);
    end
  end

  // ==========================================================================
  // Lane release order
  // ==========================================================================
  // Each lane keeps its frames in binding order as a doubly linked list.
  logic [LANES-1:0][5:0] head;
  logic [LANES-1:0][5:0] last;
  logic [LANES-1:0]      occupied;
  logic [TAGS-1:0][5:0]  next;
  logic [TAGS-1:0][5:0]  previous;

  // the list position of the removed frame, registered when its slot is claimed
  logic [1:0] remove_lane;
  logic       remove_head;
  logic       remove_last;
  logic [5:0] remove_previous;
  logic [5:0] remove_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      head     <= '0;
      last     <= '0;
      occupied <= '0;
      next     <= '0;
      previous <= '0;
    end else if (bind_valid) begin
      if (occupied[bind_lane]) begin
        next[last[bind_lane]] <= bind_tag;
        previous[bind_tag]    <= last[bind_lane];
      end else begin
        head[bind_lane]     <= bind_tag;
        occupied[bind_lane] <= 1'b1;
      end
      last[bind_lane] <= bind_tag;
    end else if (remove_valid) begin
      if (remove_head && remove_last) begin
        occupied[remove_lane] <= 1'b0;
      end else if (remove_head) begin
        head[remove_lane] <= remove_next;
      end else if (remove_last) begin
        last[remove_lane] <= remove_previous;
      end else begin
        next[remove_previous] <= remove_next;
        previous[remove_next] <= remove_previous;
      end
    end
  end

  // ==========================================================================
  // Removal slot
  // ==========================================================================
  // A removal takes a slot that is claimed one cycle ahead: never in the
  // cycle of a binding compare, and never in two consecutive cycles, so the
  // list position taken at the claim still holds in the slot. Aborts take
  // the slot first; otherwise the head of one lane that is acknowledged,
  // unpinned and idle is offered for release.
  logic [TAGS-1:0]       releasable;
  logic [LANES-1:0]      lane_ready;
  logic [LANES-1:0][5:0] head_next;
  logic [LANES-1:0]      head_last;
  logic [1:0]            lane_turn;
  logic                  slot_free;
  logic                  release_pick;
  logic [1:0]            release_lane;
  logic [1:0]            abort_lane;

  logic                  abort_stage_valid;
  logic [5:0]            abort_stage_tag;
  logic                  release_stage_valid;
  logic [5:0]            release_stage_tag;
  logic [1:0]            release_stage_lane;
  logic                  release_cancel;
  logic                  release_fire;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      releasable[i] = acknowledged[i] & (pin[i] == '0) & ~sending[i] & ~match[i];
    end
    for (int l = 0; l < LANES; l++) begin
      lane_ready[l] = occupied[l] & releasable[head[l]];
      head_next[l]  = next[head[l]];
      head_last[l]  = last[l] == head[l];
    end
  end

  assign slot_free    = ~bind_upcoming & ~bind_valid & ~abort_stage_valid & ~release_stage_valid;
  assign abort_accept = slot_free & abort_request;
  assign release_pick = slot_free & ~abort_request & (|lane_ready);
  assign abort_lane   = frame_lane[abort_tag];

  // rotating lane priority
  always_comb begin
    release_lane = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (lane_ready[2'(lane_turn + 2'(k))]) begin
        release_lane = 2'(lane_turn + 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      abort_stage_valid   <= 1'b0;
      release_stage_valid <= 1'b0;
      lane_turn           <= '0;
    end else begin
      abort_stage_valid   <= abort_accept;
      release_stage_valid <= release_pick;
      if (release_pick) begin
        lane_turn <= release_lane + 2'd1;
      end
    end
    abort_stage_tag    <= abort_tag;
    release_stage_tag  <= head[release_lane];
    release_stage_lane <= release_lane;
    if (abort_request) begin
      remove_lane     <= abort_lane;
      remove_head     <= head[abort_lane] == abort_tag;
      remove_last     <= last[abort_lane] == abort_tag;
      remove_previous <= previous[abort_tag];
      remove_next     <= next[abort_tag];
    end else begin
      remove_lane     <= release_lane;
      remove_head     <= 1'b1;
      remove_last     <= head_last[release_lane];
      remove_previous <= '0;
      remove_next     <= head_next[release_lane];
    end
  end

  // a frame that the refault in resolve matches may be pinned now: keep it
  assign release_cancel = match[release_stage_tag];
  assign release_fire   = release_stage_valid & ~release_cancel;

  assign remove_valid = abort_stage_valid | release_fire;
  assign remove_tag   = abort_stage_valid ? abort_stage_tag : release_stage_tag;
  assign removal_is_release = ~abort_stage_valid;

  // ==========================================================================
  // Release report
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset_early) begin
      rel_valid <= 1'b0;
      rel_lane  <= '0;
      rel_rows  <= '0;
    end else begin
      rel_valid <= release_fire;
      rel_lane  <= release_fire ? release_stage_lane : 2'd0;
      rel_rows  <= release_fire ? frame_rows[release_stage_tag] : 7'd0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) bind_valid |-> state[bind_tag] == STATE_FREE)
    else $error("binding of a tag that is in use");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) complete_valid |-> state[complete_tag] == STATE_FILLING)
    else $error("frame end of a tag that is not filling");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) order_valid |-> state[order_tag] == STATE_FILLING)
    else $error("frame order of a tag that is not filling");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) acked_valid |-> state[acked_tag] == STATE_COMPLETE)
    else $error("acknowledgment of a frame that is not complete");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) abort_stage_valid |-> state[abort_stage_tag] == STATE_FILLING)
    else $error("abort of a frame that is not filling");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
                   release_fire |-> (state[remove_tag] == STATE_ACKED && pin[remove_tag] == '0 && !sending[remove_tag]
                                     && !pin_select[remove_tag] && remove_head))
    else $error("release of a frame that is pinned, unacknowledged, sending or not oldest in its lane");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) remove_valid |-> remove_lane == frame_lane[remove_tag]
                   && remove_head == (head[remove_lane] == remove_tag) && remove_last == (last[remove_lane] == remove_tag))
    else $error("stale list position at a removal");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) remove_valid |=> !remove_valid)
    else $error("removals in consecutive cycles");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) (|(pin_select & ~(complete | acknowledged))) == 1'b0)
    else $error("pin of a frame that is free or filling");

  for (genvar i = 0; i < TAGS; i++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) (state[i] == STATE_FREE) |-> pin[i] == '0)
      else $error("free tag with a pin");
    assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) (pin_select[i] && !unpin_select[i]) |-> pin[i] != 6'd63)
      else $error("pin count overflow");
  end


endmodule
