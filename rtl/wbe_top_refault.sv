// ---------------------------------------------------------------------------
// wbe_top_refault.sv
// Refault port pin registers and query backpressure
// ---------------------------------------------------------------------------
module wbe_top_refault (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,
  input  logic        scan_en,

  // refault port pins
  input  logic        refault_q_valid,
  input  logic [29:0] refault_q_page,
  output logic        refault_q_ready,
  output logic        refault_r_valid,
  output logic        refault_r_hit,
  output logic [1:0]  refault_r_lane,
  output logic [7:0]  refault_r_row,
  output logic [6:0]  refault_r_rows,
  output logic [5:0]  refault_r_tag,
  input  logic        refault_u_valid,
  input  logic [5:0]  refault_u_tag,
  output logic        refault_u_ready,

  // tracker query, answer and release
  output logic        rq_valid,
  output logic [29:0] rq_page_number,
  input  logic        ra_valid,
  input  logic        ra_hit,
  input  logic [1:0]  ra_lane,
  input  logic [7:0]  ra_row,
  input  logic [6:0]  ra_rows,
  input  logic [5:0]  ra_tag,
  output logic        ru_valid,
  output logic [5:0]  ru_tag,
  input  logic [6:0]  pin_total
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

  localparam logic [7:0] PIN_LIMIT_TOTAL = 8'(wbe_pkg::PIN_LIMIT);

  // ===========================================================================
  // Query pin register, read by the tracker directly
  // ===========================================================================
  logic       query_accept;
  logic       query_clk;
  logic       q_ready_q;
  logic [6:0] outstanding;
  logic [6:0] outstanding_next;

  assign query_accept    = refault_q_valid & q_ready_q;
  assign refault_q_ready = q_ready_q;

  wbe_clock_gate u_query_gate (
    .clk         (clk),
    .enable      (query_accept),
    .test_enable (scan_en),
    .gated_clk   (query_clk)
  );

  always_ff @(posedge query_clk) begin
    rq_page_number <= refault_q_page;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rq_valid <= 1'b0;
    end else begin
      rq_valid <= query_accept;
    end
  end

  // ===========================================================================
  // Query backpressure
  // ===========================================================================
  // Queries accepted and not yet answered count as pins, so that the pins
  // outstanding never pass the specification's limit. Both outcomes of the
  // acceptance are compared ahead, since the query valid pin comes late.
  logic [6:0] outstanding_kept;
  logic [7:0] committed;
  logic       room_kept;
  logic       room_accepted;

  assign outstanding_kept = outstanding - 7'(ra_valid);
  assign outstanding_next = query_accept ? (outstanding_kept + 7'd1) : outstanding_kept;
  assign committed        = {1'b0, pin_total} + {1'b0, outstanding_kept};
  assign room_kept        = committed < PIN_LIMIT_TOTAL;
  assign room_accepted    = committed < (PIN_LIMIT_TOTAL - 8'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 7'd0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_early) begin
      q_ready_q <= 1'b0;
    end else begin
      q_ready_q <= query_accept ? room_accepted : room_kept;
    end
  end

  // ===========================================================================
  // Answer register at the pins
  // ===========================================================================
  // Answers stop with reset_early, so none is given for a query accepted
  // before the reset.
  logic answer_clk;

  wbe_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (ra_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge clk) begin
    if (reset_early) begin
      refault_r_valid <= 1'b0;
    end else begin
      refault_r_valid <= ra_valid;
    end
  end

  always_ff @(posedge answer_clk) begin
    if (reset) begin
      refault_r_hit  <= 1'b0;
      refault_r_lane <= 2'd0;
      refault_r_row  <= 8'd0;
      refault_r_rows <= 7'd0;
      refault_r_tag  <= 6'd0;
    end else begin
      refault_r_hit  <= ra_hit;
      refault_r_lane <= ra_lane;
      refault_r_row  <= ra_row;
      refault_r_rows <= ra_rows;
      refault_r_tag  <= ra_tag;
    end
  end

  // ===========================================================================
  // Release pin register
  // ===========================================================================
  logic u_ready_q;

  assign refault_u_ready = u_ready_q;

  always_ff @(posedge clk) begin
    if (reset_early) begin
      u_ready_q <= 1'b0;
    end else begin
      u_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ru_valid <= 1'b0;
    end else begin
      ru_valid <= refault_u_valid & u_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    ru_tag <= refault_u_tag;
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================
  pin_limit : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    (pin_total <= 7'(wbe_pkg::PIN_LIMIT)) && (outstanding <= 7'(wbe_pkg::PIN_LIMIT)));
  answer_of_query : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    ra_valid |-> (outstanding != 7'd0));
  no_query_in_reset : assert property (@(posedge clk) reset |-> !query_accept);
  no_release_in_reset : assert property (@(posedge clk) reset |-> !(refault_u_valid && u_ready_q));

endmodule
