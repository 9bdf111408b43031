// ---------------------------------------------------------------------------
// wbe_top_framer.sv
// Transport packets from merge chain rows
// ---------------------------------------------------------------------------
module wbe_top_framer
  import wbe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 reset_early,
  input  logic                 scan_en,

  // rows from the last hop
  input  logic                 row_valid,
  output logic                 row_ready,
  input  logic                 row_first,
  input  logic                 row_last,
  input  logic [INFO_BITS-1:0] row_info,
  input  logic [ROW_BITS-1:0]  row_data,

  // configuration registers
  input  logic [15:0]          node,
  input  logic [7:0]           engine,
  input  logic [7:0]           session,

  // status request and counters
  input  logic                 status_request,
  output logic                 status_busy,
  input  logic [15:0]          count_pairing,
  input  logic [15:0]          count_stale_acks,
  input  logic [15:0]          count_session_misses,
  input  logic [15:0]          count_bad_releases,
  input  logic [15:0]          count_malformed,
  input  logic [15:0]          count_retransmits,

  // segment passed
  output logic                 sd_valid,
  output logic [5:0]           sd_tag,
  output logic [1:0]           sd_segment,

  // egress FIFO write side
  input  logic                 fifo_hold,
  input  logic                 fifo_space,
  output logic                 fifo_write,
  output logic [ROW_BITS-1:0]  fifo_data,
  output logic                 fifo_last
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

  localparam int ENTRY_BITS = 2 + INFO_BITS + ROW_BITS;

  // ==========================================================================
  // Input register and skid entry
  // ==========================================================================
  logic                  head_valid;
  logic                  skid_valid;
  logic                  skid_valid_next;
  logic                  ready_q;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] skid_entry;
  logic [ENTRY_BITS-1:0] input_entry;

  logic                  take;
  logic                  pop;
  logic                  head_free;
  logic                  head_load;
  logic                  skid_load;

  logic                  head_first;
  logic                  head_last;
  send_info_t            head_info;
  logic [ROW_BITS-1:0]   head_data;

  assign input_entry = {row_first, row_last, row_info, row_data};
  assign {head_first, head_last, head_info, head_data} = head_entry;

  assign take      = row_valid & ready_q;
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (skid_valid | take);
  assign skid_load = ~head_free & take;

  always_comb begin
    skid_valid_next = skid_valid;
    if (head_free) begin
      skid_valid_next = 1'b0;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (head_free) begin
        head_valid <= skid_valid | take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_early) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next;
    end
  end

  logic head_clk;
  logic skid_clk;

  wbe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  wbe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= skid_valid ? skid_entry : input_entry;
  end

  always_ff @(posedge skid_clk) begin
    skid_entry <= input_entry;
  end

  assign row_ready = ready_q;

  // ==========================================================================
  // Packet sequencing
  // ==========================================================================
  // A status packet goes between segments. A first row gets its header beat
  // before it; rows that belong to no segment in progress are dropped. A FIFO
  // reset cuts the segment in progress, so its remaining rows are dropped.
  logic in_segment;
  logic status_pending;
  logic status_ready;
  logic writable;
  logic write_status;
  logic write_header;
  logic write_row;
  logic drop_row;

  assign writable     = ~fifo_hold & fifo_space;
  assign write_status = status_ready & ~in_segment & writable;
  assign write_header = ~write_status & head_valid & head_first & ~in_segment & writable;
  assign write_row    = head_valid & in_segment & writable;
  assign drop_row     = head_valid & ~in_segment & ~head_first;
  assign pop          = write_row | drop_row;

  // The request arrives in the cycle after its decode cycle; the packet is
  // written once the counters have been taken, and the decoder holds a
  // second request until then.
  logic [1:0] request_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_segment     <= 1'b0;
      status_pending <= 1'b0;
      status_ready   <= 1'b0;
      request_delay  <= '0;
    end else begin
      if (fifo_hold) begin
        in_segment <= 1'b0;
      end else if (write_header) begin
        in_segment <= 1'b1;
      end else if (write_row && head_last) begin
        in_segment <= 1'b0;
      end
      request_delay <= {request_delay[0], status_request};
      if (status_request) begin
        status_pending <= 1'b1;
      end else if (write_status) begin
        status_pending <= 1'b0;
      end
      if (request_delay[1]) begin
        status_ready <= 1'b1;
      end else if (write_status) begin
        status_ready <= 1'b0;
      end
    end
  end

  assign status_busy = status_pending;

  // ==========================================================================
  // Status counters
  // ==========================================================================
  // Taken at the end of the third cycle after the request's decode cycle, so
  // that the packet carries one consistent set. The decoder's counts show an
  // event of a beat from the third cycle after the beat's decode cycle and
  // the tracker's stale acknowledgment count from the fourth; beats are
  // decoded one a cycle at most, so the set holds the events of every beat
  // before the request and of none after it. The other counters are taken
  // at the same edge: a pairing error whose pair is taken up to the cycle
  // after the decode cycle, a release accepted up to the edge that starts
  // the decode cycle, and a retransmission commanded up to the second cycle
  // after it.
  logic [79:0] status_counters;
  logic        status_clk;

  wbe_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (request_delay[1]),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_counters <= {count_retransmits,
                        count_malformed,
                        count_bad_releases,
                        count_stale_acks + count_session_misses,
                        count_pairing};
  end

  // ==========================================================================
  // Beats
  // ==========================================================================
  logic [ROW_BITS-1:0] header_beat;
  logic [ROW_BITS-1:0] status_beat;

  always_comb begin
    header_beat = '0;
    header_beat[TH_KIND_LSB         +: 4] = KIND_SEGMENT;
    header_beat[TH_ENGINE_LSB       +: 8] = engine;
    header_beat[TH_NODE_LSB         +: 16] = node;
    header_beat[TH_SESSION_LSB      +: 8] = session;
    header_beat[TH_TAG_LSB          +: 6] = head_info.tag;
    header_beat[TH_SEQ_LSB          +: 8] = head_info.seq;
    header_beat[TH_SEGMENT_LSB      +: 2] = head_info.segment;
    header_beat[TH_SEGMENT_ROWS_LSB +: 5] = head_info.segment_rows;
    header_beat[TH_FRAME_ROWS_LSB   +: 7] = head_info.frame_rows;
    header_beat[TH_RETRY_LSB        +: 4] = head_info.retry;
  end

  always_comb begin
    status_beat = '0;
    status_beat[TH_KIND_LSB    +: 4]  = KIND_STATUS;
    status_beat[TH_ENGINE_LSB  +: 8]  = engine;
    status_beat[TH_NODE_LSB    +: 16] = node;
    status_beat[TS_PAIRING_LSB +: 80] = status_counters;
  end

  assign fifo_write = write_status | write_header | write_row;
  assign fifo_last  = write_status | (write_row & head_last);

  always_comb begin
    if (write_status) begin
      fifo_data = status_beat;
    end else if (write_header) begin
      fifo_data = header_beat;
    end else begin
      fifo_data = head_data;
    end
  end

  // ==========================================================================
  // Segment passed
  // ==========================================================================
  logic sd_clk;

  wbe_clock_gate u_sd_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (sd_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sd_valid <= 1'b0;
    end else begin
      sd_valid <= pop & head_last;
    end
  end

  always_ff @(posedge sd_clk) begin
    sd_tag     <= head_info.tag;
    sd_segment <= head_info.segment;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  skid_empty_on_take : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    take |-> !skid_valid);

  header_outside_segment : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    write_header |-> !in_segment);

  one_beat_per_cycle : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    $onehot0({write_status, write_header, write_row}));

endmodule
