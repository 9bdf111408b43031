// ---------------------------------------------------------------------------
// wbe_tracker_records.sv
// Frame end buffers and the two frame record copies
// ---------------------------------------------------------------------------
module wbe_tracker_records
  import wbe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // frame end reports, registered at the boundary
  input  logic [LANES-1:0]       fe_valid,
  input  logic [LANES-1:0]       fe_abort,
  input  logic [LANES-1:0][5:0]  fe_tag,
  input  logic [LANES-1:0][7:0]  fe_start_row,
  input  logic [LANES-1:0][6:0]  fe_rows,

  // aborts to the removal slot
  output logic                   abort_request,
  output logic [5:0]             abort_tag,
  input  logic                   abort_accept,

  // record written: the frame is complete
  output logic                   complete_valid,
  output logic [5:0]             complete_tag,
  output logic [6:0]             complete_rows,
  output logic [1:0]             complete_last,

  // refault read, fixed priority
  input  logic                   query_next,
  input  logic                   refault_read,
  input  logic [5:0]             refault_tag,
  output logic                   refault_spare,
  output logic [14:0]            record_main,
  output logic [14:0]            record_spare,

  // scheduler read of the spare copy
  output logic                   schedule_allowed,
  input  logic                   schedule_read,
  input  logic [5:0]             schedule_tag,
  output logic [7:0]             schedule_start_row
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
  // Frame end buffers, one entry per lane
  // ==========================================================================
  logic [LANES-1:0]       held;
  logic [LANES-1:0]       held_abort;
  logic [LANES-1:0][5:0]  held_tag;
  logic [LANES-1:0][7:0]  held_start_row;
  logic [LANES-1:0][6:0]  held_rows;
  logic [LANES-1:0]       drain;

  for (genvar l = 0; l < LANES; l++) begin : g_buffer
    logic buffer_clk;

    wbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (fe_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    logic       abort_q;
    logic [5:0] tag_q;
    logic [7:0] start_row_q;
    logic [6:0] rows_q;

    always_ff @(posedge buffer_clk) begin
      abort_q     <= fe_abort[l];
      tag_q       <= fe_tag[l];
      start_row_q <= fe_start_row[l];
      rows_q      <= fe_rows[l];
    end

    assign held_abort[l]     = abort_q;
    assign held_tag[l]       = tag_q;
    assign held_start_row[l] = start_row_q;
    assign held_rows[l]      = rows_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
    end else begin
      held <= (held & ~drain) | fe_valid;
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================
  // One buffer is served at a time; the served lane moves on, one lane a
  // cycle, whenever its buffer is empty or drained. An abort waits for the
  // removal slot; a record starts a two-cycle write.
  logic [1:0]  serve_lane;
  logic        serve_valid;
  logic        serve_abort;
  logic        write_start;
  logic        phase_one;
  logic        phase_two;
  logic [5:0]  write_tag;
  logic [14:0] write_record;
  logic [6:0]  write_rows;
  logic [1:0]  write_last;
  logic [6:0]  serve_rows;

  assign serve_valid   = held[serve_lane];
  assign serve_abort   = held_abort[serve_lane];
  assign abort_request = serve_valid & serve_abort;
  assign abort_tag     = held_tag[serve_lane];

  // a write starts only when the previous one has left the spare copy
  assign write_start = serve_valid & ~serve_abort & ~phase_one;

  always_comb begin
    drain = '0;
    drain[serve_lane] = (abort_request & abort_accept) | write_start;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      serve_lane <= '0;
      phase_one  <= 1'b0;
      phase_two  <= 1'b0;
    end else begin
      if (!serve_valid || (|drain)) begin
        serve_lane <= serve_lane + 2'd1;
      end
      phase_one <= write_start;
      phase_two <= phase_one;
    end
  end

  // write data, held through both phases
  logic write_clk;

  wbe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_start),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  assign serve_rows = held_rows[serve_lane];

  // last segment index: one segment for each 17 rows
  always_ff @(posedge write_clk) begin
    write_tag    <= held_tag[serve_lane];
    write_rows   <= serve_rows;
    write_last   <= 2'(serve_rows > 7'd17) + 2'(serve_rows > 7'd34) + 2'(serve_rows > 7'd51);
    write_record <= {serve_rows, held_start_row[serve_lane]};
  end

  // the frame becomes complete with the second write
  assign complete_valid = phase_two;
  assign complete_tag   = write_tag;
  assign complete_rows  = write_rows;
  assign complete_last  = write_last;

  // ==========================================================================
  // Record copies
  // ==========================================================================
  // Both copies hold the same records. The main copy serves the refault; a
  // record is written to the spare copy first, then to the main copy, and a
  // refault resolved during the main write reads the spare copy. The
  // scheduler reads the spare copy in the cycles left.
  logic        main_enable;
  logic        main_write;
  logic [5:0]  main_address;
  logic [27:0] main_data;
  logic        spare_enable;
  logic        spare_write;
  logic [5:0]  spare_address;
  logic [27:0] spare_data;

  assign refault_spare = phase_two;

  assign main_enable  = phase_two | refault_read;
  assign main_write   = phase_two;
  assign main_address = phase_two ? write_tag : refault_tag;

  assign spare_enable  = phase_one | (phase_two & refault_read) | schedule_read;
  assign spare_write   = phase_one;
  assign spare_address = phase_one ? write_tag : ((phase_two & refault_read) ? refault_tag : schedule_tag);

  // the spare copy is free next cycle unless a write starts now or a
  // refault then meets the main write
  assign schedule_allowed = ~write_start & ~(phase_one & query_next);

  wbe_ram_64x28 u_main (
    .clk        (clk),
    .enable     (main_enable),
    .write      (main_write),
    .address    (main_address),
    .write_data ({13'd0, write_record}),
    .read_data  (main_data)
  );

  wbe_ram_64x28 u_spare (
    .clk        (clk),
    .enable     (spare_enable),
    .write      (spare_write),
    .address    (spare_address),
    .write_data ({13'd0, write_record}),
    .read_data  (spare_data)
  );

  assign record_main     = main_data[14:0];
  assign record_spare    = spare_data[14:0];
  assign schedule_start_row = spare_data[7:0];

  // ==========================================================================
  // Assertions
  // ==========================================================================
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) (fe_valid & held & ~drain) == '0)
    else $error("frame end buffer overflow");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(schedule_read && (phase_one || (phase_two && refault_read))))
    else $error("scheduler read of the spare copy while it is taken");

endmodule
