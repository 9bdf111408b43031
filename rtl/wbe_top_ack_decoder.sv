// ---------------------------------------------------------------------------
// wbe_top_ack_decoder.sv
// Acknowledgment and configuration packet decoder
// ---------------------------------------------------------------------------
module wbe_top_ack_decoder
  import wbe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // acknowledgment FIFO read side
  input  logic        fifo_hold,
  input  logic        fifo_available,
  output logic        fifo_read,
  input  logic [AK_SEQ_LSB+7:0] fifo_data,
  input  logic        fifo_last,

  // acknowledgments to the tracker
  output logic        ack_valid,
  output logic [5:0]  ack_tag,
  output logic [1:0]  ack_segment,
  output logic [7:0]  ack_seq,

  // configuration registers
  output logic [15:0] cfg_timeout,
  output logic        cfg_send_enable,
  output logic [15:0] node,
  output logic [7:0]  engine,
  output logic [7:0]  session,

  // status request to the framer
  output logic        status_request,
  input  logic        status_busy,

  // event counters
  output logic [15:0] count_malformed,
  output logic [15:0] count_session_misses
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

  // ==========================================================================
  // Beat register and skid entry
  // ==========================================================================
  // Read data lands one cycle after the read. At most two beats are held or
  // in flight, so a read is issued only when a place is sure to be free.
  logic        head_valid;
  logic        head_last;
  logic [AK_SEQ_LSB+7:0] head_data;
  logic        skid_valid;
  logic        skid_last;
  logic [AK_SEQ_LSB+7:0] skid_data;
  logic        in_flight;

  logic consume;
  logic head_free;
  logic arriving;
  logic head_load;
  logic skid_load;

  assign head_free = ~head_valid | consume;
  assign arriving  = in_flight & ~fifo_hold;
  assign head_load = head_free & (skid_valid | arriving);
  assign skid_load = arriving & ~(head_free & ~skid_valid);

  assign fifo_read = ~fifo_hold & fifo_available
                     & (~head_valid | (~skid_valid & ~in_flight) | consume);

  always_ff @(posedge clk) begin
    if (reset || fifo_hold) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_flight  <= 1'b0;
    end else begin
      in_flight <= fifo_read;
      if (head_free) begin
        head_valid <= skid_valid | arriving;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (head_free) begin
        skid_valid <= 1'b0;
      end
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
    if (skid_valid) begin
      head_data <= skid_data;
      head_last <= skid_last;
    end else begin
      head_data <= fifo_data;
      head_last <= fifo_last;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= fifo_data;
    skid_last <= fifo_last;
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic       dropping;
  logic [3:0] kind;
  logic [3:0] address;
  logic [7:0] ack_session;
  logic       one_beat;
  logic       is_ack;
  logic       is_config;
  logic       is_status;
  logic       session_match;
  logic       stall;

  logic       start_malformed;
  logic       bad_kind;
  logic       bad_address;
  logic       ack_match;
  logic       ack_miss;
  logic       write_timeout;
  logic       write_node;
  logic       write_engine;
  logic       write_session;
  logic       write_status;

  assign kind        = head_data[AK_KIND_LSB    +: 4];
  assign address     = head_data[CF_ADDRESS_LSB +: 4];
  assign ack_session = head_data[AK_SESSION_LSB +: 8];

  assign one_beat      = head_valid & ~dropping & head_last;
  assign is_ack        = one_beat & (kind == KIND_ACK);
  assign is_config     = one_beat & (kind == KIND_CONFIG);
  assign is_status     = is_config & (address == REG_STATUS);
  assign session_match = cfg_send_enable & (ack_session == session);

  // One status packet for each request: a second request waits here until
  // the framer has taken the first.
  assign stall   = is_status & (status_busy | status_request);
  assign consume = head_valid & ~stall;

  assign start_malformed = head_valid & ~dropping & ~head_last;
  assign bad_kind        = one_beat & (kind != KIND_ACK) & (kind != KIND_CONFIG);
  assign bad_address     = is_config & (address != REG_TIMEOUT) & (address != REG_NODE)
                           & (address != REG_ENGINE) & (address != REG_SESSION)
                           & (address != REG_STATUS);
  assign ack_match       = is_ack & session_match;
  assign ack_miss        = is_ack & ~session_match;
  assign write_timeout   = is_config & (address == REG_TIMEOUT);
  assign write_node      = is_config & (address == REG_NODE);
  assign write_engine    = is_config & (address == REG_ENGINE);
  assign write_session   = is_config & (address == REG_SESSION);
  assign write_status    = is_status & ~stall;

  // drop to the end of a malformed packet
  always_ff @(posedge clk) begin
    if (reset || fifo_hold) begin
      dropping <= 1'b0;
    end else if (consume) begin
      dropping <= ~head_last;
    end
  end

  // ==========================================================================
  // Acknowledgments
  // ==========================================================================
  logic ack_clk;

  wbe_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (ack_match),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_valid      <= 1'b0;
      status_request <= 1'b0;
    end else begin
      ack_valid      <= ack_match;
      status_request <= write_status;
    end
  end

  always_ff @(posedge ack_clk) begin
    ack_tag     <= head_data[AK_TAG_LSB     +: 6];
    ack_segment <= head_data[AK_SEGMENT_LSB +: 2];
    ack_seq     <= head_data[AK_SEQ_LSB     +: 8];
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic [15:0] value;
  logic        timeout_clk;
  logic        node_clk;
  logic        engine_clk;
  logic        session_clk;

  // registers are 16 bits at most; higher value bits are ignored
  assign value = head_data[CF_VALUE_LSB +: 16];

  wbe_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (write_timeout | reset),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  wbe_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (write_node | reset),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  wbe_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (write_engine | reset),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  wbe_clock_gate u_session_gate (
    .clk         (clk),
    .enable      (write_session | reset),
    .test_enable (scan_en),
    .gated_clk   (session_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (reset) begin
      cfg_timeout <= TIMEOUT_RESET;
    end else begin
      cfg_timeout <= value[15:0];
    end
  end

  always_ff @(posedge node_clk) begin
    if (reset) begin
      node <= '0;
    end else begin
      node <= value[15:0];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      engine <= '0;
    end else begin
      engine <= value[7:0];
    end
  end

  always_ff @(posedge session_clk) begin
    if (reset) begin
      session <= '0;
    end else begin
      session <= value[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_send_enable <= 1'b0;
    end else if (write_session) begin
      cfg_send_enable <= 1'b1;
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================
  // An event passes two registers before it is counted, so that a count
  // shows a beat's event from the third cycle after its decode cycle, and
  // the tracker's stale acknowledgment count from the fourth. The framer
  // takes the counters in the third cycle after a status request's decode
  // cycle: beats are decoded one a cycle at most, so that cycle shows the
  // events of every beat before the request and of none after it.
  logic       malformed_event;
  logic [1:0] malformed_delay;
  logic [1:0] miss_delay;
  logic       malformed_clk;
  logic       miss_clk;

  assign malformed_event = start_malformed | bad_kind | bad_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      malformed_delay <= '0;
      miss_delay      <= '0;
    end else begin
      malformed_delay <= {malformed_delay[0], malformed_event};
      miss_delay      <= {miss_delay[0], ack_miss};
    end
  end

  wbe_clock_gate u_malformed_gate (
    .clk         (clk),
    .enable      (malformed_delay[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (malformed_clk)
  );

  wbe_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (miss_delay[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge malformed_clk) begin
    if (reset) begin
      count_malformed <= '0;
    end else begin
      count_malformed <= count_malformed + 16'd1;
    end
  end

  always_ff @(posedge miss_clk) begin
    if (reset) begin
      count_session_misses <= '0;
    end else begin
      count_session_misses <= count_session_misses + 16'd1;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  skid_room : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0 || fifo_hold !== 1'b0)
    skid_load |-> !skid_valid || head_free);

  one_event : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    $onehot0({malformed_event, ack_match, ack_miss, write_timeout, write_node,
              write_engine, write_session, write_status}));

endmodule
