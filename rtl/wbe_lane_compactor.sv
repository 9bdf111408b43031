// ---------------------------------------------------------------------------
// wbe_lane_compactor.sv
// Moves the changed words of a slice together
// ---------------------------------------------------------------------------
module wbe_lane_compactor #(
  parameter int LANE_BITS = 128
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // slice register
  input  logic                    slice_valid,
  input  logic [LANE_BITS-1:0]    slice_words,
  input  logic [LANE_BITS/64-1:0] slice_changed,
  input  logic [7:0]              slice_line_mask,
  input  logic                    slice_line_end,
  input  logic                    slice_page_end,
  input  logic                    slice_first_line,
  input  logic                    slice_abort,
  input  logic [5:0]              slice_tag,
  input  logic [7:0]              slice_seq,
  input  logic [29:0]             slice_page_number,

  // compacted slice register
  output logic                    packed_valid,
  output logic [LANE_BITS-1:0]    packed_words,
  output logic [$clog2(LANE_BITS/64+1)-1:0] packed_count,
  output logic [7:0]              packed_line_mask,
  output logic                    packed_line_end,
  output logic                    packed_page_end,
  output logic                    packed_first_line,
  output logic                    packed_abort,
  output logic [5:0]              packed_tag,
  output logic [7:0]              packed_seq,
  output logic [29:0]             packed_page_number
);

  localparam int WORDS      = LANE_BITS / 64;
  localparam int COUNT_BITS = $clog2(WORDS + 1);

  // ==========================================================================
  // Compaction
  // ==========================================================================
  // Word j goes to the place given by the changed words before it. Places at
  // or above the count keep the word already there; the packer never reads
  // them. Each place is a constant part-select chosen by a compare: a
  // part-select at the count's position reads out of range at either end
  // once lowered to a shift, and a simulator then returned the wrong word.
  logic [LANE_BITS-1:0]  compact_words;
  logic [COUNT_BITS-1:0] compact_count;

  always_comb begin
    compact_words = slice_words;
    compact_count = '0;
    for (int word = 0; word < WORDS; word++) begin
      for (int place = 0; place <= word; place++) begin
        if (slice_changed[word] && compact_count == COUNT_BITS'(place)) begin
          compact_words[64*place +: 64] = slice_words[64*word +: 64];
        end
      end
      if (slice_changed[word]) begin
        compact_count = compact_count + COUNT_BITS'(1);
      end
    end
  end

  // ==========================================================================
  // Compacted slice register
  // ==========================================================================
  logic packed_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      packed_valid <= 1'b0;
    end else begin
      packed_valid <= slice_valid;
    end
  end

  wbe_clock_gate u_packed_gate (
    .clk         (clk),
    .enable      (slice_valid),
    .test_enable (scan_en),
    .gated_clk   (packed_clk)
  );

  always_ff @(posedge packed_clk) begin
    packed_words       <= compact_words;
    packed_count       <= compact_count;
    packed_line_mask   <= slice_line_mask;
    packed_line_end    <= slice_line_end;
    packed_page_end    <= slice_page_end;
    packed_first_line  <= slice_first_line;
    packed_abort       <= slice_abort;
    packed_tag         <= slice_tag;
    packed_seq         <= slice_seq;
    packed_page_number <= slice_page_number;
  end

endmodule
