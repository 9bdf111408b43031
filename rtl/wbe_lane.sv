// ---------------------------------------------------------------------------
// wbe_lane.sv
// Lane partition: compare, compact, pack, ring, read
// ---------------------------------------------------------------------------
module wbe_lane
  import wbe_pkg::*;
#(
  parameter int LANE_BITS = 128
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 reset_early,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,

  // ingress beat pairs from the spine
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic                 in_abort,
  input  logic [5:0]           in_tag,
  input  logic [7:0]           in_seq,
  input  logic [29:0]          in_page_number,
  input  logic [511:0]         in_page,
  input  logic [511:0]         in_shadow,
  output logic                 in_credit,

  // frame end report
  output logic                 fe_valid,
  output logic                 fe_abort,
  output logic [5:0]           fe_tag,
  output logic [7:0]           fe_start_row,
  output logic [6:0]           fe_rows,

  // send commands from the tracker
  input  logic                 sc_valid,
  input  logic [7:0]           sc_row,
  input  logic [4:0]           sc_rows,
  input  logic [INFO_BITS-1:0] sc_info,
  output logic                 sc_credit,

  // egress rows to the merge chain
  output logic                 eg_valid,
  input  logic                 eg_ready,
  output logic                 eg_first,
  output logic                 eg_last,
  output logic [INFO_BITS-1:0] eg_info,
  output logic [511:0]         eg_data
);

  // ==========================================================================
  // Reset stage and scan
  // ==========================================================================
  // Both resets pass one register of the lane's own and are held inactive
  // in test mode. The chains are stitched after synthesis.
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
  assign scan_out          = '0;

  // ==========================================================================
  // Ingress FIFO
  // ==========================================================================
  logic         head_valid;
  logic [511:0] head_page;
  logic [7:0]   head_changed;
  logic         head_first;
  logic         head_last;
  logic         head_abort;
  logic [5:0]   head_tag;
  logic [7:0]   head_seq;
  logic [29:0]  head_page_number;
  logic         head_pop;

  wbe_lane_ingress u_ingress (
    .clk              (clk),
    .reset            (reset_local),
    .reset_early      (reset_early_local),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_abort         (in_abort),
    .in_tag           (in_tag),
    .in_seq           (in_seq),
    .in_page_number   (in_page_number),
    .in_page          (in_page),
    .in_shadow        (in_shadow),
    .in_credit        (in_credit),
    .head_valid       (head_valid),
    .head_page        (head_page),
    .head_changed     (head_changed),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_abort       (head_abort),
    .head_tag         (head_tag),
    .head_seq         (head_seq),
    .head_page_number (head_page_number),
    .head_pop         (head_pop)
  );

  // ==========================================================================
  // Slicer
  // ==========================================================================
  localparam int WORDS      = LANE_BITS / 64;
  localparam int COUNT_BITS = $clog2(WORDS + 1);

  logic                 slice_valid;
  logic [LANE_BITS-1:0] slice_words;
  logic [WORDS-1:0]     slice_changed;
  logic [7:0]           slice_line_mask;
  logic                 slice_line_end;
  logic                 slice_page_end;
  logic                 slice_first_line;
  logic                 slice_abort;
  logic [5:0]           slice_tag;
  logic [7:0]           slice_seq;
  logic [29:0]          slice_page_number;

  wbe_lane_slicer #(
    .LANE_BITS (LANE_BITS)
  ) u_slicer (
    .clk               (clk),
    .reset             (reset_local),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_page         (head_page),
    .head_changed      (head_changed),
    .head_first        (head_first),
    .head_last         (head_last),
    .head_abort        (head_abort),
    .head_tag          (head_tag),
    .head_seq          (head_seq),
    .head_page_number  (head_page_number),
    .head_pop          (head_pop),
    .slice_valid       (slice_valid),
    .slice_words       (slice_words),
    .slice_changed     (slice_changed),
    .slice_line_mask   (slice_line_mask),
    .slice_line_end    (slice_line_end),
    .slice_page_end    (slice_page_end),
    .slice_first_line  (slice_first_line),
    .slice_abort       (slice_abort),
    .slice_tag         (slice_tag),
    .slice_seq         (slice_seq),
    .slice_page_number (slice_page_number)
  );

  // ==========================================================================
  // Word compactor
  // ==========================================================================
  logic                  packed_valid;
  logic [LANE_BITS-1:0]  packed_words;
  logic [COUNT_BITS-1:0] packed_count;
  logic [7:0]            packed_line_mask;
  logic                  packed_line_end;
  logic                  packed_page_end;
  logic                  packed_first_line;
  logic                  packed_abort;
  logic [5:0]            packed_tag;
  logic [7:0]            packed_seq;
  logic [29:0]           packed_page_number;

  wbe_lane_compactor #(
    .LANE_BITS (LANE_BITS)
  ) u_compactor (
    .clk                (clk),
    .reset              (reset_local),
    .scan_en            (scan_en),
    .slice_valid        (slice_valid),
    .slice_words        (slice_words),
    .slice_changed      (slice_changed),
    .slice_line_mask    (slice_line_mask),
    .slice_line_end     (slice_line_end),
    .slice_page_end     (slice_page_end),
    .slice_first_line   (slice_first_line),
    .slice_abort        (slice_abort),
    .slice_tag          (slice_tag),
    .slice_seq          (slice_seq),
    .slice_page_number  (slice_page_number),
    .packed_valid       (packed_valid),
    .packed_words       (packed_words),
    .packed_count       (packed_count),
    .packed_line_mask   (packed_line_mask),
    .packed_line_end    (packed_line_end),
    .packed_page_end    (packed_page_end),
    .packed_first_line  (packed_first_line),
    .packed_abort       (packed_abort),
    .packed_tag         (packed_tag),
    .packed_seq         (packed_seq),
    .packed_page_number (packed_page_number)
  );

  // ==========================================================================
  // Packer
  // ==========================================================================
  logic         row_write;
  logic         row_busy;
  logic [7:0]   row_address;
  logic [511:0] row_data;
  logic         open_frame;
  logic [7:0]   open_first_row;
  logic [7:0]   open_last_row;

  wbe_lane_packer #(
    .LANE_BITS (LANE_BITS)
  ) u_packer (
    .clk                (clk),
    .reset              (reset_local),
    .scan_en            (scan_en),
    .packed_valid       (packed_valid),
    .packed_words       (packed_words),
    .packed_count       (packed_count),
    .packed_line_mask   (packed_line_mask),
    .packed_line_end    (packed_line_end),
    .packed_page_end    (packed_page_end),
    .packed_first_line  (packed_first_line),
    .packed_abort       (packed_abort),
    .packed_tag         (packed_tag),
    .packed_seq         (packed_seq),
    .packed_page_number (packed_page_number),
    .row_write          (row_write),
    .row_busy           (row_busy),
    .row_address        (row_address),
    .row_data           (row_data),
    .fe_valid           (fe_valid),
    .fe_abort           (fe_abort),
    .fe_tag             (fe_tag),
    .fe_start_row       (fe_start_row),
    .fe_rows            (fe_rows),
    .open_frame         (open_frame),
    .open_first_row     (open_first_row),
    .open_last_row      (open_last_row)
  );

  // ==========================================================================
  // Ring
  // ==========================================================================
  logic         read_request;
  logic [7:0]   read_address;
  logic         read_grant;
  logic [511:0] read_data;

  wbe_lane_ring u_ring (
    .clk          (clk),
    .row_write    (row_write),
    .row_busy     (row_busy),
    .row_address  (row_address),
    .row_data     (row_data),
    .read_request (read_request),
    .read_address (read_address),
    .read_grant   (read_grant),
    .read_data    (read_data)
  );

  // ==========================================================================
  // Ring reader
  // ==========================================================================
  wbe_lane_reader u_reader (
    .clk          (clk),
    .reset        (reset_local),
    .reset_early  (reset_early_local),
    .scan_en      (scan_en),
    .sc_valid     (sc_valid),
    .sc_row       (sc_row),
    .sc_rows      (sc_rows),
    .sc_info      (sc_info),
    .sc_credit    (sc_credit),
    .read_request (read_request),
    .read_address (read_address),
    .read_grant   (read_grant),
    .read_data    (read_data),
    .eg_valid     (eg_valid),
    .eg_ready     (eg_ready),
    .eg_first     (eg_first),
    .eg_last      (eg_last),
    .eg_info      (eg_info),
    .eg_data      (eg_data)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_lane_bits : assert property (@(posedge clk)
    LANE_BITS == 64 || LANE_BITS == 128);

  // no read of a row of a frame that is still being written
  a_read_of_open_frame : assert property (@(posedge clk) disable iff (!reset_seen || reset_local !== 1'b0)
    read_grant && open_frame |-> 8'(read_address - open_first_row) > 8'(open_last_row - open_first_row))
    else $error("read of a row of a frame that is being written");

endmodule
