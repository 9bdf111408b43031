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
  input  logic [29:0]           bind_next_page,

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
  // An entry matches while valid and enabled. The tail flag marks the newest
  // frame of a page, pred links a frame to the newest older frame of its page.
  logic [TAGS-1:0][29:0] page;
  logic [TAGS-1:0]       valid;
  logic [TAGS-1:0]       enabled;
  logic [TAGS-1:0]       tail;
  logic [TAGS-1:0][5:0]  pred;
  logic [TAGS-1:0]       link;

  logic [TAGS-1:0]       remove_select;
  logic [TAGS-1:0]       bind_match;
  logic [5:0]            bind_pred;
  logic                  bind_link;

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
  // Binding compare
  // ==========================================================================
  // The second compare of a binding finds the tail of the page among the
  // enabled entries: the newest older frame that the new one must wait for.
  // The page equality is taken a cycle early, from the input register; the
  // entry written in that cycle is compared with the binding being written.
  logic [TAGS-1:0] bind_equal;
  logic            bind_forward;

  assign bind_forward = bind_page == bind_next_page;

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      bind_equal[i] <= bind_select[i] ? bind_forward : (page[i] == bind_next_page);
    end
  end

  always_comb begin
    bind_pred = '0;
    for (int i = 0; i < TAGS; i++) begin
      bind_match[i] = valid[i] & enabled[i] & tail[i] & bind_equal[i];
      bind_pred     = bind_pred | ({6{bind_match[i]}} & 6'(i));
    end
  end

  assign bind_link = |bind_match;

  // ==========================================================================
  // Removal, tail restore and relinking
  // ==========================================================================
  logic       restore_valid;
  logic [5:0] restore_tag;
  logic       relink_valid;
  logic [5:0] relink_tag;
  logic [5:0] relink_pred;
  logic       relink_link;
  logic       supersede_hit;
  logic [5:0] supersede_target;

  // the removed tail hands the tail flag back to its predecessor (abort)
  assign restore_valid = remove_valid & tail[remove_tag] & link[remove_tag];
  assign restore_tag   = pred[remove_tag];

  // Frames that waited for a removed frame wait for its predecessor instead.
  // This runs one cycle after the removal; removals are at least two cycles
  // apart, so the removed frame's own link is still current then.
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
          tail[i]    <= 1'b1;
          pred[i]    <= bind_pred;
          link[i]    <= bind_link;
        end else begin
          if (remove_select[i]) begin
            valid[i] <= 1'b0;
          end

          if (supersede_hit && supersede_target == 6'(i)) begin
            enabled[i] <= 1'b0;
          end

          if (remove_select[i] || (bind_valid && bind_match[i])) begin
            tail[i] <= 1'b0;
          end else if (restore_valid && restore_tag == 6'(i)) begin
            tail[i] <= 1'b1;
          end

          if (relink_valid && link[i] && pred[i] == relink_tag) begin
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
  // Only the upper triangle is stored: bit (i, j), i < j, is set when entry j
  // is younger than entry i, and the lower triangle is its complement. A
  // binding of entry n sets column n and clears row n.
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

  // A tag freed since the compare no longer takes part; the newest match is
  // a match with no younger match.
  logic [TAGS-1:0] candidate;

  assign candidate = match & valid;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      newest[i] = candidate[i] & ~|(candidate & younger[i]);
    end
  end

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
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) $onehot0(bind_match))
    else $error("two enabled tails of one page");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(bind_valid && remove_valid))
    else $error("binding and removal in one cycle");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) remove_valid |-> valid[remove_tag])
    else $error("removal of a tag without a CAM entry");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) $onehot0(newest))
    else $error("more than one newest match");

endmodule
