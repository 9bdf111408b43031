// ---------------------------------------------------------------------------
// wbe_lane_ingress.sv
// Boundary registers and four-entry ingress FIFO of beat pairs
// ---------------------------------------------------------------------------
module wbe_lane_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         scan_en,

  // beat pairs and abort tokens from the spine
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_abort,
  input  logic [5:0]   in_tag,
  input  logic [7:0]   in_seq,
  input  logic [29:0]  in_page_number,
  input  logic [511:0] in_page,
  input  logic [511:0] in_shadow,
  output logic         in_credit,

  // head entry to the slicer
  output logic         head_valid,
  output logic [511:0] head_page,
  output logic [7:0]   head_changed,
  output logic         head_first,
  output logic         head_last,
  output logic         head_abort,
  output logic [5:0]   head_tag,
  output logic [7:0]   head_seq,
  output logic [29:0]  head_page_number,
  input  logic         head_pop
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

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [29:0]  page_number;
    logic [7:0]   seq;
    logic [5:0]   tag;
    logic         abort_token;
    logic         last;
    logic         first;
    logic [7:0]   changed;
    logic [511:0] page;
  } entry_t;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================
  // The valid register takes the early reset, which after the lane's own
  // reset stage is in step with the top's logic that sends the pairs; the
  // FIFO behind it leaves reset one edge later, before a pair can reach it.
  logic         arrival_valid;
  logic         arrival_first;
  logic         arrival_last;
  logic         arrival_abort;
  logic [5:0]   arrival_tag;
  logic [7:0]   arrival_seq;
  logic [29:0]  arrival_page_number;
  logic [511:0] arrival_page;
  logic [511:0] arrival_shadow;
  logic         arrival_clk;

  always_ff @(posedge clk) begin
    if (reset_early) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= in_valid;
    end
  end

  wbe_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_first       <= in_first;
    arrival_last        <= in_last;
    arrival_abort       <= in_abort;
    arrival_tag         <= in_tag;
    arrival_seq         <= in_seq;
    arrival_page_number <= in_page_number;
    arrival_page        <= in_page;
    arrival_shadow      <= in_shadow;
  end

  // ==========================================================================
  // Word comparison
  // ==========================================================================
  logic [7:0] arrival_changed;
  entry_t     arrival_entry;

  wbe_lane_compare u_compare (
    .page    (arrival_page),
    .shadow  (arrival_shadow),
    .changed (arrival_changed)
  );

  // an abort token carries no words
  always_comb begin
    arrival_entry.page_number = arrival_page_number;
    arrival_entry.seq         = arrival_seq;
    arrival_entry.tag         = arrival_tag;
    arrival_entry.abort_token = arrival_abort;
    arrival_entry.last        = arrival_last;
    arrival_entry.first       = arrival_first;
    arrival_entry.changed     = arrival_changed & {8{~arrival_abort}};
    arrival_entry.page        = arrival_page;
  end

  // ==========================================================================
  // FIFO pointers
  // ==========================================================================
  // The pop depends on the head's abort flag, so it only selects among
  // counts formed beforehand. The wide data multiplexer has a one-hot copy
  // of the read pointer of its own, so that neither a decoder nor the flags'
  // select waits behind that multiplexer's buffer tree.
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [3:0] head_select;
  logic [2:0] count;
  logic       pop;

  assign pop = head_pop & head_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      head_select   <= 4'b0001;
      count         <= '0;
      in_credit     <= 1'b0;
    end else begin
      if (arrival_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
        head_select  <= {head_select[2:0], head_select[3]};
      end
      case ({arrival_valid, pop})
        2'b10:   count <= count + 3'd1;
        2'b01:   count <= count - 3'd1;
        default: count <= count;
      endcase
      in_credit <= pop;
    end
  end

  // ==========================================================================
  // FIFO entries
  // ==========================================================================
  entry_t entries [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    wbe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (arrival_valid && write_pointer == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    entry_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= arrival_entry;
    end

    assign entries[index] = entry;
  end

  // ==========================================================================
  // Head entry
  // ==========================================================================
  entry_t head_data;

  always_comb begin
    head_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data |= entries[index] & {$bits(entry_t){head_select[index]}};
    end
  end

  assign head_valid       = count != 3'd0;
  assign head_page        = head_data.page;
  assign head_changed     = head_data.changed;
  assign head_first       = entries[read_pointer].first;
  assign head_last        = entries[read_pointer].last;
  assign head_abort       = entries[read_pointer].abort_token;
  assign head_tag         = head_data.tag;
  assign head_seq         = head_data.seq;
  assign head_page_number = head_data.page_number;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // credits keep the pairs in flight within the FIFO's four entries
  a_no_overflow : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    arrival_valid |-> count < 3'(DEPTH));

  a_select_one_hot : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    $onehot(head_select) && head_select[read_pointer]);

  a_count_bound : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    count <= 3'(DEPTH));

endmodule
