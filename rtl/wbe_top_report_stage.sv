// ---------------------------------------------------------------------------
// wbe_top_report_stage.sv
// Pipeline register for one lane's frame-end report
// ---------------------------------------------------------------------------
module wbe_top_report_stage (
  input  logic       clk,
  input  logic       reset,

  // report from the lane or the stage before
  input  logic       valid_in,
  input  logic       abort_in,
  input  logic [6:0] rows_in,

  // report to the next stage or the binding logic
  output logic       valid_out,
  output logic       abort_out,
  output logic [6:0] rows_out
);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  // fields are read only beside a valid report
  always_ff @(posedge clk) begin
    abort_out <= abort_in;
    rows_out  <= rows_in;
  end

endmodule
