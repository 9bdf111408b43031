// ---------------------------------------------------------------------------
// wbe_top_skid.sv
// Two-entry skid buffer at an ingress stream's pins
// ---------------------------------------------------------------------------
module wbe_top_skid (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         scan_en,

  // stream pins
  input  logic [511:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  input  logic [1:0]   tid,
  output logic         tready,

  // head entry
  output logic         head_valid,
  output logic [511:0] head_data,
  output logic         head_last,
  output logic [3:0]   head_tid_select,
  input  logic         head_pop,

  // second entry
  output logic         second_valid,
  output logic         second_last,
  output logic [3:0]   second_tid_select,

  // entry loads and read pointer, for fields stored beside this buffer
  output logic [1:0]   entry_load,
  output logic         read_pointer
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

  // ===========================================================================
  // Occupancy and pointers
  // ===========================================================================
  logic       tready_q;
  logic       write_pointer;
  logic [1:0] count;
  logic       push;
  logic       full_unless_pop;

  assign push   = tvalid & tready_q;
  assign tready = tready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (push && !head_pop) begin
        count <= count + 2'd1;
      end else if (!push && head_pop) begin
        count <= count - 2'd1;
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (head_pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // The ready register takes reset_early, one edge ahead of the entries, so
  // that no beat is accepted at an edge at which the buffer is in reset. At
  // the edge that releases reset_early the entries are still empty.
  assign full_unless_pop = (count == 2'd2) | ((count == 2'd1) & push);

  always_ff @(posedge clk) begin
    if (reset_early) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= reset | head_pop | ~full_unless_pop;
    end
  end

  // ===========================================================================
  // Entries, loaded straight from the pins
  // ===========================================================================
  logic         entry0_clk;
  logic         entry1_clk;
  logic [514:0] entry0;
  logic [514:0] entry1;
  logic [514:0] head_entry;

  assign entry_load[0] = push & ~write_pointer;
  assign entry_load[1] = push &  write_pointer;

  wbe_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry_load[0]),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  wbe_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry_load[1]),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= {tlast, tid, tdata};
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= {tlast, tid, tdata};
  end

  assign head_entry = read_pointer ? entry1 : entry0;
  assign head_data  = head_entry[511:0];

  // The head's tlast and its TID, decoded, are kept in registers of their
  // own, so that the pairing logic reads them without the entry select.
  logic       head_valid_q;
  logic       head_last_q;
  logic [1:0] head_tid_q;
  logic [3:0] head_select_q;
  logic [2:0] other_fields;
  logic [2:0] after_pop;
  logic [2:0] without_pop;
  logic [2:0] head_next;

  assign other_fields = read_pointer ? entry0[514:512] : entry1[514:512];
  assign after_pop    = (count == 2'd2) ? other_fields : {tlast, tid};
  assign without_pop  = head_valid_q ? {head_last_q, head_tid_q} : {tlast, tid};
  assign head_next    = head_pop ? after_pop : without_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
    end else if (head_pop) begin
      head_valid_q <= (count == 2'd2) | push;
    end else begin
      head_valid_q <= head_valid_q | push;
    end
  end

  always_ff @(posedge clk) begin
    head_last_q   <= head_next[2];
    head_tid_q    <= head_next[1:0];
    head_select_q <= 4'b0001 << head_next[1:0];
  end

  assign head_valid      = head_valid_q;
  assign head_last       = head_last_q;
  assign head_tid_select = head_select_q;

  // The second entry's tlast and decoded TID, kept the same way. A beat
  // pushed behind a head that stays becomes the second entry; with two
  // entries the buffer takes no beat.
  logic       second_valid_q;
  logic       second_last_q;
  logic [3:0] second_select_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid_q <= 1'b0;
    end else begin
      second_valid_q <= full_unless_pop & ~head_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      second_last_q   <= tlast;
      second_select_q <= 4'b0001 << tid;
    end
  end

  assign second_valid      = second_valid_q;
  assign second_last       = second_last_q;
  assign second_tid_select = second_select_q;

  // ===========================================================================
  // Assertions
  // ===========================================================================
  no_overflow : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) push |-> count != 2'd2);
  pop_of_head : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) head_pop |-> head_valid);
  head_copy : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    (head_valid_q == (count != 2'd0))
    && (!head_valid_q || ({head_last_q, head_tid_q} == head_entry[514:512] && head_select_q == (4'b0001 << head_tid_q))));
  no_push_in_reset : assert property (@(posedge clk) reset |-> !push);
  second_copy : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    (second_valid_q == (count == 2'd2))
    && (!second_valid_q || ({second_last_q, second_select_q} == {other_fields[2], 4'b0001 << other_fields[1:0]})));

endmodule
