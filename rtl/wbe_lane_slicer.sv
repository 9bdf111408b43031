// ---------------------------------------------------------------------------
// wbe_lane_slicer.sv
// Cuts the head beat into LANE_BITS slices
// ---------------------------------------------------------------------------
module wbe_lane_slicer #(
  parameter int LANE_BITS = 128
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // head entry of the ingress FIFO
  input  logic                   head_valid,
  input  logic [511:0]           head_page,
  input  logic [7:0]             head_changed,
  input  logic                   head_first,
  input  logic                   head_last,
  input  logic                   head_abort,
  input  logic [5:0]             head_tag,
  input  logic [7:0]             head_seq,
  input  logic [29:0]            head_page_number,
  output logic                   head_pop,

  // slice register
  output logic                   slice_valid,
  output logic [LANE_BITS-1:0]   slice_words,
  output logic [LANE_BITS/64-1:0] slice_changed,
  output logic [7:0]             slice_line_mask,
  output logic                   slice_line_end,
  output logic                   slice_page_end,
  output logic                   slice_first_line,
  output logic                   slice_abort,
  output logic [5:0]             slice_tag,
  output logic [7:0]             slice_seq,
  output logic [29:0]            slice_page_number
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

  localparam int WORDS          = LANE_BITS / 64;
  localparam int SLICES         = 512 / LANE_BITS;
  localparam int POSITION_BITS  = $clog2(SLICES);

  // ==========================================================================
  // Slice position in the head beat
  // ==========================================================================
  // The binary position steers the control flags; a one-hot copy steers
  // the wide word multiplexer.
  logic [POSITION_BITS-1:0] position;
  logic [SLICES-1:0]        position_select;
  logic                     beat_end;

  assign beat_end = position == POSITION_BITS'(SLICES - 1);
  assign head_pop = head_valid && (beat_end || head_abort);

  always_ff @(posedge clk) begin
    if (reset) begin
      position        <= '0;
      position_select <= SLICES'(1);
      slice_valid     <= 1'b0;
    end else begin
      if (head_pop) begin
        position        <= '0;
        position_select <= SLICES'(1);
      end else if (head_valid) begin
        position        <= position + POSITION_BITS'(1);
        position_select <= {position_select[SLICES-2:0], 1'b0};
      end
      slice_valid <= head_valid;
    end
  end

  // ==========================================================================
  // Slice register
  // ==========================================================================
  logic slice_clk;

  wbe_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  logic [LANE_BITS-1:0] words;
  logic [WORDS-1:0]     changed;

  always_comb begin
    words   = '0;
    changed = '0;
    for (int index = 0; index < SLICES; index++) begin
      words   |= head_page[LANE_BITS*index +: LANE_BITS] & {LANE_BITS{position_select[index]}};
      changed |= head_changed[WORDS*index +: WORDS] & {WORDS{position_select[index]}};
    end
  end

  always_ff @(posedge slice_clk) begin
    slice_words       <= words;
    slice_changed     <= changed;
    slice_line_mask   <= head_changed;
    slice_line_end    <= beat_end && !head_abort;
    slice_page_end    <= beat_end && !head_abort && head_last;
    slice_first_line  <= head_first;
    slice_abort       <= head_abort;
    slice_tag         <= head_tag;
    slice_seq         <= head_seq;
    slice_page_number <= head_page_number;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_select_one_hot : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    $onehot(position_select) && position_select[position]);

endmodule
