// ---------------------------------------------------------------------------
// wbe_top_fifo_reset.sv
// Joint reset sequence of both two-clock FIFOs
// ---------------------------------------------------------------------------
module wbe_top_fifo_reset (
  // core side
  input  logic clk_core,
  input  logic core_reset,
  input  logic core_reset_early,
  output logic core_hold,
  output logic core_clear,

  // transport side
  input  logic clk_tx,
  input  logic tx_reset_early,
  output logic tx_hold,
  output logic tx_hold_next,
  output logic tx_clear
);

  // The core side leads each sequence and the transport side follows it
  // through a four-phase handshake (request, acknowledge):
  //   1. core side frozen, request raised
  //   2. transport side frozen, acknowledge raised; it clears its pointers
  //   3. core side clears its pointers, then waits for both resets to end
  //   4. request dropped, the transport side runs again; then acknowledge
  //      dropped and the core side runs again
  // A side clears its pointers only while the other is frozen with its
  // pointer synchronizers held at zero, so no running side ever sees a
  // pointer jump, and both sides restart from zero.

  // ==========================================================================
  // Core side
  // ==========================================================================
  // Gray-coded, so that the request is a state bit
  typedef enum logic [1:0] {
    RUN    = 2'b00,
    FREEZE = 2'b01,
    CLEAR  = 2'b11,
    DROP   = 2'b10
  } phase_t;

  phase_t phase;
  phase_t phase_next;
  logic   request;
  logic   acknowledge_seen;
  logic   tx_request_seen;
  logic   acknowledge;
  logic   tx_request;

  // The crossing synchronizers are never reset: each carries a level that
  // the other side keeps until the handshake moves on.
  wbe_sync u_acknowledge_sync (
    .clk      (clk_core),
    .reset    (1'b0),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  wbe_sync u_tx_request_sync (
    .clk      (clk_core),
    .reset    (1'b0),
    .async_in (tx_request),
    .sync_out (tx_request_seen)
  );

  // A core reset starts a sequence from RUN and restarts one from DROP; in
  // FREEZE and CLEAR the sequence goes on, so the pointers are cleared while
  // the reset lasts. An unknown phase at power-up goes to FREEZE.
  always_comb begin
    case (phase)
      RUN: begin
        phase_next = (core_reset_early || tx_request_seen) ? FREEZE : RUN;
      end
      FREEZE: begin
        phase_next = acknowledge_seen ? CLEAR : FREEZE;
      end
      CLEAR: begin
        phase_next = (core_reset_early || core_reset || tx_request_seen) ? CLEAR : DROP;
      end
      DROP: begin
        if (core_reset_early) begin
          phase_next = FREEZE;
        end else begin
          phase_next = acknowledge_seen ? DROP : RUN;
        end
      end
      default: begin
        phase_next = FREEZE;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    phase <= phase_next;
  end

  assign request    = phase[0];
  assign core_hold  = (phase != RUN) | core_reset;
  assign core_clear = (phase == CLEAR);

  // ==========================================================================
  // Transport side
  // ==========================================================================
  logic request_seen;
  logic pending;

  wbe_sync u_request_sync (
    .clk      (clk_tx),
    .reset    (1'b0),
    .async_in (request),
    .sync_out (request_seen)
  );

  // A transport reset stays pending until the core side has taken it up,
  // so that a short reset still clears both FIFOs.
  assign tx_hold_next = tx_reset_early | request_seen | pending;

  always_ff @(posedge clk_tx) begin
    pending     <= tx_reset_early | (pending & ~request_seen);
    tx_request  <= tx_reset_early | pending;
    tx_hold     <= tx_hold_next;
    acknowledge <= request_seen;
  end

  assign tx_clear = tx_hold & request_seen;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  core_clears_frozen : assert property (@(posedge clk_core)
    core_clear |-> core_hold);

  tx_clears_frozen : assert property (@(posedge clk_tx)
    tx_clear |-> tx_hold);

endmodule
