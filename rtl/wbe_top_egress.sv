// ---------------------------------------------------------------------------
// wbe_top_egress.sv
// Egress merge chain, transport FIFO and acknowledgment path
// ---------------------------------------------------------------------------
module wbe_top_egress
  import wbe_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       clk_tx,
  input  logic                       core_reset,
  input  logic                       core_reset_early,
  input  logic                       tx_reset,
  input  logic                       tx_reset_early,
  input  logic                       scan_en,

  // rows from the four lanes' egress ports
  input  logic [LANES-1:0]           eg_valid,
  output logic [LANES-1:0]           eg_ready,
  input  logic [LANES-1:0]           eg_first,
  input  logic [LANES-1:0]           eg_last,
  input  logic [LANES*INFO_BITS-1:0] eg_info,
  input  logic [LANES*512-1:0]       eg_data,

  // segment passed the merge chain, to the tracker
  output logic                       sd_valid,
  output logic [5:0]                 sd_tag,
  output logic [1:0]                 sd_segment,

  // acknowledgments whose session matched, to the tracker
  output logic                       ack_valid,
  output logic [5:0]                 ack_tag,
  output logic [1:0]                 ack_segment,
  output logic [7:0]                 ack_seq,

  // configuration registers
  output logic [15:0]                cfg_timeout,
  output logic                       cfg_send_enable,

  // event counters kept elsewhere, for the status packet
  input  logic [15:0]                count_pairing,
  input  logic [15:0]                count_stale_acks,
  input  logic [15:0]                count_bad_releases,
  input  logic [15:0]                count_retransmits,

  // transport egress, clk_tx
  output logic [511:0]               tx_tdata,
  output logic                       tx_tvalid,
  output logic                       tx_tlast,
  input  logic                       tx_tready,

  // acknowledgments and configuration, clk_tx
  input  logic [63:0]                ack_tdata,
  input  logic                       ack_tvalid,
  input  logic                       ack_tlast,
  output logic                       ack_tready
);

  localparam int BANKS = ROW_BITS / 64;

  // ==========================================================================
  // FIFO reset sequence
  // ==========================================================================
  logic core_hold;
  logic core_clear;
  logic tx_hold;
  logic tx_hold_next;
  logic tx_clear;

  wbe_top_fifo_reset u_fifo_reset (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .core_reset_early (core_reset_early),
    .core_hold        (core_hold),
    .core_clear       (core_clear),
    .clk_tx           (clk_tx),
    .tx_reset_early   (tx_reset_early),
    .tx_hold          (tx_hold),
    .tx_hold_next     (tx_hold_next),
    .tx_clear         (tx_clear)
  );

  // ==========================================================================
  // Merge chain, west to east
  // ==========================================================================
  // chain[k] enters hop k from the west; chain[LANES] leaves the last hop
  logic [LANES:0]           chain_valid;
  logic [LANES:0]           chain_ready;
  logic [LANES:0]           chain_first;
  logic [LANES:0]           chain_last;
  logic [INFO_BITS-1:0]     chain_info [LANES+1];
  logic [ROW_BITS-1:0]      chain_data [LANES+1];

  // nothing enters the first hop from the west
  assign chain_valid[0] = 1'b0;
  assign chain_first[0] = 1'b0;
  assign chain_last[0]  = 1'b0;
  assign chain_info[0]  = '0;
  assign chain_data[0]  = '0;

  for (genvar k = 0; k < LANES; k++) begin : hop
    wbe_top_egress_hop u_hop (
      .clk         (clk_core),
      .reset       (core_reset),
      .reset_early (core_reset_early),
      .scan_en     (scan_en),
      .west_valid  (chain_valid[k]),
      .west_ready  (chain_ready[k]),
      .west_first  (chain_first[k]),
      .west_last   (chain_last[k]),
      .west_info   (chain_info[k]),
      .west_data   (chain_data[k]),
      .lane_valid  (eg_valid[k]),
      .lane_ready  (eg_ready[k]),
      .lane_first  (eg_first[k]),
      .lane_last   (eg_last[k]),
      .lane_info   (eg_info[k*INFO_BITS +: INFO_BITS]),
      .lane_data   (eg_data[k*ROW_BITS +: ROW_BITS]),
      .east_valid  (chain_valid[k+1]),
      .east_ready  (chain_ready[k+1]),
      .east_first  (chain_first[k+1]),
      .east_last   (chain_last[k+1]),
      .east_info   (chain_info[k+1]),
      .east_data   (chain_data[k+1])
    );
  end

  // ==========================================================================
  // Framer
  // ==========================================================================
  logic [15:0]         node;
  logic [7:0]          engine;
  logic [7:0]          session;
  logic                status_request;
  logic                status_busy;
  logic [15:0]         count_malformed;
  logic [15:0]         count_session_misses;

  logic                egress_write;
  logic [ROW_BITS-1:0] egress_write_data;
  logic                egress_write_last;
  logic [5:0]          egress_write_address;
  logic [6:0]          egress_write_gray;
  logic                egress_space;

  wbe_top_framer u_framer (
    .clk                  (clk_core),
    .reset                (core_reset),
    .reset_early          (core_reset_early),
    .scan_en              (scan_en),
    .row_valid            (chain_valid[LANES]),
    .row_ready            (chain_ready[LANES]),
    .row_first            (chain_first[LANES]),
    .row_last             (chain_last[LANES]),
    .row_info             (chain_info[LANES]),
    .row_data             (chain_data[LANES]),
    .node                 (node),
    .engine               (engine),
    .session              (session),
    .status_request       (status_request),
    .status_busy          (status_busy),
    .count_pairing        (count_pairing),
    .count_stale_acks     (count_stale_acks),
    .count_session_misses (count_session_misses),
    .count_bad_releases   (count_bad_releases),
    .count_malformed      (count_malformed),
    .count_retransmits    (count_retransmits),
    .sd_valid             (sd_valid),
    .sd_tag               (sd_tag),
    .sd_segment           (sd_segment),
    .fifo_hold            (core_hold),
    .fifo_space           (egress_space),
    .fifo_write           (egress_write),
    .fifo_data            (egress_write_data),
    .fifo_last            (egress_write_last)
  );

  // ==========================================================================
  // Egress FIFO, clk_core to clk_tx
  // ==========================================================================
  logic                egress_read;
  logic [5:0]          egress_read_address;
  logic [6:0]          egress_read_gray;
  logic                egress_available;
  logic [ROW_BITS-1:0] egress_read_data;
  logic                egress_read_last;

  wbe_top_fifo_write_pointer u_egress_write_pointer (
    .clk             (clk_core),
    .hold            (core_hold),
    .clear           (core_clear),
    .write           (egress_write),
    .read_gray_async (egress_read_gray),
    .write_address   (egress_write_address),
    .write_gray      (egress_write_gray),
    .space           (egress_space)
  );

  for (genvar b = 0; b < BANKS; b++) begin : egress_bank
    wbe_regfile_64x64 u_regfile (
      .write_clk     (clk_core),
      .write         (egress_write),
      .write_address (egress_write_address),
      .write_data    (egress_write_data[b*64 +: 64]),
      .read_clk      (clk_tx),
      .read          (egress_read),
      .read_address  (egress_read_address),
      .read_data     (egress_read_data[b*64 +: 64])
    );
  end

  wbe_top_fifo_last u_egress_last (
    .write_clk     (clk_core),
    .write         (egress_write),
    .write_address (egress_write_address),
    .write_last    (egress_write_last),
    .read_clk      (clk_tx),
    .read          (egress_read),
    .read_address  (egress_read_address),
    .read_last     (egress_read_last)
  );

  wbe_top_fifo_read_pointer u_egress_read_pointer (
    .clk              (clk_tx),
    .hold             (tx_hold),
    .clear            (tx_clear),
    .read             (egress_read),
    .write_gray_async (egress_write_gray),
    .read_address     (egress_read_address),
    .read_gray        (egress_read_gray),
    .available        (egress_available)
  );

  // ==========================================================================
  // Transport output
  // ==========================================================================
  wbe_top_tx_output u_tx_output (
    .clk            (clk_tx),
    .reset          (tx_reset),
    .scan_en        (scan_en),
    .fifo_hold      (tx_hold),
    .fifo_available (egress_available),
    .fifo_read      (egress_read),
    .fifo_data      (egress_read_data),
    .fifo_last      (egress_read_last),
    .tx_tdata       (tx_tdata),
    .tx_tvalid      (tx_tvalid),
    .tx_tlast       (tx_tlast),
    .tx_tready      (tx_tready)
  );

  // ==========================================================================
  // Acknowledgment FIFO, clk_tx to clk_core
  // ==========================================================================
  logic        ack_write;
  logic [27:0] ack_write_data;
  logic        ack_write_last;
  logic [5:0]  ack_write_address;
  logic [6:0]  ack_write_gray;
  logic        ack_space;
  logic        ack_read;
  logic [5:0]  ack_read_address;
  logic [6:0]  ack_read_gray;
  logic        ack_available;
  logic [63:0] ack_read_data;
  logic [27:0] ack_read_fields;
  logic        ack_read_last;

  wbe_top_ack_input u_ack_input (
    .clk            (clk_tx),
    .scan_en        (scan_en),
    .ack_tdata      (ack_tdata),
    .ack_tvalid     (ack_tvalid),
    .ack_tlast      (ack_tlast),
    .ack_tready     (ack_tready),
    .fifo_hold      (tx_hold),
    .fifo_hold_next (tx_hold_next),
    .fifo_space     (ack_space),
    .fifo_write     (ack_write),
    .fifo_data      (ack_write_data),
    .fifo_last      (ack_write_last)
  );

  wbe_top_fifo_write_pointer u_ack_write_pointer (
    .clk             (clk_tx),
    .hold            (tx_hold),
    .clear           (tx_clear),
    .write           (ack_write),
    .read_gray_async (ack_read_gray),
    .write_address   (ack_write_address),
    .write_gray      (ack_write_gray),
    .space           (ack_space)
  );

  wbe_regfile_64x64 u_ack_regfile (
    .write_clk     (clk_tx),
    .write         (ack_write),
    .write_address (ack_write_address),
    .write_data    ({36'd0, ack_write_data}),
    .read_clk      (clk_core),
    .read          (ack_read),
    .read_address  (ack_read_address),
    .read_data     (ack_read_data)
  );

  // bits [63:28] carry no field of any packet kind
  assign ack_read_fields = ack_read_data[27:0];

  wbe_top_fifo_last u_ack_last (
    .write_clk     (clk_tx),
    .write         (ack_write),
    .write_address (ack_write_address),
    .write_last    (ack_write_last),
    .read_clk      (clk_core),
    .read          (ack_read),
    .read_address  (ack_read_address),
    .read_last     (ack_read_last)
  );

  wbe_top_fifo_read_pointer u_ack_read_pointer (
    .clk              (clk_core),
    .hold             (core_hold),
    .clear            (core_clear),
    .read             (ack_read),
    .write_gray_async (ack_write_gray),
    .read_address     (ack_read_address),
    .read_gray        (ack_read_gray),
    .available        (ack_available)
  );

  // ==========================================================================
  // Decoder and configuration registers
  // ==========================================================================
  wbe_top_ack_decoder u_ack_decoder (
    .clk                  (clk_core),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .fifo_hold            (core_hold),
    .fifo_available       (ack_available),
    .fifo_read            (ack_read),
    .fifo_data            (ack_read_fields),
    .fifo_last            (ack_read_last),
    .ack_valid            (ack_valid),
    .ack_tag              (ack_tag),
    .ack_segment          (ack_segment),
    .ack_seq              (ack_seq),
    .cfg_timeout          (cfg_timeout),
    .cfg_send_enable      (cfg_send_enable),
    .node                 (node),
    .engine               (engine),
    .session              (session),
    .status_request       (status_request),
    .status_busy          (status_busy),
    .count_malformed      (count_malformed),
    .count_session_misses (count_session_misses)
  );

endmodule
