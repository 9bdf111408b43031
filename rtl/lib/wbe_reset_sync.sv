// ---------------------------------------------------------------------------
// wbe_reset_sync.sv
// Reset synchronizer with early and main outputs
// ---------------------------------------------------------------------------
module wbe_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_early,
  output logic reset
);

  logic meta;
  logic settled;
  logic early_q;
  logic reset_q;

  // pin level through two stages, then early and main
  always_ff @(posedge clk) begin
    meta    <= reset_pin_n;
    settled <= meta;
    early_q <= ~settled;
    reset_q <= early_q;
  end

  // Ready registers at the ports take reset_early, one cycle ahead of the
  // logic behind them, so that no port accepts a transfer on an edge at
  // which that logic is in reset.
  assign reset_early = early_q & ~test_mode;
  assign reset       = reset_q & ~test_mode;

endmodule
