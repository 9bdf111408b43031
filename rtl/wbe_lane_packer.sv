// ---------------------------------------------------------------------------
// wbe_lane_packer.sv
// Packs compacted words into 64-byte ring rows
// ---------------------------------------------------------------------------
module wbe_lane_packer
  import wbe_pkg::*;
#(
  parameter int LANE_BITS = 128
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // compacted slice register
  input  logic                    packed_valid,
  input  logic [LANE_BITS-1:0]    packed_words,
  input  logic [$clog2(LANE_BITS/64+1)-1:0] packed_count,
  input  logic [7:0]              packed_line_mask,
  input  logic                    packed_line_end,
  input  logic                    packed_page_end,
  input  logic                    packed_first_line,
  input  logic                    packed_abort,
  input  logic [5:0]              packed_tag,
  input  logic [7:0]              packed_seq,
  input  logic [29:0]             packed_page_number,

  // row write to the ring
  output logic                    row_write,
  output logic                    row_busy,
  output logic [7:0]              row_address,
  output logic [511:0]            row_data,

  // frame end report
  output logic                    fe_valid,
  output logic                    fe_abort,
  output logic [5:0]              fe_tag,
  output logic [7:0]              fe_start_row,
  output logic [6:0]              fe_rows,

  // rows not yet released to the reader, for checks
  output logic                    open_frame,
  output logic [7:0]              open_first_row,
  output logic [7:0]              open_last_row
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

  localparam int WORDS      = LANE_BITS / 64;
  localparam int COUNT_BITS = $clog2(WORDS + 1);

  typedef enum logic [1:0] {
    CLOSE_IDLE,
    CLOSE_OVERFLOW,
    CLOSE_MASK,
    CLOSE_HEADER
  } close_t;

  // ==========================================================================
  // State
  // ==========================================================================
  // The write pointer is the start row of the frame being filled, or of the
  // next frame, and moves only at a page's end. The row pointer is the row
  // being filled; between pages it is already the next frame's first data row.
  logic [7:0]  write_pointer;
  logic [7:0]  row_pointer;
  logic [9:0]  word_count;
  logic [5:0]  line;
  close_t      closing;
  logic [9:0]  closing_words;

  logic [63:0] slots [8];
  logic [7:0]  masks [64];

  logic [7:0]  frame_start;
  logic [5:0]  frame_tag;
  logic [7:0]  frame_seq;
  logic [29:0] frame_page_number;

  // ==========================================================================
  // Append arithmetic
  // ==========================================================================
  logic [COUNT_BITS-1:0] take_count;
  logic [2:0]            offset;
  logic [3:0]            fill;
  logic                  row_full;
  logic                  row_tail;
  logic                  page_end;
  logic                  page_abort;
  logic                  row_emit;
  logic                  line_end;
  logic [7:0]            end_row;

  assign take_count = packed_valid ? packed_count : '0;
  assign offset     = word_count[2:0];
  assign fill       = {1'b0, offset} + 4'(take_count);
  assign row_full   = fill[3];
  assign row_tail   = fill[2:0] != 3'd0;
  assign page_end   = packed_valid && packed_page_end;
  assign page_abort = packed_valid && packed_abort;
  assign line_end   = packed_valid && packed_line_end;
  assign row_emit   = row_full || (page_end && row_tail);

  // The row pointer's sums are formed beside the fill adder and only
  // selected by its result.
  logic [7:0] row_pointer_plus [5];

  always_comb begin
    for (int step = 0; step < 5; step++) begin
      row_pointer_plus[step] = row_pointer + 8'(step);
    end
  end

  always_comb begin
    case ({row_full, row_tail})
      2'b00:   end_row = row_pointer_plus[0];
      2'b11:   end_row = row_pointer_plus[2];
      default: end_row = row_pointer_plus[1];
    endcase
  end

  // ==========================================================================
  // Decoded offset
  // ==========================================================================
  // The offset steers 512 bits of row multiplexers, so it is also kept
  // decoded in registers: place_next is one-hot at the offset and
  // place_filled marks the places below it.
  logic [7:0] place_next;
  logic [7:0] place_filled;
  logic [2:0] offset_next;

  always_comb begin
    if (page_abort || page_end) begin
      offset_next = '0;
    end else begin
      offset_next = fill[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      place_next   <= 8'b0000_0001;
      place_filled <= 8'b0000_0000;
    end else if (packed_valid) begin
      place_next   <= 8'b0000_0001 << offset_next;
      place_filled <= ~(8'hff << offset_next);
    end
  end

  // ==========================================================================
  // Row rotation
  // ==========================================================================
  // Word i of the slice lands in place (offset + i) mod 8. The row that is
  // written keeps the places below the offset and takes the new words above
  // it; places above the last word are zero, which matters only for the last
  // row of a page.
  logic [63:0]  slot_next [8];
  logic [7:0]   slot_load;
  logic [511:0] emitted_row;

  always_comb begin
    for (int place = 0; place < 8; place++) begin
      slot_next[place] = packed_words[63:0];
      slot_load[place] = 1'b0;
      if (place_filled[place]) begin
        emitted_row[64*place +: 64] = slots[place];
      end else begin
        emitted_row[64*place +: 64] = '0;
      end
      for (int word = 0; word < WORDS; word++) begin
        if (COUNT_BITS'(word) < take_count && place_next[(place - word + 8) % 8]) begin
          slot_next[place] = packed_words[64*word +: 64];
          slot_load[place] = 1'b1;
        end
        if (place >= word && COUNT_BITS'(word) < packed_count && place_next[(place - word + 8) % 8]) begin
          emitted_row[64*place +: 64] = packed_words[64*word +: 64];
        end
      end
    end
  end

  for (genvar place = 0; place < 8; place++) begin : g_slot
    logic slot_clk;

    wbe_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[place]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [63:0] slot;

    always_ff @(posedge slot_clk) begin
      slot <= slot_next[place];
    end

    assign slots[place] = slot;
  end

  // ==========================================================================
  // Line masks
  // ==========================================================================
  // Each line's mask is written at its last slice, so the masks of a page
  // stay whole while the next page's first line passes (four cycles at 128
  // bits); the mask row and the bitmap are read in that time.
  for (genvar index = 0; index < 64; index++) begin : g_mask
    logic mask_clk;

    wbe_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (line_end && line == 6'(index)),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    logic [7:0] mask;

    always_ff @(posedge mask_clk) begin
      mask <= packed_line_mask;
    end

    assign masks[index] = mask;
  end

  // ==========================================================================
  // Frame fields
  // ==========================================================================
  // Taken at the first line's last slice, which comes after the previous
  // frame's header row has been formed.
  logic frame_clk;

  wbe_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (line_end && packed_first_line),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_start       <= write_pointer;
    frame_tag         <= packed_tag;
    frame_seq         <= packed_seq;
    frame_page_number <= packed_page_number;
  end

  // ==========================================================================
  // Pointers, counts and the closing sequence
  // ==========================================================================
  // A page ends with its last data row (and, at 128 bits, a second row when
  // the last slice's second word spills over), then the mask row, then the
  // header row, one a cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      row_pointer   <= 8'd2;
      word_count    <= '0;
      line          <= '0;
      closing       <= CLOSE_IDLE;
    end else begin
      if (page_abort) begin
        row_pointer <= write_pointer + 8'd2;
        word_count  <= '0;
        line        <= '0;
      end else if (page_end) begin
        write_pointer <= end_row;
        case ({row_full, row_tail})
          2'b00:   row_pointer <= row_pointer_plus[2];
          2'b11:   row_pointer <= row_pointer_plus[4];
          default: row_pointer <= row_pointer_plus[3];
        endcase
        word_count    <= '0;
        line          <= '0;
      end else if (packed_valid) begin
        word_count <= word_count + 10'(take_count);
        if (row_full) begin
          row_pointer <= row_pointer_plus[1];
        end
        if (line_end) begin
          line <= line + 6'd1;
        end
      end

      case (closing)
        CLOSE_IDLE: begin
          if (page_end) begin
            closing <= (row_full && row_tail) ? CLOSE_OVERFLOW : CLOSE_MASK;
          end
        end
        CLOSE_OVERFLOW: closing <= CLOSE_MASK;
        CLOSE_MASK:     closing <= CLOSE_HEADER;
        default:        closing <= CLOSE_IDLE;
      endcase
    end
  end

  logic closing_clk;

  wbe_clock_gate u_closing_gate (
    .clk         (clk),
    .enable      (page_end),
    .test_enable (scan_en),
    .gated_clk   (closing_clk)
  );

  always_ff @(posedge closing_clk) begin
    closing_words <= word_count + 10'(take_count);
  end

  // ==========================================================================
  // Header and mask rows
  // ==========================================================================
  logic [511:0] mask_row;
  logic [511:0] header_row;
  logic [511:0] overflow_row;
  logic [63:0]  bitmap;

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      mask_row[8*index +: 8] = masks[index];
      bitmap[index]          = |masks[index];
    end
  end

  always_comb begin
    header_row                        = '0;
    header_row[FH_BITMAP_LSB +: 64]   = bitmap;
    header_row[FH_PAGE_LSB   +: 30]   = frame_page_number;
    header_row[FH_SEQ_LSB    +: 8]    = frame_seq;
    header_row[FH_TAG_LSB    +: 6]    = frame_tag;
    header_row[FH_WORDS_LSB  +: 10]   = closing_words;
  end

  assign overflow_row = {448'b0, slots[0]};

  // ==========================================================================
  // Row write register
  // ==========================================================================
  // One row a cycle at most, and the ring takes every row in the cycle after
  // it is formed, so this register is the whole write queue. The write flag
  // has a copy that only the reader's grant logic loads, apart from the
  // macro pins and the address multiplexer.
  logic         event_write;
  logic         event_write_copy;
  logic [7:0]   event_address;
  logic [511:0] event_row;
  logic         event_report;
  logic         event_abort;
  logic [6:0]   event_rows;
  logic [7:0]   event_start;
  logic [5:0]   event_tag;
  logic         next_write;
  logic [7:0]   next_address;
  logic [511:0] next_row;
  logic         next_report;
  logic [7:0]   frame_rows;

  assign next_write  = row_emit || closing != CLOSE_IDLE;
  assign next_report = page_abort || closing == CLOSE_HEADER;
  assign frame_rows  = write_pointer - frame_start;

  // The closing state, a register, steers the wide multiplexer; the data
  // row is taken whenever no closing row is due, and row_emit only marks it
  // valid, so the adder's result never reaches the row's select.
  always_comb begin
    if (closing == CLOSE_IDLE) begin
      next_address = row_pointer;
      next_row     = emitted_row;
    end else if (closing == CLOSE_OVERFLOW) begin
      next_address = write_pointer - 8'd1;
      next_row     = overflow_row;
    end else if (closing == CLOSE_MASK) begin
      next_address = frame_start + 8'd1;
      next_row     = mask_row;
    end else begin
      next_address = frame_start;
      next_row     = header_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_write      <= 1'b0;
      event_write_copy <= 1'b0;
      event_report     <= 1'b0;
      event_abort      <= 1'b0;
    end else begin
      event_write      <= next_write;
      event_write_copy <= next_write;
      event_report <= next_report;
      event_abort  <= page_abort;
    end
  end

  logic event_row_clk;
  logic event_report_clk;

  // The gate opens on every slice that can complete a row, a superset of
  // the writes that keeps the adder out of the enable's path.
  logic event_row_load;

  assign event_row_load = closing != CLOSE_IDLE ||
                          (packed_valid && (packed_page_end || offset >= 3'(8 - WORDS)));

  wbe_clock_gate u_event_row_gate (
    .clk         (clk),
    .enable      (event_row_load),
    .test_enable (scan_en),
    .gated_clk   (event_row_clk)
  );

  always_ff @(posedge event_row_clk) begin
    event_address <= next_address;
    event_row     <= next_row;
  end

  wbe_clock_gate u_event_report_gate (
    .clk         (clk),
    .enable      (next_report),
    .test_enable (scan_en),
    .gated_clk   (event_report_clk)
  );

  always_ff @(posedge event_report_clk) begin
    event_tag   <= frame_tag;
    event_start <= frame_start;
    event_rows  <= page_abort ? 7'd0 : frame_rows[6:0];
  end

  assign row_write   = event_write;
  assign row_busy    = event_write_copy;
  assign row_address = event_address;
  assign row_data    = event_row;

  // ==========================================================================
  // Frame end report
  // ==========================================================================
  // The report leaves at the edge that writes the frame's last row.
  logic fe_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      fe_valid <= 1'b0;
      fe_abort <= 1'b0;
    end else begin
      fe_valid <= event_report;
      if (event_report) begin
        fe_abort <= event_abort;
      end
    end
  end

  wbe_clock_gate u_fe_gate (
    .clk         (clk),
    .enable      (event_report),
    .test_enable (scan_en),
    .gated_clk   (fe_clk)
  );

  always_ff @(posedge fe_clk) begin
    fe_tag       <= event_tag;
    fe_start_row <= event_start;
    fe_rows      <= event_rows;
  end

  // ==========================================================================
  // Rows being written
  // ==========================================================================
  // From the start of the oldest frame not yet reported to the row being
  // filled, while a frame closes or a page has packed a line or a word; a
  // read of any of them is an error of the sender. Between pages the write
  // pointer and the row pointer mark the next frame's header rows and first
  // data row, which hold the oldest frame when the ring is full, so no row
  // is being written then.
  assign open_frame     = (closing != CLOSE_IDLE) || (line != 6'd0) || (word_count != 10'd0);
  assign open_first_row = (closing != CLOSE_IDLE) ? frame_start : write_pointer;
  assign open_last_row  = row_pointer;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_place_decoded : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    place_next == 8'b0000_0001 << offset && place_filled == ~(8'hff << offset));

  a_write_copy : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    event_write == event_write_copy);

  a_row_loaded : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    next_write |-> event_row_load);

  a_one_row_per_cycle : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    !(row_emit && closing != CLOSE_IDLE));

  a_abort_alone : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    page_abort |-> closing == CLOSE_IDLE && !row_emit);

  // an abort token follows at least the page's first pair
  a_abort_in_page : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    page_abort |-> line != 6'd0);

  a_first_line_at_start : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    (packed_valid && packed_first_line && !packed_abort) |-> line == 6'd0);

  a_last_pair_is_64th : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    page_end |-> line == 6'd63);

  a_report_not_dropped : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    !(page_abort && closing == CLOSE_HEADER));

  a_frame_rows : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    closing == CLOSE_HEADER |-> frame_rows >= 8'(HEADER_ROWS) && frame_rows <= 8'(FRAME_ROWS_MAX));

endmodule
