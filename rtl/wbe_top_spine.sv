// ---------------------------------------------------------------------------
// wbe_top_spine.sv
// Ingress spine from the binding logic to the lanes
// ---------------------------------------------------------------------------
module wbe_top_spine
  import wbe_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // from the binding logic
  input  logic [LANES-1:0] valid,
  input  logic             first,
  input  logic             last,
  input  logic             abort,
  input  logic [5:0]       tag,
  input  logic [7:0]       seq,
  input  logic [29:0]      page_number,
  input  logic [511:0]     page,
  input  logic [511:0]     shadow,

  // one valid for each lane
  output logic [LANES-1:0] lane_valid,

  // lanes 0 and 1
  output logic             west_first,
  output logic             west_last,
  output logic             west_abort,
  output logic [5:0]       west_tag,
  output logic [7:0]       west_seq,
  output logic [29:0]      west_page_number,
  output logic [511:0]     west_page,
  output logic [511:0]     west_shadow,

  // lanes 2 and 3
  output logic             east_first,
  output logic             east_last,
  output logic             east_abort,
  output logic [5:0]       east_tag,
  output logic [7:0]       east_seq,
  output logic [29:0]      east_page_number,
  output logic [511:0]     east_page,
  output logic [511:0]     east_shadow
);

  // Stages, west to east along the south band: at the binding logic, between
  // lanes 0 and 1, under the tracker column, between lanes 2 and 3. Lanes 0
  // and 1 take their pairs two cycles after binding, lanes 2 and 3 four.
  localparam int STAGES = 4;

  logic [LANES-1:0] valid_west      [2];
  logic [1:0]       valid_east      [2];
  logic             stage_first     [STAGES];
  logic             stage_last      [STAGES];
  logic             stage_abort     [STAGES];
  logic [5:0]       stage_tag       [STAGES];
  logic [7:0]       stage_seq       [STAGES];
  logic [29:0]      stage_page_number [STAGES];
  logic [511:0]     stage_page      [STAGES];
  logic [511:0]     stage_shadow    [STAGES];

  // The first two stages carry a valid for each lane. Stages past lanes 0
  // and 1 carry only the valids of lanes 2 and 3, so their fields load only
  // for those lanes.
  wbe_top_spine_stage #(.VALIDS(LANES)) u_stage0 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .valid_in        (valid),
    .first_in        (first),
    .last_in         (last),
    .abort_in        (abort),
    .tag_in          (tag),
    .seq_in          (seq),
    .page_number_in  (page_number),
    .page_in         (page),
    .shadow_in       (shadow),
    .valid_out       (valid_west[0]),
    .first_out       (stage_first[0]),
    .last_out        (stage_last[0]),
    .abort_out       (stage_abort[0]),
    .tag_out         (stage_tag[0]),
    .seq_out         (stage_seq[0]),
    .page_number_out (stage_page_number[0]),
    .page_out        (stage_page[0]),
    .shadow_out      (stage_shadow[0])
  );

  wbe_top_spine_stage #(.VALIDS(LANES)) u_stage1 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .valid_in        (valid_west[0]),
    .first_in        (stage_first[0]),
    .last_in         (stage_last[0]),
    .abort_in        (stage_abort[0]),
    .tag_in          (stage_tag[0]),
    .seq_in          (stage_seq[0]),
    .page_number_in  (stage_page_number[0]),
    .page_in         (stage_page[0]),
    .shadow_in       (stage_shadow[0]),
    .valid_out       (valid_west[1]),
    .first_out       (stage_first[1]),
    .last_out        (stage_last[1]),
    .abort_out       (stage_abort[1]),
    .tag_out         (stage_tag[1]),
    .seq_out         (stage_seq[1]),
    .page_number_out (stage_page_number[1]),
    .page_out        (stage_page[1]),
    .shadow_out      (stage_shadow[1])
  );

  wbe_top_spine_stage #(.VALIDS(2)) u_stage2 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .valid_in        (valid_west[1][3:2]),
    .first_in        (stage_first[1]),
    .last_in         (stage_last[1]),
    .abort_in        (stage_abort[1]),
    .tag_in          (stage_tag[1]),
    .seq_in          (stage_seq[1]),
    .page_number_in  (stage_page_number[1]),
    .page_in         (stage_page[1]),
    .shadow_in       (stage_shadow[1]),
    .valid_out       (valid_east[0]),
    .first_out       (stage_first[2]),
    .last_out        (stage_last[2]),
    .abort_out       (stage_abort[2]),
    .tag_out         (stage_tag[2]),
    .seq_out         (stage_seq[2]),
    .page_number_out (stage_page_number[2]),
    .page_out        (stage_page[2]),
    .shadow_out      (stage_shadow[2])
  );

  wbe_top_spine_stage #(.VALIDS(2)) u_stage3 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .valid_in        (valid_east[0]),
    .first_in        (stage_first[2]),
    .last_in         (stage_last[2]),
    .abort_in        (stage_abort[2]),
    .tag_in          (stage_tag[2]),
    .seq_in          (stage_seq[2]),
    .page_number_in  (stage_page_number[2]),
    .page_in         (stage_page[2]),
    .shadow_in       (stage_shadow[2]),
    .valid_out       (valid_east[1]),
    .first_out       (stage_first[3]),
    .last_out        (stage_last[3]),
    .abort_out       (stage_abort[3]),
    .tag_out         (stage_tag[3]),
    .seq_out         (stage_seq[3]),
    .page_number_out (stage_page_number[3]),
    .page_out        (stage_page[3]),
    .shadow_out      (stage_shadow[3])
  );

  // lane feeds
  assign lane_valid = {valid_east[1], valid_west[1][1:0]};

  assign west_first       = stage_first[1];
  assign west_last        = stage_last[1];
  assign west_abort       = stage_abort[1];
  assign west_tag         = stage_tag[1];
  assign west_seq         = stage_seq[1];
  assign west_page_number = stage_page_number[1];
  assign west_page        = stage_page[1];
  assign west_shadow      = stage_shadow[1];

  assign east_first       = stage_first[3];
  assign east_last        = stage_last[3];
  assign east_abort       = stage_abort[3];
  assign east_tag         = stage_tag[3];
  assign east_seq         = stage_seq[3];
  assign east_page_number = stage_page_number[3];
  assign east_page        = stage_page[3];
  assign east_shadow      = stage_shadow[3];

endmodule
