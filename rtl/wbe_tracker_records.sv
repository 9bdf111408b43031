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
  // Reports
  // ==========================================================================
  // A lane's frame end report carries a record; its abort report only a tag
  // for the removal slot. The two kinds are kept apart, so that neither
  // waits for the other's drain.
  //
  // Arrival. Each report closes a page that was bound to a tag and took at
  // least one pair, and an abort report also follows an error pair. In a
  // lane (128 bits a cycle) a pair takes 4 cycles and an abort token 1, so
  // two frame end reports are at least 256 cycles apart, two abort reports
  // at least 5, and a frame end report and an abort report as close as 2
  // (the header row of a page whose last row spills, then the next page's
  // first pair and its abort token). All four lanes can report in one cycle.
  //
  // Records. A record write takes two cycles, a new one starts in every
  // other cycle, and nothing else holds it; each lane keeps one record, and
  // the lowest lane is served first. With at most four records waiting, a
  // record's write starts at most 6 cycles after the first cycle in which it
  // is held, and its second write (the frame complete) follows 2 cycles
  // later: at most 9 cycles after the report reaches this unit, far below a
  // lane's 256 cycles between frame end reports. One entry for each lane
  // can therefore never overflow.
  //
  // Aborts. The removal slot takes an abort at most every other cycle, and
  // none in the two cycles of each binding, and bindings come up to one
  // every other cycle while the pool has tags, so aborts can wait until the
  // pool runs out of tags. Every waiting abort holds its tag, and a tag has
  // at most one report outstanding: it returns to the pool only after its
  // removal, and the tag of a complete frame sees no abort. One pending
  // flag for each of the 64 tags therefore holds every abort that can wait
  // at once. The flags are served in rotating tag order from the tag
  // requested last, so a waiting abort goes before any tag is served twice.
  logic [LANES-1:0] record_report;
  logic [LANES-1:0] abort_report;

  assign record_report = fe_valid & ~fe_abort;
  assign abort_report  = fe_valid & fe_abort;

  // ==========================================================================
  // Record buffers, one entry per lane
  // ==========================================================================
  logic [LANES-1:0]       held;
  logic [LANES-1:0][5:0]  held_tag;
  logic [LANES-1:0][7:0]  held_start_row;
  logic [LANES-1:0][6:0]  held_rows;
  logic [LANES-1:0]       drain;

  for (genvar l = 0; l < LANES; l++) begin : g_buffer
    logic buffer_clk;

    wbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_report[l]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    logic [5:0] tag_q;
    logic [7:0] start_row_q;
    logic [6:0] rows_q;

    always_ff @(posedge buffer_clk) begin
      tag_q       <= fe_tag[l];
      start_row_q <= fe_start_row[l];
      rows_q      <= fe_rows[l];
    end

    assign held_tag[l]       = tag_q;
    assign held_start_row[l] = start_row_q;
    assign held_rows[l]      = rows_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
    end else begin
      held <= (held & ~drain) | record_report;
    end
  end

  // ==========================================================================
  // Record drain
  // ==========================================================================
  // The lowest lane with a record starts a two-cycle write whenever the
  // previous write has left the spare copy.
  logic [1:0]  serve_lane;
  logic        write_start;
  logic        phase_one;
  logic        phase_two;
  logic [5:0]  write_tag;
  logic [14:0] write_record;
  logic [6:0]  write_rows;
  logic [1:0]  write_last;
  logic [6:0]  serve_rows;

  always_comb begin
    serve_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (held[l]) begin
        serve_lane = 2'(l);
      end
    end
  end

  assign write_start = (|held) & ~phase_one;

  always_comb begin
    drain = '0;
    drain[serve_lane] = write_start;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_one <= 1'b0;
      phase_two <= 1'b0;
    end else begin
      phase_one <= write_start;
      phase_two <= phase_one;
    end
  end

  // ==========================================================================
  // Abort flags and the removal request
  // ==========================================================================
  // The request is a register. It is loaded while it is low: from the
  // flags in rotating order, or, with no flag set, from this cycle's
  // reports in lane order, so that an abort on an idle slot is requested in
  // the cycle after its report. The flag of the requested tag stays set
  // until the slot accepts it; the request is low in the cycle after an
  // acceptance, in which the slot is taken anyway.
  logic [TAGS-1:0]  pending;
  logic [TAGS-1:0]  arriving;
  logic [TAGS-1:0]  accepted;
  logic [TAGS-1:0]  above;
  logic [TAGS-1:0]  pending_above;
  logic             pending_any;
  logic             above_any;
  logic [5:0]       first_above;
  logic [5:0]       first_pending;
  logic [5:0]       first_arriving;
  logic             request_q;
  logic [5:0]       request_tag_q;

  always_comb begin
    arriving = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < TAGS; t++) begin
        arriving[t] = arriving[t] | (abort_report[l] & (fe_tag[l] == 6'(t)));
      end
    end
    for (int t = 0; t < TAGS; t++) begin
      accepted[t] = abort_accept & (request_tag_q == 6'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~accepted) | arriving;
    end
  end

  // tags above the one requested last
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      above[t] <= 6'(t) > request_tag_q;
    end
  end

  assign pending_above = pending & above;
  assign pending_any   = |pending;
  assign above_any     = |pending_above;

  // lowest set flag above the last request, and lowest set flag
  always_comb begin
    first_above   = '0;
    first_pending = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (pending_above[t]) begin
        first_above = 6'(t);
      end
      if (pending[t]) begin
        first_pending = 6'(t);
      end
    end
  end

  always_comb begin
    first_arriving = fe_tag[LANES-1];
    for (int l = LANES - 2; l >= 0; l--) begin
      if (abort_report[l]) begin
        first_arriving = fe_tag[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q     <= 1'b0;
      request_tag_q <= '0;
    end else if (request_q) begin
      request_q <= ~abort_accept;
    end else begin
      request_q <= pending_any | (|abort_report);
      if (above_any) begin
        request_tag_q <= first_above;
      end else if (pending_any) begin
        request_tag_q <= first_pending;
      end else if (|abort_report) begin
        request_tag_q <= first_arriving;
      end
    end
  end

  assign abort_request = request_q;
  assign abort_tag     = request_tag_q;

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
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) (record_report & held & ~drain) == '0)
    else $error("frame end record buffer overflow");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) (arriving & pending & ~accepted) == '0)
    else $error("abort report of a tag whose abort is waiting");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) $countones(arriving) == $countones(abort_report))
    else $error("abort reports of one tag from two lanes");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) request_q |-> pending[request_tag_q])
    else $error("abort request without its flag");
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(schedule_read && (phase_one || (phase_two && refault_read))))
    else $error("scheduler read of the spare copy while it is taken");

endmodule
