// ---------------------------------------------------------------------------
// wbe_tracker_scheduler.sv
// Send scheduler: picks pending segments, issues lane commands
// ---------------------------------------------------------------------------
module wbe_tracker_scheduler
  import wbe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_early,

  input  logic                   send_enable,

  // frame and segment state
  input  logic [TAGS-1:0]        complete,
  input  logic [TAGS-1:0]        acknowledged,
  input  logic [TAGS-1:0][3:0]   pending,
  input  logic [TAGS-1:0]        sending,
  input  logic [TAGS-1:0][1:0]   frame_lane,
  input  logic [TAGS-1:0][6:0]   frame_rows,
  input  logic [TAGS-1:0][7:0]   frame_seq,

  // same-page chain of the picked frame
  output logic [5:0]             chain_tag,
  input  logic [5:0]             chain_pred,
  input  logic                   chain_link,

  // retry count of the picked segment
  output logic [5:0]             retry_tag,
  output logic [1:0]             retry_segment,
  input  logic [3:0]             retry,

  // record read (start row)
  input  logic                   read_allowed,
  output logic                   read_valid,
  output logic [5:0]             read_tag,
  input  logic [7:0]             read_start_row,

  // command issued
  output logic                   issue_valid,
  output logic [5:0]             issue_tag,
  output logic [1:0]             issue_segment,

  // lane commands
  input  logic [LANES-1:0]       credit_return,
  output logic [LANES-1:0]       sc_valid,
  output logic [7:0]             sc_row,
  output logic [4:0]             sc_rows,
  output logic [INFO_BITS-1:0]   sc_info,

  output logic [15:0]            count_retransmits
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
  // Lane credits
  // ==========================================================================
  logic [LANES-1:0][1:0] credit;
  logic [LANES-1:0]      credit_ok;
  logic [LANES-1:0]      credit_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int l = 0; l < LANES; l++) begin
        credit[l] <= 2'd2;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        credit[l] <= credit[l] + 2'(credit_return[l]) - 2'(credit_take[l]);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      credit_ok[l] = credit[l] != 2'd0;
    end
  end

  // ==========================================================================
  // Pick stage
  // ==========================================================================
  // Eligibility is registered and may be a cycle old: the issue stage checks
  // again. Rotating priority over tags: the first eligible tag above the
  // last one picked, else the first eligible tag. A tag still in the
  // pipeline is not picked again.
  logic [TAGS-1:0] eligible;
  logic [TAGS-1:0] above;
  logic [5:0]      last_pick;
  logic [TAGS-1:0] busy;
  logic [TAGS-1:0] candidate;
  logic [TAGS-1:0] upper;
  logic [TAGS-1:0] upper_first;
  logic [TAGS-1:0] all_first;
  logic [TAGS-1:0] pick;
  logic [5:0]      pick_tag;
  logic            pick_valid;

  logic            read_stage_valid;
  logic [5:0]      read_stage_tag;
  logic [TAGS-1:0] read_stage_select;
  logic            check_stage_valid;
  logic [5:0]      check_stage_tag;
  logic [TAGS-1:0] check_stage_select;
  logic [1:0]      check_stage_segment;
  logic [5:0]      check_stage_pred;
  logic            check_stage_link;
  logic            issue_stage_valid;
  logic [5:0]      issue_stage_tag;
  logic [TAGS-1:0] issue_stage_select;
  logic [1:0]      issue_stage_segment;
  logic [7:0]      issue_stage_start;
  logic [6:0]      issue_stage_rows;
  logic [1:0]      issue_stage_lane;
  logic [7:0]      issue_stage_seq;
  logic [3:0]      issue_stage_retry;
  logic            send_stage_valid;
  logic [5:0]      send_stage_tag;
  logic [TAGS-1:0] send_stage_select;
  logic [1:0]      send_stage_segment;
  logic [1:0]      send_stage_lane;
  logic            send_stage_retry;

  always_ff @(posedge clk) begin
    if (reset) begin
      eligible <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        eligible[t] <= send_enable & complete[t] & (|pending[t]) & credit_ok[frame_lane[t]];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      above[t] = 6'(t) > last_pick;
    end
  end

  assign busy        = read_stage_select | check_stage_select | issue_stage_select | send_stage_select;
  assign candidate   = eligible & ~busy;
  assign upper       = candidate & above;
  assign upper_first = upper & ~(upper - 64'd1);
  assign all_first   = candidate & ~(candidate - 64'd1);
  assign pick        = (|upper) ? upper_first : all_first;
  assign pick_valid  = read_allowed & (|candidate);

  always_comb begin
    pick_tag = '0;
    for (int t = 0; t < TAGS; t++) begin
      pick_tag = pick_tag | ({6{pick[t]}} & 6'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_pick         <= 6'd63;
      read_stage_valid  <= 1'b0;
      read_stage_select <= '0;
    end else begin
      read_stage_valid  <= pick_valid;
      read_stage_select <= pick_valid ? pick : '0;
      if (pick_valid) begin
        last_pick <= pick_tag;
      end
    end
    read_stage_tag <= pick_tag;
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================
  // The start row is read from the spare record copy; the lowest pending
  // segment and the same-page link are taken here.
  logic [3:0] read_pending;
  logic [1:0] read_segment;

  assign read_valid   = read_stage_valid;
  assign read_tag     = read_stage_tag;
  assign chain_tag    = read_stage_tag;
  assign read_pending = pending[read_stage_tag];

  always_comb begin
    read_segment = 2'd3;
    for (int s = SEGMENTS - 1; s >= 0; s--) begin
      if (read_pending[s]) begin
        read_segment = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_stage_valid  <= 1'b0;
      check_stage_select <= '0;
    end else begin
      check_stage_valid  <= read_stage_valid;
      check_stage_select <= read_stage_select;
    end
    check_stage_tag     <= read_stage_tag;
    check_stage_segment <= read_segment;
    check_stage_pred    <= chain_pred;
    check_stage_link    <= chain_link;
  end

  // ==========================================================================
  // Check stage
  // ==========================================================================
  // A frame waits while the newest older frame of its page is not
  // acknowledged or still has a send outstanding.
  logic blocked;

  assign blocked       = check_stage_link & ~(acknowledged[check_stage_pred] & ~sending[check_stage_pred]);
  assign retry_tag     = check_stage_tag;
  assign retry_segment = check_stage_segment;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_stage_valid  <= 1'b0;
      issue_stage_select <= '0;
    end else begin
      issue_stage_valid  <= check_stage_valid & ~blocked;
      issue_stage_select <= check_stage_select;
    end
    issue_stage_tag     <= check_stage_tag;
    issue_stage_segment <= check_stage_segment;
    issue_stage_start   <= read_start_row;
    issue_stage_rows    <= frame_rows[check_stage_tag];
    issue_stage_lane    <= frame_lane[check_stage_tag];
    issue_stage_seq     <= frame_seq[check_stage_tag];
    issue_stage_retry   <= retry;
  end

  // ==========================================================================
  // Issue stage
  // ==========================================================================
  // The segment must still be pending (an acknowledgment may have taken it)
  // and the lane must still have a credit.
  logic [7:0]   segment_offset;
  logic [6:0]   rows_left;
  logic [4:0]   segment_rows;
  send_info_t   info;

  always_comb begin
    case (issue_stage_segment)
      2'd0:    segment_offset = 8'd0;
      2'd1:    segment_offset = 8'd17;
      2'd2:    segment_offset = 8'd34;
      default: segment_offset = 8'd51;
    endcase
  end

  assign rows_left    = issue_stage_rows - segment_offset[6:0];
  assign segment_rows = (rows_left > 7'd17) ? 5'd17 : rows_left[4:0];

  // the command sent last cycle still holds its credit here
  logic [LANES-1:0] credit_left;
  logic             issue_ok;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      credit_left[l] = (credit[l] > 2'(send_stage_valid && send_stage_lane == 2'(l)));
    end
  end

  assign issue_ok = issue_stage_valid & send_enable & pending[issue_stage_tag][issue_stage_segment]
                  & credit_left[issue_stage_lane];

  always_comb begin
    info.retry        = issue_stage_retry;
    info.frame_rows   = issue_stage_rows;
    info.segment_rows = segment_rows;
    info.segment      = issue_stage_segment;
    info.seq          = issue_stage_seq;
    info.tag          = issue_stage_tag;
  end

  always_ff @(posedge clk) begin
    if (reset_early) begin
      sc_valid <= '0;
      sc_row   <= '0;
      sc_rows  <= '0;
      sc_info  <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        sc_valid[l] <= issue_ok & (issue_stage_lane == 2'(l));
      end
      sc_row  <= issue_ok ? issue_stage_start + segment_offset : 8'd0;
      sc_rows <= issue_ok ? segment_rows : 5'd0;
      sc_info <= issue_ok ? info : '0;
    end
  end

  // ==========================================================================
  // Send stage
  // ==========================================================================
  // Segment state, credits and the retransmission count follow the command
  // by one cycle, from registered copies.
  always_ff @(posedge clk) begin
    if (reset) begin
      send_stage_valid  <= 1'b0;
      send_stage_select <= '0;
    end else begin
      send_stage_valid  <= issue_ok;
      send_stage_select <= issue_ok ? issue_stage_select : '0;
    end
    send_stage_tag     <= issue_stage_tag;
    send_stage_segment <= issue_stage_segment;
    send_stage_lane    <= issue_stage_lane;
    send_stage_retry   <= issue_stage_retry != 4'd0;
  end

  assign issue_valid   = send_stage_valid;
  assign issue_tag     = send_stage_tag;
  assign issue_segment = send_stage_segment;

  always_comb begin
    credit_take = '0;
    credit_take[send_stage_lane] = send_stage_valid;
  end

  // a send of a segment with earlier sends is a retransmission
  always_ff @(posedge clk) begin
    if (reset) begin
      count_retransmits <= '0;
    end else begin
      count_retransmits <= count_retransmits + 16'(send_stage_valid & send_stage_retry);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) issue_ok |-> complete[issue_stage_tag])
    else $error("send command for a frame that is not complete");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
                   ((read_stage_select & (check_stage_select | issue_stage_select | send_stage_select))
                    | (check_stage_select & (issue_stage_select | send_stage_select))
                    | (issue_stage_select & send_stage_select)) == '0)
    else $error("one frame twice in the scheduler");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) credit_take == '0 || credit[send_stage_lane] != 2'd0)
    else $error("lane command credit underflow");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) $onehot0(sc_valid))
    else $error("send commands to two lanes at once");

endmodule
