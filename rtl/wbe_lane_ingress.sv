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
  // The valid register takes the early reset, so that a pair that the top
  // sends in its first cycle out of reset is kept; the FIFO behind it leaves
  // reset one edge later, in time for the write.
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
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic       pop;

  assign pop = head_pop & head_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      in_credit     <= 1'b0;
    end else begin
      if (arrival_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count     <= count + {2'b0, arrival_valid} - {2'b0, pop};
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
  entry_t head;

  assign head             = entries[read_pointer];
  assign head_valid       = count != 3'd0;
  assign head_page        = head.page;
  assign head_changed     = head.changed;
  assign head_first       = head.first;
  assign head_last        = head.last;
  assign head_abort       = head.abort_token;
  assign head_tag         = head.tag;
  assign head_seq         = head.seq;
  assign head_page_number = head.page_number;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // credits keep the pairs in flight within the FIFO's four entries
  a_no_overflow : assert property (@(posedge clk) disable iff (reset)
    arrival_valid |-> count < 3'(DEPTH));

  a_count_bound : assert property (@(posedge clk) disable iff (reset)
    count <= 3'(DEPTH));

endmodule
