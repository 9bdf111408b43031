// ---------------------------------------------------------------------------
// wbe_sync.sv
// Two-stage synchronizer for level signals
// ---------------------------------------------------------------------------
module wbe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] meta;

  // first stage samples another clock domain
  always_ff @(posedge clk) begin
    if (reset) begin
      meta     <= '0;
      sync_out <= '0;
    end else begin
      meta     <= async_in;
      sync_out <= meta;
    end
  end

endmodule
