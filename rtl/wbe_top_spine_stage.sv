// ---------------------------------------------------------------------------
// wbe_top_spine_stage.sv
// One pipeline register stage of the ingress spine
// ---------------------------------------------------------------------------
module wbe_top_spine_stage
  import wbe_pkg::*;
#(
  parameter int VALIDS = LANES
)
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // from the binding logic or the stage before
  input  logic [VALIDS-1:0]   valid_in,
  input  logic                first_in,
  input  logic                last_in,
  input  logic                abort_in,
  input  logic [5:0]          tag_in,
  input  logic [7:0]          seq_in,
  input  logic [29:0]         page_number_in,
  input  logic [511:0]        page_in,
  input  logic [511:0]        shadow_in,

  // to the lanes or the next stage
  output logic [VALIDS-1:0]   valid_out,
  output logic                first_out,
  output logic                last_out,
  output logic                abort_out,
  output logic [5:0]          tag_out,
  output logic [7:0]          seq_out,
  output logic [29:0]         page_number_out,
  output logic [511:0]        page_out,
  output logic [511:0]        shadow_out
);

  logic load_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_out <= '0;
    end else begin
      valid_out <= valid_in;
    end
  end

  // fields load only with a beat pair or an abort token
  wbe_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (|valid_in),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    first_out       <= first_in;
    last_out        <= last_in;
    abort_out       <= abort_in;
    tag_out         <= tag_in;
    seq_out         <= seq_in;
    page_number_out <= page_number_in;
    page_out        <= page_in;
    shadow_out      <= shadow_in;
  end

endmodule
