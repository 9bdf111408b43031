// ---------------------------------------------------------------------------
// wbe_tracker_refault.sv
// Refault resolve, pin select and answer registers
// ---------------------------------------------------------------------------
module wbe_tracker_refault
  import wbe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 reset_early,

  // resolve stage
  input  logic                 match_valid,
  input  logic [TAGS-1:0]      newest,
  input  logic [TAGS-1:0]      complete,
  input  logic [TAGS-1:0]      acknowledged,
  output logic [TAGS-1:0]      pin_select,

  // record read
  output logic                 read_valid,
  output logic [5:0]           read_tag,
  input  logic                 read_spare,
  input  logic [14:0]          record_main,
  input  logic [14:0]          record_spare,

  // answer stage, registered
  output logic                 answer_pin,
  output logic [5:0]           answer_tag,

  input  logic [TAGS-1:0][1:0] frame_lane,

  output logic                 ra_valid,
  output logic                 ra_hit,
  output logic [1:0]           ra_lane,
  output logic [7:0]           ra_row,
  output logic [6:0]           ra_rows,
  output logic [5:0]           ra_tag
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
  // Resolve
  // ==========================================================================
  // A frame that is complete or acknowledged is pinned; a filling frame is
  // answered as being written. The record address comes from the newest
  // match whatever its state and is read in this cycle.
  logic       resolve_hit;
  logic       resolve_pin;
  logic [5:0] resolve_tag;

  always_comb begin
    resolve_tag = '0;
    for (int i = 0; i < TAGS; i++) begin
      pin_select[i] = newest[i] & (complete[i] | acknowledged[i]);
      resolve_tag   = resolve_tag | ({6{newest[i]}} & 6'(i));
    end
  end

  assign resolve_hit = |newest;
  assign resolve_pin = |pin_select;

  assign read_valid = match_valid;
  assign read_tag   = resolve_tag;

  // ==========================================================================
  // Answer stage
  // ==========================================================================
  logic answer_valid;
  logic answer_hit;
  logic answer_spare;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
      answer_hit   <= 1'b0;
      answer_pin   <= 1'b0;
    end else begin
      answer_valid <= match_valid;
      answer_hit   <= resolve_hit;
      answer_pin   <= resolve_pin;
    end
    answer_tag   <= resolve_tag;
    answer_spare <= read_spare;
  end

  // ==========================================================================
  // Answer registers
  // ==========================================================================
  logic [14:0] record;

  assign record = answer_spare ? record_spare : record_main;

  always_ff @(posedge clk) begin
    if (reset_early) begin
      ra_valid <= 1'b0;
      ra_hit   <= 1'b0;
      ra_lane  <= '0;
      ra_row   <= '0;
      ra_rows  <= '0;
      ra_tag   <= '0;
    end else begin
      ra_valid <= answer_valid;
      ra_hit   <= answer_hit;
      ra_lane  <= answer_hit ? frame_lane[answer_tag] : 2'd0;
      ra_tag   <= answer_hit ? answer_tag : 6'd0;
      ra_row   <= answer_pin ? record[7:0] : 8'd0;
      ra_rows  <= answer_pin ? record[14:8] : 7'd0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) answer_pin |-> answer_hit)
    else $error("pin without a hit");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) ra_valid && ra_rows != '0 |-> ra_rows >= 7'd2 && ra_rows <= 7'd66)
    else $error("answer with a row count out of range");

endmodule
