// ---------------------------------------------------------------------------
// wbe_top_ingress.sv
// Stream skid buffers, pairing, lane binding and credits
// ---------------------------------------------------------------------------
module wbe_top_ingress
  import wbe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 reset_early,
  input  logic                 scan_en,

  // eviction stream pins
  input  logic [511:0]         evict_tdata,
  input  logic                 evict_tvalid,
  input  logic                 evict_tlast,
  input  logic [1:0]           evict_tid,
  input  logic [29:0]          evict_tuser,
  output logic                 evict_tready,

  // shadow stream pins
  input  logic [511:0]         shadow_tdata,
  input  logic                 shadow_tvalid,
  input  logic                 shadow_tlast,
  input  logic [1:0]           shadow_tid,
  output logic                 shadow_tready,

  // beat pairs and abort tokens to the first spine stage
  output logic [LANES-1:0]     spine_valid,
  output logic                 spine_first,
  output logic                 spine_last,
  output logic                 spine_abort,
  output logic [5:0]           spine_tag,
  output logic [7:0]           spine_seq,
  output logic [29:0]          spine_page_number,
  output logic [511:0]         spine_page,
  output logic [511:0]         spine_shadow,

  // lane ingress FIFO credits
  input  logic [LANES-1:0]     in_credit,

  // frame end reports of the lanes
  input  logic [LANES-1:0]     fe_valid,
  input  logic [LANES-1:0]     fe_abort,
  input  logic [LANES*7-1:0]   fe_rows,

  // ring space released by the tracker
  input  logic                 rel_valid,
  input  logic [1:0]           rel_lane,
  input  logic [6:0]           rel_rows,

  // free tags from the tracker
  input  logic                 tag_valid,
  input  logic [5:0]           tag_id,
  input  logic [7:0]           tag_seq,
  output logic                 tag_credit,

  // binding to the tracker
  output logic                 bind_valid,
  output logic [5:0]           bind_tag,
  output logic [1:0]           bind_lane,
  output logic [29:0]          bind_page_number,

  // pairing error counter
  output logic [15:0]          count_pairing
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

  localparam int          TIDS        = 4;
  localparam int          FIFO_DEPTH  = 4;
  localparam logic [8:0]  RING_START  = 9'(RING_ROWS);
  localparam logic [8:0]  FRAME_LIMIT = 9'(FRAME_ROWS_MAX);
  localparam logic [8:0]  TWO_FRAMES  = 9'(2 * FRAME_ROWS_MAX);

  // ===========================================================================
  // Skid buffers
  // ===========================================================================
  logic         evict_head_valid;
  logic [511:0] evict_head_data;
  logic         evict_head_last;
  logic [3:0]   evict_head_select;
  logic         evict_pop;
  logic [1:0]   evict_entry_load;
  logic         evict_read_pointer;
  logic         evict_second_valid;
  logic         evict_second_last;
  logic [3:0]   evict_second_select;

  logic         shadow_head_valid;
  logic [511:0] shadow_head_data;
  logic         shadow_head_last;
  logic [3:0]   shadow_head_select;
  logic         shadow_pop;
  logic         shadow_second_valid;
  logic         shadow_second_last;
  logic [3:0]   shadow_second_select;

  wbe_top_skid u_evict_skid (
    .clk               (clk),
    .reset             (reset),
    .reset_early       (reset_early),
    .scan_en           (scan_en),
    .tdata             (evict_tdata),
    .tvalid            (evict_tvalid),
    .tlast             (evict_tlast),
    .tid               (evict_tid),
    .tready            (evict_tready),
    .head_valid        (evict_head_valid),
    .head_data         (evict_head_data),
    .head_last         (evict_head_last),
    .head_tid_select   (evict_head_select),
    .head_pop          (evict_pop),
    .second_valid      (evict_second_valid),
    .second_last       (evict_second_last),
    .second_tid_select (evict_second_select),
    .entry_load        (evict_entry_load),
    .read_pointer      (evict_read_pointer)
  );

  wbe_top_skid u_shadow_skid (
    .clk               (clk),
    .reset             (reset),
    .reset_early       (reset_early),
    .scan_en           (scan_en),
    .tdata             (shadow_tdata),
    .tvalid            (shadow_tvalid),
    .tlast             (shadow_tlast),
    .tid               (shadow_tid),
    .tready            (shadow_tready),
    .head_valid        (shadow_head_valid),
    .head_data         (shadow_head_data),
    .head_last         (shadow_head_last),
    .head_tid_select   (shadow_head_select),
    .head_pop          (shadow_pop),
    .second_valid      (shadow_second_valid),
    .second_last       (shadow_second_last),
    .second_tid_select (shadow_second_select),
    .entry_load        (),
    .read_pointer      ()
  );

  // page numbers beside the eviction entries
  logic [1:0]  page_number_clk;
  logic [29:0] page_number_entry [2];
  logic [29:0] evict_head_page_number;
  logic [29:0] evict_second_page_number;

  for (genvar entry = 0; entry < 2; entry++) begin : g_page_number
    wbe_clock_gate u_page_number_gate (
      .clk         (clk),
      .enable      (evict_entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (page_number_clk[entry])
    );

    logic [29:0] stored;

    always_ff @(posedge page_number_clk[entry]) begin
      stored <= evict_tuser;
    end

    assign page_number_entry[entry] = stored;
  end

  assign evict_head_page_number   = page_number_entry[evict_read_pointer];
  assign evict_second_page_number = page_number_entry[~evict_read_pointer];

  // ===========================================================================
  // Returns from the partitions, registered on arrival
  // ===========================================================================
  logic [LANES-1:0] in_credit_q;
  logic [LANES-1:0] fe_valid_q;
  logic [LANES-1:0] fe_abort_q;
  logic [6:0]       fe_rows_q [LANES];
  logic             rel_valid_q;
  logic [1:0]       rel_lane_q;
  logic [6:0]       rel_rows_q;
  logic             tag_valid_q;
  logic [5:0]       tag_id_q;
  logic [7:0]       tag_seq_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_credit_q <= '0;
      fe_valid_q  <= '0;
      rel_valid_q <= 1'b0;
      tag_valid_q <= 1'b0;
    end else begin
      in_credit_q <= in_credit;
      fe_valid_q  <= fe_valid;
      rel_valid_q <= rel_valid;
      tag_valid_q <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    fe_abort_q <= fe_abort;
    for (int lane = 0; lane < LANES; lane++) begin
      fe_rows_q[lane] <= fe_rows[7*lane +: 7];
    end
    rel_lane_q <= rel_lane;
    rel_rows_q <= rel_rows;
    tag_id_q   <= tag_id;
    tag_seq_q  <= tag_seq;
  end

  // rows returned to each lane, summed one cycle later
  logic [7:0] frame_end_rows [LANES];
  logic [6:0] released_rows  [LANES];
  logic [7:0] ring_return    [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      frame_end_rows[lane] = 8'd0;
      if (fe_valid_q[lane]) begin
        frame_end_rows[lane] = fe_abort_q[lane] ? 8'(FRAME_ROWS_MAX) : 8'(FRAME_ROWS_MAX) - {1'b0, fe_rows_q[lane]};
      end
      released_rows[lane] = (rel_valid_q && rel_lane_q == 2'(lane)) ? rel_rows_q : 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset) begin
        ring_return[lane] <= 8'd0;
      end else begin
        ring_return[lane] <= frame_end_rows[lane] + {1'b0, released_rows[lane]};
      end
    end
  end

  // ===========================================================================
  // Tag queue
  // ===========================================================================
  logic [3:0] tag_entry_clk;
  logic [5:0] tag_entry_id  [4];
  logic [7:0] tag_entry_seq [4];
  logic [1:0] tag_write_pointer;
  logic [1:0] tag_read_pointer;
  logic [2:0] tag_count;
  logic       tag_available;
  logic [2:0] tag_count_kept;
  logic [2:0] tag_count_taken;
  logic [5:0] tag_head_id;
  logic [7:0] tag_head_seq;
  logic       bind_go;

  assign tag_available   = (tag_count != 3'd0);
  assign tag_count_kept  = tag_count + 3'(tag_valid_q);
  assign tag_count_taken = tag_valid_q ? tag_count : tag_count - 3'd1;
  assign tag_head_id     = tag_entry_id[tag_read_pointer];
  assign tag_head_seq    = tag_entry_seq[tag_read_pointer];

  for (genvar entry = 0; entry < 4; entry++) begin : g_tag_entry
    wbe_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_valid_q && tag_write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (tag_entry_clk[entry])
    );

    logic [5:0] stored_id;
    logic [7:0] stored_seq;

    always_ff @(posedge tag_entry_clk[entry]) begin
      stored_id  <= tag_id_q;
      stored_seq <= tag_seq_q;
    end

    assign tag_entry_id[entry]  = stored_id;
    assign tag_entry_seq[entry] = stored_seq;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_write_pointer <= 2'd0;
      tag_read_pointer  <= 2'd0;
      tag_count         <= 3'd0;
    end else begin
      if (tag_valid_q) begin
        tag_write_pointer <= tag_write_pointer + 2'd1;
      end
      if (bind_go) begin
        tag_read_pointer <= tag_read_pointer + 2'd1;
      end
      tag_count <= bind_go ? tag_count_taken : tag_count_kept;
    end
  end

  // ===========================================================================
  // Pairing
  // ===========================================================================
  logic [TIDS-1:0] discard_evict;
  logic [TIDS-1:0] discard_shadow;
  logic [TIDS-1:0] page_open;
  logic [TIDS-1:0] last_beat;
  logic [5:0]      beat_count [TIDS];
  logic [1:0]      lane_of    [TIDS];

  logic            evict_drop;
  logic            shadow_drop;
  logic            pair_present;
  logic            pair_error;
  logic [1:0]      pair_lane_bound;
  logic [TIDS-1:0] aborted;
  logic [LANES-1:0] abort_lanes;
  logic [LANES-1:0] fifo_ready;
  logic            abort_ready;
  logic            error_go;

  // The heads' TIDs come decoded, so each lookup below is an AND-OR.
  // Discarded heads leave one stream alone; a pair needs both heads kept.
  assign evict_drop   = evict_head_valid & (|(discard_evict & evict_head_select));
  assign shadow_drop  = shadow_head_valid & (|(discard_shadow & shadow_head_select));
  assign pair_present = evict_head_valid & shadow_head_valid
                      & ~(|(discard_evict & evict_head_select)) & ~(|(discard_shadow & shadow_head_select));

  assign pair_error = (evict_head_select != shadow_head_select)
                    | (evict_head_last != shadow_head_last)
                    | (evict_head_last != (|(last_beat & evict_head_select)));

  // aborted pages and their abort tokens
  always_comb begin
    abort_lanes     = '0;
    pair_lane_bound = 2'd0;
    aborted         = evict_head_select | shadow_head_select;
    for (int tid = 0; tid < TIDS; tid++) begin
      if (aborted[tid] && page_open[tid]) begin
        abort_lanes[lane_of[tid]] = 1'b1;
      end
      if (evict_head_select[tid]) begin
        pair_lane_bound = lane_of[tid];
      end
    end
  end

  assign abort_ready = &(fifo_ready | ~abort_lanes);
  assign error_go    = pair_present & pair_error & abort_ready;

  // ===========================================================================
  // Binding
  // ===========================================================================
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] ring_room;
  logic [LANES-1:0] eligible;
  logic [1:0]       chosen_lane;
  logic             bind_room;
  logic             first_pair;
  logic [1:0]       pair_lane;
  logic             pair_ready;
  logic             pair_go;
  logic             pair_pop;
  logic             head_bind;
  logic             head_bound;
  logic [5:0]       head_tag;
  logic [7:0]       head_seq;
  logic             second_pair;
  logic             second_follows;
  logic             second_new_tid;
  logic             second_bind;
  logic             second_bound;
  logic             second_moves;
  logic [1:0]       second_lane;
  logic [1:0]       second_lane_next;
  logic [5:0]       second_tag;
  logic [7:0]       second_seq;

  // The pair at the head gives up its lane as it goes: a page's last pair
  // its page's lane, an error pair the lanes of the pages that it aborts.
  // A first pair behind it may take that lane while it waits for FIFO room,
  // since the lane's FIFO keeps the two pages' pairs in order.
  logic [LANES-1:0] lane_ending;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ending[lane] = pair_present & (pair_error ? abort_lanes[lane] : (evict_head_last & (pair_lane_bound == 2'(lane))));
    end
  end

  assign eligible = (~lane_busy | lane_ending) & ring_room;

  // lowest-numbered eligible lane
  always_comb begin
    chosen_lane = 2'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (eligible[lane]) begin
        chosen_lane = 2'(lane);
      end
    end
  end

  // A first pair at the head binds whether or not its lane's FIFO has room,
  // and then waits there for the room as a bound pair.
  assign bind_room  = tag_available & (|eligible);
  assign first_pair = ~(|(page_open & evict_head_select));
  assign pair_lane  = first_pair ? chosen_lane : pair_lane_bound;
  assign pair_ready = fifo_ready[pair_lane] & (~first_pair | bind_room);
  assign pair_go    = pair_present & ~pair_error & pair_ready;
  assign pair_pop   = pair_go | error_go;
  assign head_bind  = pair_present & ~pair_error & first_pair & bind_room;

  // A first pair in the second place of both buffers binds while the pair
  // ahead of it waits, unless that pair is an unbound first pair: it binds
  // in this cycle, or no tag or lane is free for either. An error pair ahead
  // aborts only the TIDs of the heads, and a first pair of an aborted TID
  // binds behind it only when its discard ends there. The binding is
  // written to the TID's state when the pair reaches the head, since a last
  // pair of the same TID ahead still reads the TID's lane.
  assign second_pair = evict_second_valid & shadow_second_valid
                     & (evict_second_select == shadow_second_select)
                     & ~evict_second_last & ~shadow_second_last
                     & ~(|(evict_second_select & (discard_evict | discard_shadow)));

  // A first pair of the head's TID follows its last pair, or an error pair
  // whose two heads both carry that TID's tlast: the discard of an aborted
  // TID then ends at the heads, and its next beats start a new page.
  assign second_follows = evict_head_last & (evict_head_select == evict_second_select)
                        & (~pair_error | (shadow_head_last & (shadow_head_select == evict_head_select)));
  assign second_new_tid = ~(|(evict_second_select & (evict_head_select | shadow_head_select | page_open)));

  assign second_bind = pair_present & ~(first_pair & ~pair_error) & ~second_bound
                     & second_pair & (second_follows | second_new_tid) & bind_room;

  assign bind_go          = head_bind | second_bind;
  assign second_moves     = pair_pop & (second_bound | second_bind);
  assign second_lane_next = second_bound ? second_lane : chosen_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_bound   <= 1'b0;
      second_bound <= 1'b0;
    end else begin
      if (pair_pop) begin
        head_bound <= second_moves;
      end else if (head_bind) begin
        head_bound <= 1'b1;
      end
      second_bound <= (second_bound | second_bind) & ~pair_pop;
    end
  end

  // tags of bound pairs, for the spine when they go
  always_ff @(posedge clk) begin
    if (second_bind) begin
      second_lane <= chosen_lane;
      second_tag  <= tag_head_id;
      second_seq  <= tag_head_seq;
    end
    if (head_bind || second_moves) begin
      head_tag <= second_bound ? second_tag : tag_head_id;
      head_seq <= second_bound ? second_seq : tag_head_seq;
    end
  end

  assign evict_pop  = evict_drop | error_go | pair_go;
  assign shadow_pop = shadow_drop | error_go | pair_go;

  // ===========================================================================
  // Page state of each TID
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int tid = 0; tid < TIDS; tid++) begin
        beat_count[tid] <= 6'd0;
        lane_of[tid]    <= 2'd0;
      end
      page_open      <= '0;
      last_beat      <= '0;
      discard_evict  <= '0;
      discard_shadow <= '0;
    end else begin
      for (int tid = 0; tid < TIDS; tid++) begin
        if (error_go && aborted[tid]) begin
          beat_count[tid]     <= 6'd0;
          page_open[tid]      <= 1'b0;
          last_beat[tid]      <= 1'b0;
          discard_evict[tid]  <= ~(evict_head_select[tid] && evict_head_last);
          discard_shadow[tid] <= ~(shadow_head_select[tid] && shadow_head_last);
          // the TID's next page, bound behind the error pair
          if (second_moves && evict_second_select[tid]) begin
            lane_of[tid]   <= second_lane_next;
            page_open[tid] <= 1'b1;
          end
        end else begin
          if (pair_go && evict_head_select[tid]) begin
            if (evict_head_last) begin
              beat_count[tid] <= 6'd0;
              page_open[tid]  <= 1'b0;
              last_beat[tid]  <= 1'b0;
            end else begin
              beat_count[tid] <= beat_count[tid] + 6'd1;
              page_open[tid]  <= 1'b1;
              last_beat[tid]  <= (beat_count[tid] == 6'(PAGE_BEATS - 2));
            end
          end
          if (head_bind && evict_head_select[tid]) begin
            lane_of[tid]   <= chosen_lane;
            page_open[tid] <= 1'b1;
          end
          if (second_moves && evict_second_select[tid]) begin
            lane_of[tid]   <= second_lane_next;
            page_open[tid] <= 1'b1;
          end
          if (evict_drop && evict_head_select[tid] && evict_head_last) begin
            discard_evict[tid] <= 1'b0;
          end
          if (shadow_drop && shadow_head_select[tid] && shadow_head_last) begin
            discard_shadow[tid] <= 1'b0;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Lane state and credits
  // ===========================================================================
  logic [2:0] fifo_credit [LANES];
  logic [8:0] ring_credit [LANES];
  logic [8:0] ring_base   [LANES];

  logic [2:0] fifo_credit_kept [LANES];
  logic [2:0] fifo_credit_sent [LANES];

  // both outcomes of this cycle's decision, ahead of it
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ring_base[lane]        = ring_credit[lane] + {1'b0, ring_return[lane]};
      fifo_credit_kept[lane] = fifo_credit[lane] + 3'(in_credit_q[lane]);
      fifo_credit_sent[lane] = in_credit_q[lane] ? fifo_credit[lane] : fifo_credit[lane] - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_busy  <= '0;
      ring_room  <= '1;
      fifo_ready <= '1;
      for (int lane = 0; lane < LANES; lane++) begin
        fifo_credit[lane] <= 3'(FIFO_DEPTH);
        ring_credit[lane] <= RING_START;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        // page in progress; a lane that the head's pair gives up stays busy
        // when a first pair behind it was bound there, earlier or now
        if (((pair_go && evict_head_last && pair_lane == 2'(lane)) || (error_go && abort_lanes[lane]))
            && !(second_bound && second_lane == 2'(lane))) begin
          lane_busy[lane] <= 1'b0;
        end
        if (bind_go && chosen_lane == 2'(lane)) begin
          lane_busy[lane] <= 1'b1;
        end

        // ingress FIFO entries
        if (spine_valid[lane]) begin
          fifo_credit[lane] <= fifo_credit_sent[lane];
        end else begin
          fifo_credit[lane] <= fifo_credit_kept[lane];
        end
        fifo_ready[lane] <= in_credit_q[lane] | (spine_valid[lane] ? (fifo_credit[lane] > 3'd1) : (fifo_credit[lane] != 3'd0));

        // ring rows: a binding reserves a whole frame
        if (bind_go && chosen_lane == 2'(lane)) begin
          ring_credit[lane] <= ring_base[lane] - FRAME_LIMIT;
          ring_room[lane]   <= (ring_base[lane] >= TWO_FRAMES);
        end else begin
          ring_credit[lane] <= ring_base[lane];
          ring_room[lane]   <= (ring_base[lane] >= FRAME_LIMIT);
        end
      end
    end
  end

  // ===========================================================================
  // Spine outputs
  // ===========================================================================
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      spine_valid[lane] = (error_go & abort_lanes[lane]) | (pair_go & (pair_lane == 2'(lane)));
    end
  end

  assign spine_first       = head_bound | (first_pair & ~pair_error);
  assign spine_last        = evict_head_last & ~pair_error;
  assign spine_abort       = pair_error;
  assign spine_tag         = head_bound ? head_tag : tag_head_id;
  assign spine_seq         = head_bound ? head_seq : tag_head_seq;
  assign spine_page_number = evict_head_page_number;
  assign spine_page        = evict_head_data;
  assign spine_shadow      = shadow_head_data;

  // ===========================================================================
  // Binding report, tag credit and pairing counter
  // ===========================================================================
  logic bind_clk;

  wbe_clock_gate u_bind_gate (
    .clk         (clk),
    .enable      (bind_go),
    .test_enable (scan_en),
    .gated_clk   (bind_clk)
  );

  always_ff @(posedge bind_clk) begin
    bind_tag         <= tag_head_id;
    bind_lane        <= chosen_lane;
    bind_page_number <= second_bind ? evict_second_page_number : evict_head_page_number;
  end

  // the counter follows the error by one cycle
  logic error_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bind_valid    <= 1'b0;
      tag_credit    <= 1'b0;
      error_q       <= 1'b0;
      count_pairing <= 16'd0;
    end else begin
      bind_valid <= bind_go;
      tag_credit <= bind_go;
      error_q    <= error_go;
      if (error_q) begin
        count_pairing <= count_pairing + 16'd1;
      end
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    logic [TIDS:0] holders;

    always_comb begin
      // a page whose last or error pair waits at the head no longer holds
      // the lane once a first pair behind it is bound there
      for (int tid = 0; tid < TIDS; tid++) begin
        holders[tid] = page_open[tid] && lane_of[tid] == 2'(lane)
                    && !(second_bound && second_lane == 2'(lane) && lane_ending[lane]
                         && (pair_error ? aborted[tid] : evict_head_select[tid]));
      end
      holders[TIDS] = second_bound && second_lane == 2'(lane);
    end

    fifo_credit_range : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
      fifo_credit[lane] <= 3'(FIFO_DEPTH));
    fifo_credit_spent : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
      spine_valid[lane] |-> fifo_credit[lane] != 3'd0);
    ring_credit_range : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
      ring_credit[lane] <= RING_START);
    ring_credit_spent : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
      (bind_go && chosen_lane == 2'(lane)) |-> ring_base[lane] >= FRAME_LIMIT);
    one_tid_per_lane : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
      $onehot0(holders) && (lane_busy[lane] == (|holders)));
  end

  one_binding : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    !(head_bind && second_bind));
  head_bound_pair : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    head_bound |-> (pair_present && !pair_error && !first_pair));
  second_bound_pair : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    second_bound |-> (pair_present && second_pair && (second_follows || !(|(evict_second_select & aborted & {TIDS{pair_error}})))));
  tag_queue_overflow : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    tag_valid_q |-> (tag_count != 3'd4 || bind_go));
  tag_queue_range : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    tag_count <= 3'd4);

endmodule
