// ---------------------------------------------------------------------------
// wbe_top_fifo_read_pointer.sv
// Read pointer and fill state of a two-clock FIFO
// ---------------------------------------------------------------------------
module wbe_top_fifo_read_pointer (
  input  logic       clk,
  input  logic       hold,
  input  logic       clear,
  input  logic       read,
  input  logic [6:0] write_gray_async,
  output logic [5:0] read_address,
  output logic [6:0] read_gray,
  output logic       available
);

  // Assertions are armed once the reset sequence has cleared the pointers:
  // state is arbitrary before, and a hold from a random start proves nothing.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (clear === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // ==========================================================================
  // Read pointer
  // ==========================================================================
  // Cleared only by the reset sequence, as the write pointer.
  logic [6:0] read_binary;
  logic [6:0] read_binary_next;

  assign read_binary_next = read_binary + 7'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // ==========================================================================
  // Write pointer of the other side
  // ==========================================================================
  logic [6:0] write_gray_seen;
  logic [6:0] write_binary_seen;

  wbe_sync #(
    .WIDTH (7)
  ) u_write_sync (
    .clk      (clk),
    .reset    (hold),
    .async_in (write_gray_async),
    .sync_out (write_gray_seen)
  );

  // Gray to binary
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_binary_seen[i] = ^(write_gray_seen >> i);
    end
  end

  assign available    = write_binary_seen != read_binary;
  assign read_address = read_binary[5:0];

  // ==========================================================================
  // Assertions
  // ==========================================================================
  logic [6:0] fill;

  assign fill = write_binary_seen - read_binary;

  no_underflow : assert property (@(posedge clk) disable iff (!reset_seen) read |-> (available && !hold));

  consistent_pointers : assert property (@(posedge clk) disable iff (!reset_seen || hold !== 1'b0)
    fill <= 7'd64);

  cleared_on_release : assert property (@(posedge clk) disable iff (!reset_seen)
    $fell(hold) |-> (read_binary == '0 && write_gray_seen == '0));

endmodule
