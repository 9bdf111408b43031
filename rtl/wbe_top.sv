// ---------------------------------------------------------------------------
// wbe_top.sv
// Write-back engine top level
// ---------------------------------------------------------------------------
module wbe_top
  import wbe_pkg::*;
(
  // clocks, resets and test
  input  logic                   clk_core,
  input  logic                   clk_tx,
  input  logic                   rst_core_n,
  input  logic                   rst_tx_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // eviction stream, west edge
  input  logic [511:0]           evict_tdata,
  input  logic                   evict_tvalid,
  input  logic                   evict_tlast,
  input  logic [1:0]             evict_tid,
  input  logic [29:0]            evict_tuser,
  output logic                   evict_tready,

  // shadow stream, south edge
  input  logic [511:0]           shadow_tdata,
  input  logic                   shadow_tvalid,
  input  logic                   shadow_tlast,
  input  logic [1:0]             shadow_tid,
  output logic                   shadow_tready,

  // refault port, north edge
  input  logic                   refault_q_valid,
  input  logic [29:0]            refault_q_page,
  output logic                   refault_q_ready,
  output logic                   refault_r_valid,
  output logic                   refault_r_hit,
  output logic [1:0]             refault_r_lane,
  output logic [7:0]             refault_r_row,
  output logic [6:0]             refault_r_rows,
  output logic [5:0]             refault_r_tag,
  input  logic                   refault_u_valid,
  input  logic [5:0]             refault_u_tag,
  output logic                   refault_u_ready,

  // transport egress, east edge
  output logic [511:0]           tx_tdata,
  output logic                   tx_tvalid,
  output logic                   tx_tlast,
  input  logic                   tx_tready,

  // acknowledgments and configuration, east edge
  input  logic [63:0]            ack_tdata,
  input  logic                   ack_tvalid,
  input  logic                   ack_tlast,
  output logic                   ack_tready
);

  // ===========================================================================
  // Reset synchronizers
  // ===========================================================================
  logic core_reset;
  logic core_reset_early;
  logic tx_reset;
  logic tx_reset_early;

  wbe_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_pin_n (rst_core_n),
    .test_mode   (test_mode),
    .reset_early (core_reset_early),
    .reset       (core_reset)
  );

  wbe_reset_sync u_tx_reset_sync (
    .clk         (clk_tx),
    .reset_pin_n (rst_tx_n),
    .test_mode   (test_mode),
    .reset_early (tx_reset_early),
    .reset       (tx_reset)
  );

  // ===========================================================================
  // Nets between the units
  // ===========================================================================
  // spine
  logic [LANES-1:0]       spine_valid;
  logic                   spine_first;
  logic                   spine_last;
  logic                   spine_abort;
  logic [5:0]             spine_tag;
  logic [7:0]             spine_seq;
  logic [29:0]            spine_page_number;
  logic [511:0]           spine_page;
  logic [511:0]           spine_shadow;

  logic [LANES-1:0]       lane_in_valid;
  logic                   west_first;
  logic                   west_last;
  logic                   west_abort;
  logic [5:0]             west_tag;
  logic [7:0]             west_seq;
  logic [29:0]            west_page_number;
  logic [511:0]           west_page;
  logic [511:0]           west_shadow;
  logic                   east_first;
  logic                   east_last;
  logic                   east_abort;
  logic [5:0]             east_tag;
  logic [7:0]             east_seq;
  logic [29:0]            east_page_number;
  logic [511:0]           east_page;
  logic [511:0]           east_shadow;

  // lane ingress credits and frame end reports
  logic [LANES-1:0]       in_credit;
  logic [LANES-1:0]       fe_valid;
  logic [LANES-1:0]       fe_abort;
  logic [LANES*6-1:0]     fe_tag;
  logic [LANES*8-1:0]     fe_start_row;
  logic [LANES*7-1:0]     fe_rows;
  logic [LANES-1:0]       fe_north_valid;
  logic [LANES-1:0]       fe_north_abort;
  logic [LANES*7-1:0]     fe_north_rows;
  logic [LANES-1:0]       fe_south_valid;
  logic [LANES-1:0]       fe_south_abort;
  logic [LANES*7-1:0]     fe_south_rows;

  // send commands
  logic [LANES-1:0]       sc_valid;
  logic [7:0]             sc_row;
  logic [4:0]             sc_rows;
  logic [INFO_BITS-1:0]   sc_info;
  logic [LANES-1:0]       sc_credit;

  // lane egress rows
  logic [LANES-1:0]       eg_valid;
  logic [LANES-1:0]       eg_ready;
  logic [LANES-1:0]       eg_first;
  logic [LANES-1:0]       eg_last;
  logic [LANES*INFO_BITS-1:0] eg_info;
  logic [LANES*512-1:0]   eg_data;

  // tags, binding and ring release
  logic                   tag_valid;
  logic [5:0]             tag_id;
  logic [7:0]             tag_seq;
  logic                   tag_credit;
  logic                   bind_valid;
  logic [5:0]             bind_tag;
  logic [1:0]             bind_lane;
  logic [29:0]            bind_page_number;
  logic                   rel_valid;
  logic [1:0]             rel_lane;
  logic [6:0]             rel_rows;

  // segments sent, acknowledgments and configuration
  logic                   sd_valid;
  logic [5:0]             sd_tag;
  logic [1:0]             sd_segment;
  logic                   ack_valid;
  logic [5:0]             ack_tag;
  logic [1:0]             ack_segment;
  logic [7:0]             ack_seq;
  logic [15:0]            cfg_timeout;
  logic                   cfg_send_enable;

  // refault
  logic                   rq_valid;
  logic [29:0]            rq_page_number;
  logic                   ra_valid;
  logic                   ra_hit;
  logic [1:0]             ra_lane;
  logic [7:0]             ra_row;
  logic [6:0]             ra_rows;
  logic [5:0]             ra_tag;
  logic                   ru_valid;
  logic [5:0]             ru_tag;
  logic [6:0]             pin_total;

  // event counters
  logic [15:0]            count_pairing;
  logic [15:0]            count_stale_acks;
  logic [15:0]            count_bad_releases;
  logic [15:0]            count_retransmits;

  // ===========================================================================
  // Ingress, spine and refault port
  // ===========================================================================
  // Partition resets
  // ===========================================================================
  // A register beside each partition's reset pins; the partitions take their
  // resets one cycle after the top's own logic.
  logic [LANES-1:0] lane_reset;
  logic [LANES-1:0] lane_reset_early;
  logic             tracker_reset;
  logic             tracker_reset_early;

  for (genvar k = 0; k < LANES; k++) begin : g_lane_reset
    wbe_top_reset_stage u_stage (
      .clk             (clk_core),
      .reset_in        (core_reset),
      .reset_early_in  (core_reset_early),
      .reset_out       (lane_reset[k]),
      .reset_early_out (lane_reset_early[k])
    );
  end

  wbe_top_reset_stage u_tracker_reset (
    .clk             (clk_core),
    .reset_in        (core_reset),
    .reset_early_in  (core_reset_early),
    .reset_out       (tracker_reset),
    .reset_early_out (tracker_reset_early)
  );

  // ===========================================================================
  wbe_top_ingress u_ingress (
    .clk               (clk_core),
    .reset             (core_reset),
    .reset_early       (core_reset_early),
    .scan_en           (scan_en),
    .evict_tdata       (evict_tdata),
    .evict_tvalid      (evict_tvalid),
    .evict_tlast       (evict_tlast),
    .evict_tid         (evict_tid),
    .evict_tuser       (evict_tuser),
    .evict_tready      (evict_tready),
    .shadow_tdata      (shadow_tdata),
    .shadow_tvalid     (shadow_tvalid),
    .shadow_tlast      (shadow_tlast),
    .shadow_tid        (shadow_tid),
    .shadow_tready     (shadow_tready),
    .spine_valid       (spine_valid),
    .spine_first       (spine_first),
    .spine_last        (spine_last),
    .spine_abort       (spine_abort),
    .spine_tag         (spine_tag),
    .spine_seq         (spine_seq),
    .spine_page_number (spine_page_number),
    .spine_page        (spine_page),
    .spine_shadow      (spine_shadow),
    .in_credit         (in_credit),
    .fe_valid          (fe_south_valid),
    .fe_abort          (fe_south_abort),
    .fe_rows           (fe_south_rows),
    .rel_valid         (rel_valid),
    .rel_lane          (rel_lane),
    .rel_rows          (rel_rows),
    .tag_valid         (tag_valid),
    .tag_id            (tag_id),
    .tag_seq           (tag_seq),
    .tag_credit        (tag_credit),
    .bind_valid        (bind_valid),
    .bind_tag          (bind_tag),
    .bind_lane         (bind_lane),
    .bind_page_number  (bind_page_number),
    .count_pairing     (count_pairing)
  );

  // The lanes report frame ends at their north edges and the binding logic
  // counts ring credits in the south band, so each report is registered in
  // the north band over its lane and again where it enters the south band.
  // The ring credits absorb the two cycles.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_frame_end
    wbe_top_report_stage u_north (
      .clk       (clk_core),
      .reset     (core_reset),
      .valid_in  (fe_valid[lane]),
      .abort_in  (fe_abort[lane]),
      .rows_in   (fe_rows[7*lane +: 7]),
      .valid_out (fe_north_valid[lane]),
      .abort_out (fe_north_abort[lane]),
      .rows_out  (fe_north_rows[7*lane +: 7])
    );

    wbe_top_report_stage u_south (
      .clk       (clk_core),
      .reset     (core_reset),
      .valid_in  (fe_north_valid[lane]),
      .abort_in  (fe_north_abort[lane]),
      .rows_in   (fe_north_rows[7*lane +: 7]),
      .valid_out (fe_south_valid[lane]),
      .abort_out (fe_south_abort[lane]),
      .rows_out  (fe_south_rows[7*lane +: 7])
    );
  end

  wbe_top_spine u_spine (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .valid            (spine_valid),
    .first            (spine_first),
    .last             (spine_last),
    .abort            (spine_abort),
    .tag              (spine_tag),
    .seq              (spine_seq),
    .page_number      (spine_page_number),
    .page             (spine_page),
    .shadow           (spine_shadow),
    .lane_valid       (lane_in_valid),
    .west_first       (west_first),
    .west_last        (west_last),
    .west_abort       (west_abort),
    .west_tag         (west_tag),
    .west_seq         (west_seq),
    .west_page_number (west_page_number),
    .west_page        (west_page),
    .west_shadow      (west_shadow),
    .east_first       (east_first),
    .east_last        (east_last),
    .east_abort       (east_abort),
    .east_tag         (east_tag),
    .east_seq         (east_seq),
    .east_page_number (east_page_number),
    .east_page        (east_page),
    .east_shadow      (east_shadow)
  );

  // The refault port's logic takes the tracker's reset, so that no query is
  // accepted before the tracker can answer it; its ready registers fall with
  // the top's early reset and rise with the tracker's.
  logic refault_ready_reset;

  assign refault_ready_reset = core_reset_early | tracker_reset_early;

  wbe_top_refault u_refault (
    .clk             (clk_core),
    .reset           (tracker_reset),
    .reset_early     (refault_ready_reset),
    .scan_en         (scan_en),
    .refault_q_valid (refault_q_valid),
    .refault_q_page  (refault_q_page),
    .refault_q_ready (refault_q_ready),
    .refault_r_valid (refault_r_valid),
    .refault_r_hit   (refault_r_hit),
    .refault_r_lane  (refault_r_lane),
    .refault_r_row   (refault_r_row),
    .refault_r_rows  (refault_r_rows),
    .refault_r_tag   (refault_r_tag),
    .refault_u_valid (refault_u_valid),
    .refault_u_tag   (refault_u_tag),
    .refault_u_ready (refault_u_ready),
    .rq_valid        (rq_valid),
    .rq_page_number  (rq_page_number),
    .ra_valid        (ra_valid),
    .ra_hit          (ra_hit),
    .ra_lane         (ra_lane),
    .ra_row          (ra_row),
    .ra_rows         (ra_rows),
    .ra_tag          (ra_tag),
    .ru_valid        (ru_valid),
    .ru_tag          (ru_tag),
    .pin_total       (pin_total)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================
  wbe_lane u_lane0 (
    .clk            (clk_core),
    .reset          (lane_reset[0]),
    .reset_early    (lane_reset_early[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .in_valid       (lane_in_valid[0]),
    .in_first       (west_first),
    .in_last        (west_last),
    .in_abort       (west_abort),
    .in_tag         (west_tag),
    .in_seq         (west_seq),
    .in_page_number (west_page_number),
    .in_page        (west_page),
    .in_shadow      (west_shadow),
    .in_credit      (in_credit[0]),
    .fe_valid       (fe_valid[0]),
    .fe_abort       (fe_abort[0]),
    .fe_tag         (fe_tag[5:0]),
    .fe_start_row   (fe_start_row[7:0]),
    .fe_rows        (fe_rows[6:0]),
    .sc_valid       (sc_valid[0]),
    .sc_row         (sc_row),
    .sc_rows        (sc_rows),
    .sc_info        (sc_info),
    .sc_credit      (sc_credit[0]),
    .eg_valid       (eg_valid[0]),
    .eg_ready       (eg_ready[0]),
    .eg_first       (eg_first[0]),
    .eg_last        (eg_last[0]),
    .eg_info        (eg_info[31:0]),
    .eg_data        (eg_data[511:0])
  );

  wbe_lane u_lane1 (
    .clk            (clk_core),
    .reset          (lane_reset[1]),
    .reset_early    (lane_reset_early[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .in_valid       (lane_in_valid[1]),
    .in_first       (west_first),
    .in_last        (west_last),
    .in_abort       (west_abort),
    .in_tag         (west_tag),
    .in_seq         (west_seq),
    .in_page_number (west_page_number),
    .in_page        (west_page),
    .in_shadow      (west_shadow),
    .in_credit      (in_credit[1]),
    .fe_valid       (fe_valid[1]),
    .fe_abort       (fe_abort[1]),
    .fe_tag         (fe_tag[11:6]),
    .fe_start_row   (fe_start_row[15:8]),
    .fe_rows        (fe_rows[13:7]),
    .sc_valid       (sc_valid[1]),
    .sc_row         (sc_row),
    .sc_rows        (sc_rows),
    .sc_info        (sc_info),
    .sc_credit      (sc_credit[1]),
    .eg_valid       (eg_valid[1]),
    .eg_ready       (eg_ready[1]),
    .eg_first       (eg_first[1]),
    .eg_last        (eg_last[1]),
    .eg_info        (eg_info[63:32]),
    .eg_data        (eg_data[1023:512])
  );

  wbe_lane u_lane2 (
    .clk            (clk_core),
    .reset          (lane_reset[2]),
    .reset_early    (lane_reset_early[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .in_valid       (lane_in_valid[2]),
    .in_first       (east_first),
    .in_last        (east_last),
    .in_abort       (east_abort),
    .in_tag         (east_tag),
    .in_seq         (east_seq),
    .in_page_number (east_page_number),
    .in_page        (east_page),
    .in_shadow      (east_shadow),
    .in_credit      (in_credit[2]),
    .fe_valid       (fe_valid[2]),
    .fe_abort       (fe_abort[2]),
    .fe_tag         (fe_tag[17:12]),
    .fe_start_row   (fe_start_row[23:16]),
    .fe_rows        (fe_rows[20:14]),
    .sc_valid       (sc_valid[2]),
    .sc_row         (sc_row),
    .sc_rows        (sc_rows),
    .sc_info        (sc_info),
    .sc_credit      (sc_credit[2]),
    .eg_valid       (eg_valid[2]),
    .eg_ready       (eg_ready[2]),
    .eg_first       (eg_first[2]),
    .eg_last        (eg_last[2]),
    .eg_info        (eg_info[95:64]),
    .eg_data        (eg_data[1535:1024])
  );

  wbe_lane u_lane3 (
    .clk            (clk_core),
    .reset          (lane_reset[3]),
    .reset_early    (lane_reset_early[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .in_valid       (lane_in_valid[3]),
    .in_first       (east_first),
    .in_last        (east_last),
    .in_abort       (east_abort),
    .in_tag         (east_tag),
    .in_seq         (east_seq),
    .in_page_number (east_page_number),
    .in_page        (east_page),
    .in_shadow      (east_shadow),
    .in_credit      (in_credit[3]),
    .fe_valid       (fe_valid[3]),
    .fe_abort       (fe_abort[3]),
    .fe_tag         (fe_tag[23:18]),
    .fe_start_row   (fe_start_row[31:24]),
    .fe_rows        (fe_rows[27:21]),
    .sc_valid       (sc_valid[3]),
    .sc_row         (sc_row),
    .sc_rows        (sc_rows),
    .sc_info        (sc_info),
    .sc_credit      (sc_credit[3]),
    .eg_valid       (eg_valid[3]),
    .eg_ready       (eg_ready[3]),
    .eg_first       (eg_first[3]),
    .eg_last        (eg_last[3]),
    .eg_info        (eg_info[127:96]),
    .eg_data        (eg_data[2047:1536])
  );

  // ===========================================================================
  // Tracker
  // ===========================================================================
  wbe_tracker u_tracker (
    .clk                (clk_core),
    .reset              (tracker_reset),
    .reset_early        (tracker_reset_early),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[9:8]),
    .scan_out           (scan_out[9:8]),
    .tag_valid          (tag_valid),
    .tag_id             (tag_id),
    .tag_seq            (tag_seq),
    .tag_credit         (tag_credit),
    .bind_valid         (bind_valid),
    .bind_tag           (bind_tag),
    .bind_lane          (bind_lane),
    .bind_page_number   (bind_page_number),
    .fe_valid           (fe_valid),
    .fe_abort           (fe_abort),
    .fe_tag             (fe_tag),
    .fe_start_row       (fe_start_row),
    .fe_rows            (fe_rows),
    .sc_valid           (sc_valid),
    .sc_row             (sc_row),
    .sc_rows            (sc_rows),
    .sc_info            (sc_info),
    .sc_credit          (sc_credit),
    .sd_valid           (sd_valid),
    .sd_tag             (sd_tag),
    .sd_segment         (sd_segment),
    .ack_valid          (ack_valid),
    .ack_tag            (ack_tag),
    .ack_segment        (ack_segment),
    .ack_seq            (ack_seq),
    .rel_valid          (rel_valid),
    .rel_lane           (rel_lane),
    .rel_rows           (rel_rows),
    .cfg_timeout        (cfg_timeout),
    .cfg_send_enable    (cfg_send_enable),
    .rq_valid           (rq_valid),
    .rq_page_number     (rq_page_number),
    .ra_valid           (ra_valid),
    .ra_hit             (ra_hit),
    .ra_lane            (ra_lane),
    .ra_row             (ra_row),
    .ra_rows            (ra_rows),
    .ra_tag             (ra_tag),
    .ru_valid           (ru_valid),
    .ru_tag             (ru_tag),
    .pin_total          (pin_total),
    .count_stale_acks   (count_stale_acks),
    .count_bad_releases (count_bad_releases),
    .count_retransmits  (count_retransmits)
  );

  // ===========================================================================
  // Egress merge chain, transport and acknowledgments
  // ===========================================================================
  // The egress side stands at the far end of the die from the core reset
  // synchronizer, so its core resets pass a register of their own.
  logic egress_reset;
  logic egress_reset_early;

  wbe_top_reset_stage u_egress_reset (
    .clk             (clk_core),
    .reset_in        (core_reset),
    .reset_early_in  (core_reset_early),
    .reset_out       (egress_reset),
    .reset_early_out (egress_reset_early)
  );

  wbe_top_egress u_egress (
    .clk_core           (clk_core),
    .clk_tx             (clk_tx),
    .core_reset         (egress_reset),
    .core_reset_early   (egress_reset_early),
    .tx_reset           (tx_reset),
    .tx_reset_early     (tx_reset_early),
    .scan_en            (scan_en),
    .eg_valid           (eg_valid),
    .eg_ready           (eg_ready),
    .eg_first           (eg_first),
    .eg_last            (eg_last),
    .eg_info            (eg_info),
    .eg_data            (eg_data),
    .sd_valid           (sd_valid),
    .sd_tag             (sd_tag),
    .sd_segment         (sd_segment),
    .ack_valid          (ack_valid),
    .ack_tag            (ack_tag),
    .ack_segment        (ack_segment),
    .ack_seq            (ack_seq),
    .cfg_timeout        (cfg_timeout),
    .cfg_send_enable    (cfg_send_enable),
    .count_pairing      (count_pairing),
    .count_stale_acks   (count_stale_acks),
    .count_bad_releases (count_bad_releases),
    .count_retransmits  (count_retransmits),
    .tx_tdata           (tx_tdata),
    .tx_tvalid          (tx_tvalid),
    .tx_tlast           (tx_tlast),
    .tx_tready          (tx_tready),
    .ack_tdata          (ack_tdata),
    .ack_tvalid         (ack_tvalid),
    .ack_tlast          (ack_tlast),
    .ack_tready         (ack_tready)
  );

  // ===========================================================================
  // Scan outputs
  // ===========================================================================
  // The flow stitches the top's own chains after placement.
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_CHAINS+TRACKER_CHAINS] = '0;

endmodule
