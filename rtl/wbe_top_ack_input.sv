// ---------------------------------------------------------------------------
// wbe_top_ack_input.sv
// Acknowledgment stream pin registers and FIFO writer
// ---------------------------------------------------------------------------
module wbe_top_ack_input
  import wbe_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  // acknowledgment stream
  input  logic [63:0] ack_tdata,
  input  logic        ack_tvalid,
  input  logic        ack_tlast,
  output logic        ack_tready,

  // acknowledgment FIFO write side
  input  logic        fifo_hold,
  input  logic        fifo_hold_next,
  input  logic        fifo_space,
  output logic        fifo_write,
  output logic [AK_SEQ_LSB+7:0] fifo_data,
  output logic        fifo_last
);

  // Assertions are armed once a reset has been held for 8 cycles: state is
  // arbitrary before. From a random start, the registers between a reset pin
  // and this unit (at most four) can give a shorter reset of arbitrary state;
  // a reset pin is held for at least 64 cycles.
  logic       reset_seen = 1'b0;
  logic [2:0] reset_held = 3'd0;

  always_ff @(posedge clk) begin
    if (fifo_hold === 1'b1) begin
      reset_held <= reset_held + 3'(reset_held != 3'd7);
      if (reset_held == 3'd7) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_held <= 3'd0;
    end
  end

  // The FIFO hold is this side's reset: it covers the transport reset and
  // every FIFO reset that the core side starts. The ready register takes it
  // one cycle ahead, so no beat is accepted at an edge at which it holds.

  // ==========================================================================
  // Pin register and skid entry
  // ==========================================================================
  // Only bits [27:0] carry fields in any packet kind; the rest are ignored.
  logic        head_valid;
  logic        head_last;
  logic [AK_SEQ_LSB+7:0] head_data;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        skid_last;
  logic [AK_SEQ_LSB+7:0] skid_data;
  logic        ready_q;

  logic take;
  logic pop;
  logic head_free;
  logic head_load;
  logic skid_load;

  assign take      = ack_tvalid & ready_q;
  assign pop       = head_valid & fifo_space & ~fifo_hold;
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (skid_valid | take);
  assign skid_load = ~head_free & take;

  always_comb begin
    skid_valid_next = skid_valid;
    if (head_free) begin
      skid_valid_next = 1'b0;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_hold) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (head_free) begin
        head_valid <= skid_valid | take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_hold_next) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next;
    end
  end

  logic head_clk;
  logic skid_clk;

  wbe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  wbe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_data <= skid_data;
      head_last <= skid_last;
    end else begin
      head_data <= ack_tdata[AK_SEQ_LSB+7:0];
      head_last <= ack_tlast;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= ack_tdata[AK_SEQ_LSB+7:0];
    skid_last <= ack_tlast;
  end

  assign ack_tready = ready_q;
  assign fifo_write = pop;
  assign fifo_data  = head_data;
  assign fifo_last  = head_last;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  skid_empty_on_take : assert property (@(posedge clk) disable iff (!reset_seen || fifo_hold !== 1'b0)
    take |-> !skid_valid);

  ready_low_in_hold : assert property (@(posedge clk) disable iff (!reset_seen)
    fifo_hold |-> !ack_tready);

endmodule
