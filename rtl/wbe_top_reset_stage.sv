// ---------------------------------------------------------------------------
// wbe_top_reset_stage.sv
// Reset register beside one partition's reset pins
// ---------------------------------------------------------------------------
module wbe_top_reset_stage (
  input  logic clk,
  input  logic reset_in,
  input  logic reset_early_in,
  output logic reset_out,
  output logic reset_early_out
);

  // One cycle on the way, so that the synchronizer's outputs need not cross
  // the die to every partition within a cycle. The early reset keeps its
  // lead on the main one.
  always_ff @(posedge clk) begin
    reset_out       <= reset_in;
    reset_early_out <= reset_early_in;
  end

endmodule
