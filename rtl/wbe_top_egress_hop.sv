// ---------------------------------------------------------------------------
// wbe_top_egress_hop.sv
// One hop of the egress merge chain over a lane
// ---------------------------------------------------------------------------
module wbe_top_egress_hop
  import wbe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 reset_early,
  input  logic                 scan_en,

  // traffic from the west
  input  logic                 west_valid,
  output logic                 west_ready,
  input  logic                 west_first,
  input  logic                 west_last,
  input  logic [INFO_BITS-1:0] west_info,
  input  logic [ROW_BITS-1:0]  west_data,

  // own lane
  input  logic                 lane_valid,
  output logic                 lane_ready,
  input  logic                 lane_first,
  input  logic                 lane_last,
  input  logic [INFO_BITS-1:0] lane_info,
  input  logic [ROW_BITS-1:0]  lane_data,

  // to the east
  output logic                 east_valid,
  input  logic                 east_ready,
  output logic                 east_first,
  output logic                 east_last,
  output logic [INFO_BITS-1:0] east_info,
  output logic [ROW_BITS-1:0]  east_data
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

  localparam int ENTRY_BITS = 2 + INFO_BITS + ROW_BITS;

  // ==========================================================================
  // Source selection
  // ==========================================================================
  // One input is selected at a time and only that input sees ready, so one
  // skid entry covers the registered ready. The selection changes only
  // between segments.
  logic from_lane;
  logic from_lane_next;
  logic in_segment;
  logic in_segment_next;
  logic west_ready_q;
  logic lane_ready_q;

  logic take_west;
  logic take_lane;
  logic take;
  logic take_last;
  logic selected_valid;
  logic other_valid;

  assign take_west      = west_valid & west_ready_q;
  assign take_lane      = lane_valid & lane_ready_q;
  assign take           = take_west | take_lane;
  assign take_last      = from_lane ? lane_last : west_last;
  assign selected_valid = from_lane ? lane_valid : west_valid;
  assign other_valid    = from_lane ? west_valid : lane_valid;

  always_comb begin
    from_lane_next  = from_lane;
    in_segment_next = in_segment;
    if (take) begin
      in_segment_next = ~take_last;
      if (take_last && other_valid) begin
        from_lane_next = ~from_lane;
      end
    end else if (!in_segment && !selected_valid && other_valid) begin
      from_lane_next = ~from_lane;
    end
  end

  // ==========================================================================
  // Output register and skid entry
  // ==========================================================================
  logic                  east_valid_q;
  logic                  skid_valid;
  logic                  skid_valid_next;
  logic [ENTRY_BITS-1:0] east_entry;
  logic [ENTRY_BITS-1:0] skid_entry;
  logic [ENTRY_BITS-1:0] input_entry;

  logic east_free;
  logic east_load;
  logic skid_load;

  assign input_entry = from_lane ? {lane_first, lane_last, lane_info, lane_data}
                                 : {west_first, west_last, west_info, west_data};

  assign east_free = ~east_valid_q | east_ready;
  assign east_load = east_free & (skid_valid | take);
  assign skid_load = ~east_free & take;

  always_comb begin
    skid_valid_next = skid_valid;
    if (east_free) begin
      skid_valid_next = 1'b0;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      from_lane    <= 1'b1;
      in_segment   <= 1'b0;
      east_valid_q <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      from_lane    <= from_lane_next;
      in_segment   <= in_segment_next;
      skid_valid   <= skid_valid_next;
      if (east_free) begin
        east_valid_q <= skid_valid | take;
      end
    end
  end

  // registered ready to the selected input
  always_ff @(posedge clk) begin
    if (reset_early) begin
      west_ready_q <= 1'b0;
      lane_ready_q <= 1'b0;
    end else begin
      west_ready_q <= ~skid_valid_next & ~from_lane_next;
      lane_ready_q <= ~skid_valid_next & from_lane_next;
    end
  end

  // data banks
  logic east_clk;
  logic skid_clk;

  wbe_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_load),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  wbe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge east_clk) begin
    east_entry <= skid_valid ? skid_entry : input_entry;
  end

  always_ff @(posedge skid_clk) begin
    skid_entry <= input_entry;
  end

  assign west_ready = west_ready_q;
  assign lane_ready = lane_ready_q;
  assign east_valid = east_valid_q;
  assign {east_first, east_last, east_info, east_data} = east_entry;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // segment tracking on the output, for the interleaving check
  logic                 out_in_segment;
  logic [INFO_BITS-1:0] out_info;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_in_segment <= 1'b0;
    end else if (east_valid_q && east_ready) begin
      out_in_segment <= ~east_last;
      out_info       <= east_info;
    end
  end

  skid_empty_on_take : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    take |-> !skid_valid);

  one_input_ready : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    !(west_ready_q && lane_ready_q));

  no_interleave : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    (east_valid_q && east_ready && out_in_segment) |-> (!east_first && east_info == out_info));

  segment_starts_first : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    (east_valid_q && east_ready && !out_in_segment) |-> east_first);

endmodule
