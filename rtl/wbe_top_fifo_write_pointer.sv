// ---------------------------------------------------------------------------
// wbe_top_fifo_write_pointer.sv
// Write pointer and space of a two-clock FIFO
// ---------------------------------------------------------------------------
module wbe_top_fifo_write_pointer (
  input  logic       clk,
  input  logic       hold,
  input  logic       clear,
  input  logic       write,
  input  logic [6:0] read_gray_async,
  output logic [5:0] write_address,
  output logic [6:0] write_gray,
  output logic       space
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
  // Write pointer
  // ==========================================================================
  // The pointer is cleared only by the reset sequence, never by the domain
  // reset, so that the other side never sees it jump while it runs.
  logic [6:0] write_binary;
  logic [6:0] write_binary_after;

  always_comb begin
    write_binary_after = write_binary;
    if (clear) begin
      write_binary_after = '0;
    end else if (write) begin
      write_binary_after = write_binary + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    write_binary <= write_binary_after;
    write_gray   <= write_binary_after ^ (write_binary_after >> 1);
  end

  assign write_address = write_binary[5:0];

  // ==========================================================================
  // Read pointer of the other side
  // ==========================================================================
  logic [6:0] read_gray_seen;
  logic [6:0] read_binary_seen;

  wbe_sync #(
    .WIDTH (7)
  ) u_read_sync (
    .clk      (clk),
    .reset    (hold),
    .async_in (read_gray_async),
    .sync_out (read_gray_seen)
  );

  // Gray to binary
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_binary_seen[i] = ^(read_gray_seen >> i);
    end
  end

  // Space is registered from the pointers of the next cycle, so that the
  // writer's decision does not wait for the compare; full at a difference
  // of 64.
  always_ff @(posedge clk) begin
    if (hold) begin
      space <= 1'b0;
    end else begin
      space <= ~((write_binary_after[6] ^ read_binary_seen[6])
                 & (write_binary_after[5:0] == read_binary_seen[5:0]));
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  logic [6:0] fill;

  assign fill = write_binary - read_binary_seen;

  no_overflow : assert property (@(posedge clk) disable iff (!reset_seen) write |-> (space && !hold && fill < 7'd64));

  consistent_pointers : assert property (@(posedge clk) disable iff (!reset_seen || hold !== 1'b0)
    fill <= 7'd64);

  cleared_on_release : assert property (@(posedge clk) disable iff (!reset_seen)
    $fell(hold) |-> (write_binary == '0 && read_gray_seen == '0));

endmodule
