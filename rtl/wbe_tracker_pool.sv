// ---------------------------------------------------------------------------
// wbe_tracker_pool.sv
// Free tag pool and tag queue credits
// ---------------------------------------------------------------------------
module wbe_tracker_pool
  import wbe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reset_early,

  // tag returned by a removal
  input  logic                  return_valid,
  input  logic [5:0]            return_tag,

  input  logic [TAGS-1:0][7:0]  frame_seq,

  // tag queue of the binding logic
  input  logic                  credit_return,
  output logic                  tag_valid,
  output logic [5:0]            tag_id,
  output logic [7:0]            tag_seq,

  output logic [TAGS-1:0]       available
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

  // ==========================================================================
  // Return delay
  // ==========================================================================
  // A returned tag enters the pool three cycles after its removal, so a
  // refault compared on the old frame never resolves on a new one.
  logic [2:0]      delay_valid;
  logic [2:0][5:0] delay_tag;
  logic [TAGS-1:0] returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], return_valid};
    end
    delay_tag <= {delay_tag[1:0], return_tag};
  end

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      returned[t] = delay_valid[2] & (delay_tag[2] == 6'(t));
    end
  end

  // ==========================================================================
  // Pool and pick
  // ==========================================================================
  // A pick takes two cycles (find, then encode and take from the pool), so
  // at most one tag is offered every other cycle.
  logic [2:0]      credit;
  logic [TAGS-1:0] first;
  logic            pick_valid;
  logic [TAGS-1:0] taken;
  logic            taken_valid;
  logic [5:0]      taken_tag;

  assign first      = available & ~(available - 64'd1);
  assign pick_valid = (|available) & (credit != 3'd0) & ~taken_valid;

  always_comb begin
    taken_tag = '0;
    for (int t = 0; t < TAGS; t++) begin
      taken_tag = taken_tag | ({6{taken[t]}} & 6'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      available   <= '1;
      credit      <= 3'd4;
      taken_valid <= 1'b0;
      taken       <= '0;
    end else begin
      available   <= (available & ~taken) | returned;
      credit      <= credit + 3'(credit_return) - 3'(pick_valid);
      taken_valid <= pick_valid;
      taken       <= pick_valid ? first : '0;
    end
  end

  // ==========================================================================
  // Tag outputs
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset_early) begin
      tag_valid <= 1'b0;
      tag_id    <= '0;
      tag_seq   <= '0;
    end else begin
      tag_valid <= taken_valid;
      tag_id    <= taken_tag;
      tag_seq   <= taken_valid ? frame_seq[taken_tag] : 8'd0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) return_valid |-> !available[return_tag])
    else $error("return of a tag that is in the pool");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) credit <= 3'd4)
    else $error("tag queue credit overflow");

endmodule
