// ---------------------------------------------------------------------------
// wbe_top_fifo_last.sv
// Last-beat flags of a two-clock FIFO
// ---------------------------------------------------------------------------
module wbe_top_fifo_last (
  input  logic       write_clk,
  input  logic       write,
  input  logic [5:0] write_address,
  input  logic       write_last,
  input  logic       read_clk,
  input  logic       read,
  input  logic [5:0] read_address,
  output logic       read_last
);

  // One flag per entry beside the macros. Read with the same latency as the
  // macros, so the flag arrives with its beat.
  logic [63:0] flags;

  always_ff @(posedge write_clk) begin
    if (write) begin
      flags[write_address] <= write_last;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read) begin
      read_last <= flags[read_address];
    end
  end

endmodule
