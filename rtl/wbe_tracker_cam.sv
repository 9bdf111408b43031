// ---------------------------------------------------------------------------
// wbe_tracker_cam.sv
// Page CAM, order matrix and same-page chains
// ---------------------------------------------------------------------------
module wbe_tracker_cam
  import wbe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // refault compare, newest match of the registered compare
  input  logic                  query_valid,
  input  logic [29:0]           query_page,
  output logic                  match_valid,
  output logic [TAGS-1:0]       match,
  output logic [TAGS-1:0]       newest,

  // binding
  input  logic                  bind_valid,
  input  logic [TAGS-1:0]       bind_select,
  input  logic [5:0]            bind_tag,
  input  logic [29:0]           bind_page,

  // frame end (record written), and the frame placed in its page's order
  input  logic                  end_valid,
  input  logic [5:0]            end_tag,
  input  logic [TAGS-1:0]       filling,
  output logic                  order_valid,
  output logic [5:0]            order_tag,

  // removal and superseding
  input  logic                  remove_valid,
  input  logic [5:0]            remove_tag,
  input  logic                  supersede_valid,
  input  logic [5:0]            supersede_tag,

  // same-page chain of one tag
  input  logic [5:0]            chain_tag,
  output logic [5:0]            chain_pred,
  output logic                  chain_link,

  output logic [TAGS-1:0]       entry_valid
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

  // ==========================================================================
  // Entries
  // ==========================================================================
  // An entry matches while valid and enabled. The frames of one page are
  // ordered by frame end: a frame that is still being written is newer than
  // every frame of its page that has reached frame end. The tail flag marks
  // the frame of a page that reached frame end last; pred links a frame, at
  // its frame end, to the tail it found, the newest older frame of its page.
  // A frame being written has no tail flag and no link.
  logic [TAGS-1:0][29:0] page;
  logic [TAGS-1:0]       valid;
  logic [TAGS-1:0]       enabled;
  logic [TAGS-1:0]       tail;
  logic [TAGS-1:0][5:0]  pred;
  logic [TAGS-1:0]       link;

  logic [TAGS-1:0]       remove_select;

  assign entry_valid = valid;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      remove_select[i] = remove_valid & (remove_tag == 6'(i));
    end
  end

  // page registers, one clock gate per entry
  for (genvar i = 0; i < TAGS; i++) begin : g_entry
    logic entry_clk;

    wbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (bind_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [29:0] entry_page;

    always_ff @(posedge entry_clk) begin
      entry_page <= bind_page;
    end

    assign page[i] = entry_page;
  end

  // ==========================================================================
  // Frame end order
  // ==========================================================================
  // Three cycles from the record write: the ended frame's page is read from
  // its entry, compared with every entry, and in the third cycle the frame
  // takes the tail flag of its page and links to the old tail. The frame
  // becomes complete in that third cycle, so it is never sent, nor answered
  // as complete, before it has its place in the order. Frame ends follow one
  // another by one cycle or more; each compare is independent of the chain
  // state, and the third cycle reads the tail flags as the frame end of the
  // cycle before left them.
  //
  // What may meet the third cycle:
  // - a binding: the bound entry has no tail flag, so a compare against its
  //   old page never matches;
  // - a removal: only a frame that reached frame end and was acknowledged is
  //   removed from a chain (an aborted frame never reached frame end). If the
  //   removed frame is the tail found, the new frame links to it and the
  //   relink of the next cycle moves the link to its predecessor;
  // - a supersede: the acknowledged frame's predecessor is never a tail, and
  //   the frame that ends is not yet complete, so it is not acknowledged;
  // - a refault compare: the newest match reads the tail flags and the frame
  //   states of one cycle, both changed at the same edge.
  logic [TAGS-1:0] end_select;
  logic [29:0]     end_page;
  logic            read_stage_valid;
  logic [5:0]      read_stage_tag;
  logic [29:0]     read_stage_page;
  logic            compare_stage_valid;
  logic [5:0]      compare_stage_tag;
  logic [TAGS-1:0] compare_stage_equal;
  logic [TAGS-1:0] order_select;
  logic [TAGS-1:0] order_match;
  logic [5:0]      order_pred;
  logic            order_link;

  always_comb begin
    end_page = '0;
    for (int i = 0; i < TAGS; i++) begin
      end_select[i] = end_valid & (end_tag == 6'(i));
      end_page      = end_page | ({30{end_select[i]}} & page[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage_valid    <= 1'b0;
      compare_stage_valid <= 1'b0;
    end else begin
      read_stage_valid    <= end_valid;
      compare_stage_valid <= read_stage_valid;
    end
    read_stage_tag    <= end_tag;
    read_stage_page   <= end_page;
    compare_stage_tag <= read_stage_tag;
    for (int i = 0; i < TAGS; i++) begin
      compare_stage_equal[i] <= page[i] == read_stage_page;
    end
  end

  assign order_valid = compare_stage_valid;
  assign order_tag   = compare_stage_tag;

  always_comb begin
    order_pred = '0;
    for (int i = 0; i < TAGS; i++) begin
      order_select[i] = order_valid & (order_tag == 6'(i));
      order_match[i]  = order_valid & valid[i] & enabled[i] & tail[i] & compare_stage_equal[i];
      order_pred      = order_pred | ({6{order_match[i]}} & 6'(i));
    end
  end

  assign order_link = |order_match;

  // ==========================================================================
  // Removal and relinking
  // ==========================================================================
  logic       relink_valid;
  logic [5:0] relink_tag;
  logic [5:0] relink_pred;
  logic       relink_link;
  logic       supersede_hit;
  logic [5:0] supersede_target;

  // Frames that waited for a removed frame wait for its predecessor instead.
  // This runs one cycle after the removal; removals are at least two cycles
  // apart, so the removed frame's own link is still current then. A removed
  // tail leaves its page without one: its predecessors were disabled when it
  // was acknowledged, so no later frame of the page has to wait for them.
  always_ff @(posedge clk) begin
    if (reset) begin
      relink_valid <= 1'b0;
    end else begin
      relink_valid <= remove_valid;
    end
    relink_tag  <= remove_tag;
    relink_pred <= pred[remove_tag];
    relink_link <= link[remove_tag];
  end

  // an acknowledged frame disables the older frame of its page
  assign supersede_hit    = supersede_valid & link[supersede_tag];
  assign supersede_target = pred[supersede_tag];

  // ==========================================================================
  // Entry state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      valid   <= '0;
      enabled <= '0;
      tail    <= '0;
      link    <= '0;
      pred    <= '0;
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        if (bind_select[i]) begin
          valid[i]   <= 1'b1;
          enabled[i] <= 1'b1;
          tail[i]    <= 1'b0;
          link[i]    <= 1'b0;
        end else begin
          if (remove_select[i]) begin
            valid[i] <= 1'b0;
          end

          if (supersede_hit && supersede_target == 6'(i)) begin
            enabled[i] <= 1'b0;
          end

          if (remove_select[i] || order_match[i]) begin
            tail[i] <= 1'b0;
          end else if (order_select[i]) begin
            tail[i] <= 1'b1;
          end

          if (order_select[i]) begin
            pred[i] <= order_pred;
            link[i] <= order_link;
          end else if (relink_valid && link[i] && pred[i] == relink_tag) begin
            pred[i] <= relink_pred;
            link[i] <= relink_link;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Order matrix
  // ==========================================================================
  // Binding order, used among frames that are being written. Only the upper
  // triangle is stored: bit (i, j), i < j, is set when entry j was bound
  // after entry i, and the lower triangle is its complement. A binding of
  // entry n sets column n and clears row n.
  logic [7:0] order_clk;

  for (genvar g = 0; g < 8; g++) begin : g_order_gate
    wbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (bind_valid),
      .test_enable (scan_en),
      .gated_clk   (order_clk[g])
    );
  end

  logic [TAGS-1:0][TAGS-1:0] younger;

  for (genvar i = 0; i < TAGS - 1; i++) begin : g_order_row
    logic [TAGS-1:i+1] bits;

    always_ff @(posedge order_clk[i / 8]) begin
      for (int j = i + 1; j < TAGS; j++) begin
        bits[j] <= bind_select[j] | (bits[j] & ~bind_select[i]);
      end
    end
  end

  for (genvar i = 0; i < TAGS; i++) begin : g_younger_row
    for (genvar j = 0; j < TAGS; j++) begin : g_younger_bit
      if (j > i) begin : g_upper
        assign younger[i][j] = g_order_row[i].bits[j];
      end else if (j < i) begin : g_lower
        assign younger[i][j] = ~g_order_row[j].bits[i];
      end else begin : g_diagonal
        assign younger[i][j] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Refault compare and newest match
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
      match       <= '0;
    end else begin
      match_valid <= query_valid;
      for (int i = 0; i < TAGS; i++) begin
        match[i] <= query_valid & valid[i] & enabled[i] & (page[i] == query_page);
      end
    end
  end

  // A tag freed since the compare no longer takes part. Frames being written
  // are the newest, the one bound last first; without one, the newest match
  // is the tail, the frame of the page that reached frame end last. A tail
  // removed since the compare was acknowledged before it, so its older
  // frames no longer matched at the compare.
  logic [TAGS-1:0] candidate;
  logic [TAGS-1:0] candidate_filling;
  logic [TAGS-1:0] newest_filling;

  assign candidate         = match & valid;
  assign candidate_filling = candidate & filling;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      newest_filling[i] = candidate_filling[i] & ~|(candidate_filling & younger[i]);
    end
  end

  assign newest = (|candidate_filling) ? newest_filling : (candidate & tail);

  // ==========================================================================
  // Same-page chain lookup
  // ==========================================================================
  assign chain_pred = pred[chain_tag];
  assign chain_link = link[chain_tag];

  // ==========================================================================
  // Assertions
  // ==========================================================================
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) bind_select == (bind_valid ? (64'd1 << bind_tag) : 64'd0))
    else $error("binding select does not match the binding tag");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) bind_valid |-> !valid[bind_tag])
    else $error("binding of a tag that holds a CAM entry");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) $onehot0(order_match))
    else $error("two enabled tails of one page");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) order_valid |-> valid[order_tag] && !tail[order_tag] && !link[order_tag])
    else $error("frame end of a tag without a CAM entry, or already in its page's order");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) order_valid |-> (bind_select & order_select) == '0 && !(remove_valid && remove_tag == order_tag))
    else $error("binding or removal of a frame at its frame end");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) supersede_hit |-> !tail[supersede_target])
    else $error("superseded frame is the tail of its page");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(bind_valid && remove_valid))
    else $error("binding and removal in one cycle");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) remove_valid |-> valid[remove_tag])
    else $error("removal of a tag without a CAM entry");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) $onehot0(newest))
    else $error("more than one newest match");

endmodule
