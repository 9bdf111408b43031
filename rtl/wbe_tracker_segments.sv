// ---------------------------------------------------------------------------
// wbe_tracker_segments.sv
// Segment scoreboard, timeout scanner and acknowledgments
// ---------------------------------------------------------------------------
module wbe_tracker_segments
  import wbe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // frame end: the frame's segments become pending
  input  logic                   complete_valid,
  input  logic [5:0]             complete_tag,
  input  logic [1:0]             complete_last,

  // send command issued by the scheduler
  input  logic                   issue_valid,
  input  logic [5:0]             issue_tag,
  input  logic [1:0]             issue_segment,

  // segment passed the merge chain
  input  logic                   sd_valid,
  input  logic [5:0]             sd_tag,
  input  logic [1:0]             sd_segment,

  // acknowledgment
  input  logic                   ack_valid,
  input  logic [5:0]             ack_tag,
  input  logic [1:0]             ack_segment,
  input  logic [7:0]             ack_seq,

  // frame state for the acknowledgment check
  input  logic [TAGS-1:0]        complete,
  input  logic [TAGS-1:0]        acknowledged,
  input  logic [TAGS-1:0][7:0]   frame_seq,
  input  logic [TAGS-1:0][1:0]   last_segment,

  input  logic [15:0]            timeout,

  // frame acknowledged
  output logic                   acked_valid,
  output logic [5:0]             acked_tag,

  // segment state for the scheduler
  output logic [TAGS-1:0][3:0]   pending,
  output logic [TAGS-1:0]        sending,
  input  logic [5:0]             retry_tag,
  input  logic [1:0]             retry_segment,
  output logic [3:0]             retry,

  output logic [15:0]            count_stale_acks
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
  // Segment state
  // ==========================================================================
  // pending: waits for a send command; outstanding: command issued, last row
  // not yet past the merge chain; sent: send time written, waiting for its
  // acknowledgment; acked: acknowledged, or beyond the frame's last segment.
  logic [TAGS-1:0][3:0] outstanding;
  logic [TAGS-1:0][3:0] sent;
  logic [TAGS-1:0][3:0] acked;
  logic [TAGS-1:0][3:0][3:0] retries;

  logic [TAGS-1:0]      complete_select;
  logic [TAGS-1:0][3:0] issue_select;
  logic [TAGS-1:0][3:0] sd_select;
  logic [TAGS-1:0][3:0] ack_select;
  logic [TAGS-1:0][3:0] requeue_select;

  logic       apply_valid;
  logic [5:0] apply_tag;
  logic [1:0] apply_segment;
  logic       due_valid;
  logic [7:0] due_index;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      complete_select[t] = complete_valid & (complete_tag == 6'(t));
      sending[t]         = |outstanding[t];
      for (int s = 0; s < SEGMENTS; s++) begin
        issue_select[t][s]   = issue_valid & (issue_tag == 6'(t)) & (issue_segment == 2'(s));
        sd_select[t][s]      = sd_valid & (sd_tag == 6'(t)) & (sd_segment == 2'(s));
        ack_select[t][s]     = apply_valid & (apply_tag == 6'(t)) & (apply_segment == 2'(s));
        requeue_select[t][s] = due_valid & (due_index == 8'(t * SEGMENTS + s)) & sent[t][s];
      end
    end
  end

  // An acknowledgment wins over a timeout of the same cycle; a command
  // already issued still goes out and its segment stays acknowledged.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending     <= '0;
      outstanding <= '0;
      sent        <= '0;
      acked       <= '0;
      retries     <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        for (int s = 0; s < SEGMENTS; s++) begin
          if (complete_select[t]) begin
            pending[t][s]     <= 2'(s) <= complete_last;
            outstanding[t][s] <= 1'b0;
            sent[t][s]        <= 1'b0;
            acked[t][s]       <= 2'(s) > complete_last;
            retries[t][s]     <= '0;
          end else begin
            if (ack_select[t][s] || issue_select[t][s]) begin
              pending[t][s] <= 1'b0;
            end else if (requeue_select[t][s]) begin
              pending[t][s] <= 1'b1;
            end

            if (issue_select[t][s]) begin
              outstanding[t][s] <= 1'b1;
            end else if (sd_select[t][s]) begin
              outstanding[t][s] <= 1'b0;
            end

            if (ack_select[t][s] || requeue_select[t][s]) begin
              sent[t][s] <= 1'b0;
            end else if (sd_select[t][s] && !acked[t][s]) begin
              sent[t][s] <= 1'b1;
            end

            if (ack_select[t][s]) begin
              acked[t][s] <= 1'b1;
            end

            if (requeue_select[t][s] && !ack_select[t][s] && retries[t][s] != 4'd15) begin
              retries[t][s] <= retries[t][s] + 4'd1;
            end
          end
        end
      end
    end
  end

  assign retry = retries[retry_tag][retry_segment];

  // ==========================================================================
  // Acknowledgment check
  // ==========================================================================
  // A stale acknowledgment is counted; a repeat of an acknowledged segment
  // is applied again, which changes nothing. The count shows an
  // acknowledgment two cycles after it arrives here, four cycles after its
  // beat's decode cycle, and the framer takes the status counters with that
  // delay.
  logic ack_fresh;
  logic apply_stale;

  assign ack_fresh = (complete[ack_tag] | acknowledged[ack_tag])
                   & (frame_seq[ack_tag] == ack_seq)
                   & (ack_segment <= last_segment[ack_tag]);

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_valid <= 1'b0;
      apply_stale <= 1'b0;
    end else begin
      apply_valid <= ack_valid & ack_fresh;
      apply_stale <= ack_valid & ~ack_fresh;
    end
    apply_tag     <= ack_tag;
    apply_segment <= ack_segment;
  end

  // the frame is acknowledged by the acknowledgment that completes it,
  // reported one cycle later
  logic [3:0] acked_before;
  logic [3:0] acked_after;

  assign acked_before = acked[apply_tag];
  assign acked_after  = acked_before | (4'd1 << apply_segment);

  always_ff @(posedge clk) begin
    if (reset) begin
      acked_valid <= 1'b0;
    end else begin
      acked_valid <= apply_valid & (&acked_after) & ~(&acked_before);
    end
    acked_tag <= apply_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_stale_acks <= '0;
    end else begin
      count_stale_acks <= count_stale_acks + 16'(apply_stale);
    end
  end

  // ==========================================================================
  // Time
  // ==========================================================================
  // Send times are kept in units of 16 cycles, 17 bits wide, so that an age
  // up to the largest timeout plus one scan is never ambiguous.
  logic [3:0]  prescale;
  logic [16:0] now;

  always_ff @(posedge clk) begin
    if (reset) begin
      prescale <= '0;
      now      <= '0;
    end else begin
      prescale <= prescale + 4'd1;
      if (prescale == 4'd15) begin
        now <= now + 17'd1;
      end
    end
  end

  // ==========================================================================
  // Scoreboard and timeout scanner
  // ==========================================================================
  // The scanner visits one entry a cycle and reads the send time of a sent
  // entry. A send time write takes the port first; the scanner then waits
  // on its entry for that cycle.
  logic [7:0]  scan_index;
  logic        scan_need;
  logic        scan_stall;
  logic        scan_read;
  logic        check_valid;
  logic [7:0]  check_index;
  logic        age_valid;
  logic [7:0]  age_index;
  logic [16:0] age_time;
  logic [16:0] age;
  logic [31:0] board_data;

  assign scan_need  = sent[scan_index[7:2]][scan_index[1:0]];
  assign scan_stall = scan_need & sd_valid;
  assign scan_read  = scan_need & ~sd_valid;

  wbe_ram_256x32 u_board (
    .clk        (clk),
    .enable     (sd_valid | scan_read),
    .write      (sd_valid),
    .address    (sd_valid ? {sd_tag, sd_segment} : scan_index),
    .write_data ({15'd0, now}),
    .read_data  (board_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_index  <= '0;
      check_valid <= 1'b0;
      age_valid   <= 1'b0;
    end else begin
      if (!scan_stall) begin
        scan_index <= scan_index + 8'd1;
      end
      check_valid <= scan_read;
      age_valid   <= check_valid;
    end
    check_index <= scan_index;
    age_index   <= check_index;
    age_time    <= board_data[16:0];
  end

  // a due segment is queued again one cycle later if it is still sent
  assign age = now - age_time;

  always_ff @(posedge clk) begin
    if (reset) begin
      due_valid <= 1'b0;
    end else begin
      due_valid <= age_valid & (age >= {1'b0, timeout});
    end
    due_index <= age_index;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) issue_valid |-> pending[issue_tag][issue_segment] || acked[issue_tag][issue_segment])
    else $error("send command for a segment that is not pending");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) sd_valid |-> outstanding[sd_tag][sd_segment])
    else $error("segment passed without a send command");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
                   issue_valid |-> !outstanding[issue_tag][issue_segment] && !sent[issue_tag][issue_segment])
    else $error("segment queued twice");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) ~|(pending & outstanding))
    else $error("segment pending and outstanding at once");

endmodule
