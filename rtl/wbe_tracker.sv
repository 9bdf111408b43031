// ---------------------------------------------------------------------------
// wbe_tracker.sv
// Tracker partition: tags, page CAM, records, scoreboard
// ---------------------------------------------------------------------------
module wbe_tracker
  import wbe_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    reset_early,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [TRACKER_CHAINS-1:0] scan_in,
  output logic [TRACKER_CHAINS-1:0] scan_out,

  // free tags to the binding logic (credit return on tag_credit)
  output logic                    tag_valid,
  output logic [5:0]              tag_id,
  output logic [7:0]              tag_seq,
  input  logic                    tag_credit,

  // binding of a page to a tag and a lane
  input  logic                    bind_valid,
  input  logic [5:0]              bind_tag,
  input  logic [1:0]              bind_lane,
  input  logic [29:0]             bind_page_number,

  // frame end reports, one set of fields for each lane
  input  logic [LANES-1:0]        fe_valid,
  input  logic [LANES-1:0]        fe_abort,
  input  logic [LANES*6-1:0]      fe_tag,
  input  logic [LANES*8-1:0]      fe_start_row,
  input  logic [LANES*7-1:0]      fe_rows,

  // send commands to the lanes (credit return on sc_credit)
  output logic [LANES-1:0]        sc_valid,
  output logic [7:0]              sc_row,
  output logic [4:0]              sc_rows,
  output logic [INFO_BITS-1:0]    sc_info,
  input  logic [LANES-1:0]        sc_credit,

  // segment passed the merge chain
  input  logic                    sd_valid,
  input  logic [5:0]              sd_tag,
  input  logic [1:0]              sd_segment,

  // acknowledgments, session already checked
  input  logic                    ack_valid,
  input  logic [5:0]              ack_tag,
  input  logic [1:0]              ack_segment,
  input  logic [7:0]              ack_seq,

  // ring space released in frame order
  output logic                    rel_valid,
  output logic [1:0]              rel_lane,
  output logic [6:0]              rel_rows,

  // configuration
  input  logic [15:0]             cfg_timeout,
  input  logic                    cfg_send_enable,

  // refault query, answer and release
  input  logic                    rq_valid,
  input  logic [29:0]             rq_page_number,
  output logic                    ra_valid,
  output logic                    ra_hit,
  output logic [1:0]              ra_lane,
  output logic [7:0]              ra_row,
  output logic [6:0]              ra_rows,
  output logic [5:0]              ra_tag,
  input  logic                    ru_valid,
  input  logic [5:0]              ru_tag,
  output logic [6:0]              pin_total,

  // error and event counters
  output logic [15:0]             count_stale_acks,
  output logic [15:0]             count_bad_releases,
  output logic [15:0]             count_retransmits
);

  // ==========================================================================
  // Reset stage and scan
  // ==========================================================================
  logic reset_q;
  logic reset_early_q;
  logic reset_local;
  logic reset_early_local;

  always_ff @(posedge clk) begin
    reset_q       <= reset;
    reset_early_q <= reset_early;
  end

  assign reset_local       = reset_q & ~test_mode;

  // Assertions are armed once a reset has been held for 8 cycles: state is
  // arbitrary before. From a random start, the registers between a reset pin
  // and this unit (at most four) can give a shorter reset of arbitrary state;
  // a reset pin is held for at least 64 cycles.
  logic       reset_seen = 1'b0;
  logic [2:0] reset_held = 3'd0;

  always_ff @(posedge clk) begin
    if (reset_local === 1'b1) begin
      reset_held <= reset_held + 3'(reset_held != 3'd7);
      if (reset_held == 3'd7) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_held <= 3'd0;
    end
  end
  assign reset_early_local = reset_early_q & ~test_mode;

  // chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic                   tag_credit_q;
  logic                   bind_valid_q;
  logic [5:0]             bind_tag_q;
  logic [1:0]             bind_lane_q;
  logic [29:0]            bind_page_number_q;
  logic [LANES-1:0]       fe_valid_q;
  logic [LANES-1:0]       fe_abort_q;
  logic [LANES-1:0][5:0]  fe_tag_q;
  logic [LANES-1:0][7:0]  fe_start_row_q;
  logic [LANES-1:0][6:0]  fe_rows_q;
  logic [LANES-1:0]       sc_credit_q;
  logic                   sd_valid_q;
  logic [5:0]             sd_tag_q;
  logic [1:0]             sd_segment_q;
  logic                   ack_valid_q;
  logic [5:0]             ack_tag_q;
  logic [1:0]             ack_segment_q;
  logic [7:0]             ack_seq_q;
  logic [15:0]            cfg_timeout_q;
  logic                   cfg_send_enable_q;
  logic                   rq_valid_q;
  logic [29:0]            rq_page_number_q;
  logic                   ru_valid_q;
  logic [5:0]             ru_tag_q;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      tag_credit_q      <= 1'b0;
      bind_valid_q      <= 1'b0;
      fe_valid_q        <= '0;
      sc_credit_q       <= '0;
      sd_valid_q        <= 1'b0;
      ack_valid_q       <= 1'b0;
      cfg_send_enable_q <= 1'b0;
      rq_valid_q        <= 1'b0;
      ru_valid_q        <= 1'b0;
    end else begin
      tag_credit_q      <= tag_credit;
      bind_valid_q      <= bind_valid;
      fe_valid_q        <= fe_valid;
      sc_credit_q       <= sc_credit;
      sd_valid_q        <= sd_valid;
      ack_valid_q       <= ack_valid;
      cfg_send_enable_q <= cfg_send_enable;
      rq_valid_q        <= rq_valid;
      ru_valid_q        <= ru_valid;
    end
    bind_tag_q         <= bind_tag;
    bind_lane_q        <= bind_lane;
    bind_page_number_q <= bind_page_number;
    fe_abort_q         <= fe_abort;
    fe_tag_q           <= fe_tag;
    fe_start_row_q     <= fe_start_row;
    fe_rows_q          <= fe_rows;
    sd_tag_q           <= sd_tag;
    sd_segment_q       <= sd_segment;
    ack_tag_q          <= ack_tag;
    ack_segment_q      <= ack_segment;
    ack_seq_q          <= ack_seq;
    cfg_timeout_q      <= cfg_timeout;
    rq_page_number_q   <= rq_page_number;
    ru_tag_q           <= ru_tag;
  end

  // A binding is compared one cycle after the input register, so that the
  // removal slot can keep clear of it; its tag is decoded on the way.
  logic            bind_stage_valid;
  logic [TAGS-1:0] bind_stage_select;
  logic [5:0]  bind_stage_tag;
  logic [1:0]  bind_stage_lane;
  logic [29:0] bind_stage_page;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      bind_stage_valid  <= 1'b0;
      bind_stage_select <= '0;
    end else begin
      bind_stage_valid <= bind_valid_q;
      for (int t = 0; t < TAGS; t++) begin
        bind_stage_select[t] <= bind_valid_q & (bind_tag_q == 6'(t));
      end
    end
    bind_stage_tag  <= bind_tag_q;
    bind_stage_lane <= bind_lane_q;
    bind_stage_page <= bind_page_number_q;
  end

  // ==========================================================================
  // Units
  // ==========================================================================
  logic                  match_valid;
  logic [TAGS-1:0]       match;
  logic [TAGS-1:0]       newest;
  logic [TAGS-1:0]       entry_valid;
  logic                  remove_valid;
  logic [5:0]            remove_tag;
  logic                  acked_valid;
  logic [5:0]            acked_tag;
  logic [5:0]            chain_tag;
  logic [5:0]            chain_pred;
  logic                  chain_link;

  logic                  abort_request;
  logic [5:0]            abort_tag;
  logic                  abort_accept;
  logic                  complete_valid;
  logic [5:0]            complete_tag;
  logic [6:0]            complete_rows;
  logic [1:0]            complete_last;
  logic                  order_valid;
  logic [5:0]            order_tag;

  logic [TAGS-1:0]       pin_select;
  logic                  answer_pin;
  logic [5:0]            answer_tag;
  logic                  refault_read;
  logic [5:0]            refault_tag;
  logic                  refault_spare;
  logic [14:0]           record_main;
  logic [14:0]           record_spare;

  logic [TAGS-1:0]       filling;
  logic [TAGS-1:0]       complete;
  logic [TAGS-1:0]       acknowledged;
  logic [TAGS-1:0][1:0]  frame_lane;
  logic [TAGS-1:0][6:0]  frame_rows;
  logic [TAGS-1:0][1:0]  last_segment;
  logic [TAGS-1:0][7:0]  frame_seq;

  logic [TAGS-1:0][3:0]  pending;
  logic [TAGS-1:0]       sending;
  logic [5:0]            retry_tag;
  logic [1:0]            retry_segment;
  logic [3:0]            retry;
  logic                  issue_valid;
  logic [5:0]            issue_tag;
  logic [1:0]            issue_segment;
  logic                  schedule_allowed;
  logic                  schedule_read;
  logic [5:0]            schedule_tag;
  logic [7:0]            schedule_start_row;
  logic [TAGS-1:0]       available;

  wbe_tracker_cam u_cam (
    .clk             (clk),
    .reset           (reset_local),
    .scan_en         (scan_en),
    .query_valid     (rq_valid_q),
    .query_page      (rq_page_number_q),
    .match_valid     (match_valid),
    .match           (match),
    .newest          (newest),
    .bind_valid      (bind_stage_valid),
    .bind_select     (bind_stage_select),
    .bind_tag        (bind_stage_tag),
    .bind_page       (bind_stage_page),
    .end_valid       (complete_valid),
    .end_tag         (complete_tag),
    .filling         (filling),
    .order_valid     (order_valid),
    .order_tag       (order_tag),
    .remove_valid    (remove_valid),
    .remove_tag      (remove_tag),
    .supersede_valid (acked_valid),
    .supersede_tag   (acked_tag),
    .chain_tag       (chain_tag),
    .chain_pred      (chain_pred),
    .chain_link      (chain_link),
    .entry_valid     (entry_valid)
  );

  wbe_tracker_frames u_frames (
    .clk                (clk),
    .reset              (reset_local),
    .reset_early        (reset_early_local),
    .scan_en            (scan_en),
    .bind_valid         (bind_stage_valid),
    .bind_select        (bind_stage_select),
    .bind_tag           (bind_stage_tag),
    .bind_lane          (bind_stage_lane),
    .bind_upcoming      (bind_valid_q),
    .complete_valid     (complete_valid),
    .complete_tag       (complete_tag),
    .complete_rows      (complete_rows),
    .complete_last      (complete_last),
    .order_valid        (order_valid),
    .order_tag          (order_tag),
    .acked_valid        (acked_valid),
    .acked_tag          (acked_tag),
    .abort_request      (abort_request),
    .abort_tag          (abort_tag),
    .abort_accept       (abort_accept),
    .match              (match),
    .pin_select         (pin_select),
    .answer_pin         (answer_pin),
    .answer_tag         (answer_tag),
    .unpin_valid        (ru_valid_q),
    .unpin_tag          (ru_tag_q),
    .sending            (sending),
    .remove_valid       (remove_valid),
    .remove_tag         (remove_tag),
    .filling            (filling),
    .complete           (complete),
    .acknowledged       (acknowledged),
    .frame_lane         (frame_lane),
    .frame_rows         (frame_rows),
    .last_segment       (last_segment),
    .frame_seq          (frame_seq),
    .rel_valid          (rel_valid),
    .rel_lane           (rel_lane),
    .rel_rows           (rel_rows),
    .pin_total          (pin_total),
    .count_bad_releases (count_bad_releases)
  );

  wbe_tracker_refault u_refault (
    .clk          (clk),
    .reset        (reset_local),
    .reset_early  (reset_early_local),
    .match_valid  (match_valid),
    .newest       (newest),
    .complete     (complete),
    .acknowledged (acknowledged),
    .pin_select   (pin_select),
    .read_valid   (refault_read),
    .read_tag     (refault_tag),
    .read_spare   (refault_spare),
    .record_main  (record_main),
    .record_spare (record_spare),
    .answer_pin   (answer_pin),
    .answer_tag   (answer_tag),
    .frame_lane   (frame_lane),
    .ra_valid     (ra_valid),
    .ra_hit       (ra_hit),
    .ra_lane      (ra_lane),
    .ra_row       (ra_row),
    .ra_rows      (ra_rows),
    .ra_tag       (ra_tag)
  );

  wbe_tracker_records u_records (
    .clk              (clk),
    .reset            (reset_local),
    .scan_en          (scan_en),
    .fe_valid         (fe_valid_q),
    .fe_abort         (fe_abort_q),
    .fe_tag           (fe_tag_q),
    .fe_start_row     (fe_start_row_q),
    .fe_rows          (fe_rows_q),
    .abort_request    (abort_request),
    .abort_tag        (abort_tag),
    .abort_accept     (abort_accept),
    .complete_valid   (complete_valid),
    .complete_tag     (complete_tag),
    .complete_rows    (complete_rows),
    .complete_last    (complete_last),
    .query_next       (rq_valid_q),
    .refault_read     (refault_read),
    .refault_tag      (refault_tag),
    .refault_spare    (refault_spare),
    .record_main      (record_main),
    .record_spare     (record_spare),
    .schedule_allowed (schedule_allowed),
    .schedule_read    (schedule_read),
    .schedule_tag     (schedule_tag),
    .schedule_start_row (schedule_start_row)
  );

  wbe_tracker_segments u_segments (
    .clk              (clk),
    .reset            (reset_local),
    .complete_valid   (complete_valid),
    .complete_tag     (complete_tag),
    .complete_last    (complete_last),
    .issue_valid      (issue_valid),
    .issue_tag        (issue_tag),
    .issue_segment    (issue_segment),
    .sd_valid         (sd_valid_q),
    .sd_tag           (sd_tag_q),
    .sd_segment       (sd_segment_q),
    .ack_valid        (ack_valid_q),
    .ack_tag          (ack_tag_q),
    .ack_segment      (ack_segment_q),
    .ack_seq          (ack_seq_q),
    .complete         (complete),
    .acknowledged     (acknowledged),
    .frame_seq        (frame_seq),
    .last_segment     (last_segment),
    .timeout          (cfg_timeout_q),
    .acked_valid      (acked_valid),
    .acked_tag        (acked_tag),
    .pending          (pending),
    .sending          (sending),
    .retry_tag        (retry_tag),
    .retry_segment    (retry_segment),
    .retry            (retry),
    .count_stale_acks (count_stale_acks)
  );

  wbe_tracker_scheduler u_scheduler (
    .clk               (clk),
    .reset             (reset_local),
    .reset_early       (reset_early_local),
    .send_enable       (cfg_send_enable_q),
    .complete          (complete),
    .acknowledged      (acknowledged),
    .pending           (pending),
    .sending           (sending),
    .frame_lane        (frame_lane),
    .frame_rows        (frame_rows),
    .frame_seq         (frame_seq),
    .chain_tag         (chain_tag),
    .chain_pred        (chain_pred),
    .chain_link        (chain_link),
    .retry_tag         (retry_tag),
    .retry_segment     (retry_segment),
    .retry             (retry),
    .read_allowed      (schedule_allowed),
    .read_valid        (schedule_read),
    .read_tag          (schedule_tag),
    .read_start_row    (schedule_start_row),
    .issue_valid       (issue_valid),
    .issue_tag         (issue_tag),
    .issue_segment     (issue_segment),
    .credit_return     (sc_credit_q),
    .sc_valid          (sc_valid),
    .sc_row            (sc_row),
    .sc_rows           (sc_rows),
    .sc_info           (sc_info),
    .count_retransmits (count_retransmits)
  );

  wbe_tracker_pool u_pool (
    .clk           (clk),
    .reset         (reset_local),
    .reset_early   (reset_early_local),
    .return_valid  (remove_valid),
    .return_tag    (remove_tag),
    .frame_seq     (frame_seq),
    .credit_return (tag_credit_q),
    .tag_valid     (tag_valid),
    .tag_id        (tag_id),
    .tag_seq       (tag_seq),
    .available     (available)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================
  for (genvar t = 0; t < TAGS; t++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_seen || reset_local !== 1'b0) !filling[t] && !complete[t] && !acknowledged[t] |-> !entry_valid[t])
      else $error("free tag with a CAM entry");
    assert property (@(posedge clk) disable iff (!reset_seen || reset_local !== 1'b0) available[t] |-> !filling[t] && !complete[t] && !acknowledged[t])
      else $error("tag in the pool while in use");
  end

endmodule
