// ---------------------------------------------------------------------------
// wbe_top_tx_output.sv
// Transport egress output stage on the transport clock
// ---------------------------------------------------------------------------
module wbe_top_tx_output
  import wbe_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // egress FIFO read side
  input  logic                fifo_hold,
  input  logic                fifo_available,
  output logic                fifo_read,
  input  logic [ROW_BITS-1:0] fifo_data,
  input  logic                fifo_last,

  // transport egress
  output logic [ROW_BITS-1:0] tx_tdata,
  output logic                tx_tvalid,
  output logic                tx_tlast,
  input  logic                tx_tready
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

  // The output register takes a beat from the skid entry, from the FIFO read
  // that lands in this cycle, a zero beat or the abort marker. At most two
  // beats are held or in flight, so a read is issued only when a place is sure
  // to be free.
  //
  // A segment packet of N rows is N + 1 beats. When a FIFO reset cuts one
  // after k rows reached the output register, a zero beat takes the place of
  // each of the N - k rows left and the abort marker follows: an aborted
  // segment packet is N + 2 beats, with tx_tlast only on the marker.

  // ==========================================================================
  // Occupancy
  // ==========================================================================
  logic                out_valid;
  logic                out_last;
  logic [ROW_BITS-1:0] out_data;
  logic                skid_valid;
  logic                skid_last;
  logic [ROW_BITS-1:0] skid_data;
  logic                in_flight;
  logic                packet_open;
  logic                cut;
  logic [4:0]          rows_left;

  logic take;
  logic filling;
  logic out_free;
  logic arriving;
  logic load_abort;
  logic load_skid;
  logic load_arriving;
  logic out_load;
  logic skid_load;

  assign take          = out_valid & tx_tready;
  assign filling       = cut & (rows_left != 5'd0);
  assign out_free      = ~out_valid | take;
  assign arriving      = in_flight & ~fifo_hold;
  assign load_abort    = out_free & cut;
  assign load_skid     = out_free & ~cut & skid_valid & ~fifo_hold;
  assign load_arriving = out_free & ~cut & ~skid_valid & arriving;
  assign out_load      = load_abort | load_skid | load_arriving;
  assign skid_load     = arriving & ~load_arriving;

  assign fifo_read = ~fifo_hold & ~cut & fifo_available
                     & (~out_valid | (~skid_valid & ~in_flight) | take);

  // ==========================================================================
  // Control
  // ==========================================================================
  // A FIFO reset without a transport reset leaves the offered beat in place.
  // When the packet that it belongs to is then cut, zero beats and an abort
  // marker follow, and no FIFO read is issued until the marker is loaded.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid   <= 1'b0;
      skid_valid  <= 1'b0;
      in_flight   <= 1'b0;
      packet_open <= 1'b0;
      cut         <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= out_load;
      end
      if (out_load) begin
        packet_open <= cut ? filling : (skid_valid ? ~skid_last : ~fifo_last);
      end
      if (fifo_hold) begin
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (load_skid) begin
        skid_valid <= 1'b0;
      end
      in_flight <= fifo_read;
      cut       <= (cut | (fifo_hold & packet_open)) & ~(load_abort & ~filling);
    end
  end

  // ==========================================================================
  // Data banks
  // ==========================================================================
  logic out_clk;
  logic skid_clk;

  // the output bank also clocks in reset, which clears the last flag
  wbe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  wbe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // selected by registered state only, so that tx_tready reaches the clock
  // gate's enable and not the select
  always_ff @(posedge out_clk) begin
    if (filling) begin
      out_data <= '0;
    end else if (cut) begin
      out_data <= ROW_BITS'(KIND_ABORT);
    end else if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= fifo_data;
    end
  end

  always_ff @(posedge out_clk) begin
    if (reset) begin
      out_last <= 1'b0;
    end else if (cut) begin
      out_last <= ~filling;
    end else if (skid_valid) begin
      out_last <= skid_last;
    end else begin
      out_last <= fifo_last;
    end
  end

  // rows of the open segment packet not yet loaded: set from the segment rows
  // field of a packet's first beat, less one for each row or zero beat
  always_ff @(posedge out_clk) begin
    if (reset) begin
      rows_left <= 5'd0;
    end else if (~cut & ~packet_open & skid_valid) begin
      rows_left <= skid_last ? 5'd0 : skid_data[TH_SEGMENT_ROWS_LSB +: 5];
    end else if (~cut & ~packet_open) begin
      rows_left <= fifo_last ? 5'd0 : fifo_data[TH_SEGMENT_ROWS_LSB +: 5];
    end else if (rows_left != 5'd0) begin
      rows_left <= rows_left - 5'd1;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= fifo_data;
    skid_last <= fifo_last;
  end

  assign tx_tdata  = out_data;
  assign tx_tvalid = out_valid;
  assign tx_tlast  = out_last;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  beat_stable : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    (tx_tvalid && !tx_tready) |=> (tx_tvalid && $stable(tx_tdata) && $stable(tx_tlast)));

  skid_room : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    skid_load |-> (!skid_valid || load_skid));

  // the framer's last flag and the header's segment rows agree
  last_row_counted : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    (out_load && !cut && packet_open) |=> (out_last == (rows_left == 5'd0)));

  skid_behind_output : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    skid_valid |-> out_valid);

endmodule
