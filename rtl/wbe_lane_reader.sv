// ---------------------------------------------------------------------------
// wbe_lane_reader.sv
// Streams the rows of each send command to egress
// ---------------------------------------------------------------------------
module wbe_lane_reader
  import wbe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 reset_early,
  input  logic                 scan_en,

  // send commands from the tracker
  input  logic                 sc_valid,
  input  logic [7:0]           sc_row,
  input  logic [4:0]           sc_rows,
  input  logic [INFO_BITS-1:0] sc_info,
  output logic                 sc_credit,

  // ring read port
  output logic                 read_request,
  output logic [7:0]           read_address,
  input  logic                 read_grant,
  input  logic [511:0]         read_data,

  // egress rows to the merge chain
  output logic                 eg_valid,
  input  logic                 eg_ready,
  output logic                 eg_first,
  output logic                 eg_last,
  output logic [INFO_BITS-1:0] eg_info,
  output logic [511:0]         eg_data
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

  localparam int COMMANDS = 2;

  // Rows read and not yet taken by the merge chain may fill the output queue
  // and the output register, and no more: a read is issued only while fewer
  // are outstanding. Four covers the three cycles from grant to the output
  // register, so that the reader streams a row every cycle.
  localparam int OUTPUT_ENTRIES = 3;
  localparam int OUTSTANDING_MAX = OUTPUT_ENTRIES + 1;

  typedef struct packed {
    logic [INFO_BITS-1:0] info;
    logic [4:0]           rows;
    logic [7:0]           row;
  } command_t;

  typedef struct packed {
    logic [INFO_BITS-1:0] info;
    logic                 last;
    logic                 first;
    logic [511:0]         data;
  } output_t;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================
  // the valid register takes the early reset, as in the ingress
  logic     arrival_valid;
  command_t arrival;
  logic     arrival_clk;

  always_ff @(posedge clk) begin
    if (reset_early) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= sc_valid;
    end
  end

  wbe_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (sc_valid),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival.info <= sc_info;
    arrival.rows <= sc_rows;
    arrival.row  <= sc_row;
  end

  // ==========================================================================
  // Command queue
  // ==========================================================================
  command_t   commands [COMMANDS];
  logic       command_write;
  logic       command_read;
  logic [1:0] command_count;
  logic       take;
  command_t   command_head;

  assign command_head = commands[command_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      command_write <= 1'b0;
      command_read  <= 1'b0;
      command_count <= '0;
      sc_credit     <= 1'b0;
    end else begin
      if (arrival_valid) begin
        command_write <= !command_write;
      end
      if (take) begin
        command_read <= !command_read;
      end
      case ({arrival_valid, take})
        2'b10:   command_count <= command_count + 2'd1;
        2'b01:   command_count <= command_count - 2'd1;
        default: command_count <= command_count;
      endcase
      sc_credit     <= take;
    end
  end

  for (genvar index = 0; index < COMMANDS; index++) begin : g_command
    logic command_clk;

    wbe_clock_gate u_command_gate (
      .clk         (clk),
      .enable      (arrival_valid && command_write == 1'(index)),
      .test_enable (scan_en),
      .gated_clk   (command_clk)
    );

    command_t command;

    always_ff @(posedge command_clk) begin
      command <= arrival;
    end

    assign commands[index] = command;
  end

  // ==========================================================================
  // Current segment
  // ==========================================================================
  logic                 current_valid;
  logic [7:0]           current_row;
  logic [4:0]           current_left;
  logic                 current_last;
  logic                 current_first;
  logic [INFO_BITS-1:0] current_info;
  logic [2:0]           outstanding;
  logic                 segment_done;
  logic                 taken;

  assign read_request = current_valid && outstanding < 3'(OUTSTANDING_MAX);
  assign read_address = current_row;
  assign segment_done = read_grant && current_last;
  assign take         = command_count != 2'd0 && (!current_valid || segment_done);
  assign taken        = eg_valid && eg_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      current_left  <= '0;
      current_last  <= 1'b0;
      current_first <= 1'b0;
      outstanding   <= '0;
    end else begin
      if (take) begin
        current_valid <= 1'b1;
        current_left  <= command_head.rows;
        current_last  <= command_head.rows == 5'd1;
        current_first <= 1'b1;
      end else if (read_grant) begin
        current_valid <= !segment_done;
        current_left  <= current_left - 5'd1;
        current_last  <= current_left == 5'd2;
        current_first <= 1'b0;
      end
      case ({read_grant, taken})
        2'b10:   outstanding <= outstanding + 3'd1;
        2'b01:   outstanding <= outstanding - 3'd1;
        default: outstanding <= outstanding;
      endcase
    end
  end

  // the row address steps on each grant and wraps at 256
  logic current_row_clk;
  logic current_info_clk;

  wbe_clock_gate u_current_row_gate (
    .clk         (clk),
    .enable      (take || read_grant),
    .test_enable (scan_en),
    .gated_clk   (current_row_clk)
  );

  always_ff @(posedge current_row_clk) begin
    current_row <= take ? command_head.row : current_row + 8'd1;
  end

  wbe_clock_gate u_current_info_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (current_info_clk)
  );

  always_ff @(posedge current_info_clk) begin
    current_info <= command_head.info;
  end

  // ==========================================================================
  // Reads in flight
  // ==========================================================================
  logic                 flight_valid;
  logic                 flight_first;
  logic                 flight_last;
  logic [INFO_BITS-1:0] flight_info;
  logic                 flight_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= read_grant;
    end
  end

  wbe_clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (read_grant),
    .test_enable (scan_en),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight_first <= current_first;
    flight_last  <= current_last;
    flight_info  <= current_info;
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================
  // Read data goes from the macro pins straight into a queue entry, whose
  // write enable comes from a register; the macro's outputs see only the
  // three entries' inputs.
  output_t    outputs [OUTPUT_ENTRIES];
  logic [1:0] output_write;
  logic [1:0] output_read;
  logic [1:0] output_count;
  logic       load;
  logic       pop;
  output_t    output_head;

  assign load        = !eg_valid || eg_ready;
  assign pop         = load && output_count != 2'd0;
  always_comb begin
    case (output_read)
      2'd0:    output_head = outputs[0];
      2'd1:    output_head = outputs[1];
      default: output_head = outputs[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_write <= '0;
      output_read  <= '0;
      output_count <= '0;
    end else begin
      if (flight_valid) begin
        output_write <= (output_write == 2'(OUTPUT_ENTRIES - 1)) ? 2'd0 : output_write + 2'd1;
      end
      if (pop) begin
        output_read <= (output_read == 2'(OUTPUT_ENTRIES - 1)) ? 2'd0 : output_read + 2'd1;
      end
      case ({flight_valid, pop})
        2'b10:   output_count <= output_count + 2'd1;
        2'b01:   output_count <= output_count - 2'd1;
        default: output_count <= output_count;
      endcase
    end
  end

  for (genvar index = 0; index < OUTPUT_ENTRIES; index++) begin : g_output
    logic output_clk;

    wbe_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (flight_valid && output_write == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    output_t entry;

    always_ff @(posedge output_clk) begin
      entry.data  <= read_data;
      entry.first <= flight_first;
      entry.last  <= flight_last;
      entry.info  <= flight_info;
    end

    assign outputs[index] = entry;
  end

  // ==========================================================================
  // Egress output register
  // ==========================================================================
  // eg_ready enables this register directly (interface specification,
  // section 10.1); it also steps the queue and the outstanding count.
  logic eg_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      eg_valid <= 1'b0;
      eg_first <= 1'b0;
      eg_last  <= 1'b0;
    end else if (load) begin
      eg_valid <= output_count != 2'd0;
      eg_first <= output_count != 2'd0 && output_head.first;
      eg_last  <= output_count != 2'd0 && output_head.last;
    end
  end

  wbe_clock_gate u_eg_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (eg_clk)
  );

  always_ff @(posedge eg_clk) begin
    eg_data <= output_head.data;
    eg_info <= output_head.info;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_command_overflow : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    arrival_valid |-> command_count < 2'(COMMANDS));

  a_output_overflow : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    flight_valid |-> output_count < 2'(OUTPUT_ENTRIES) || pop);

  a_outstanding_bound : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    outstanding <= 3'(OUTSTANDING_MAX));

  a_last_row : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    current_valid |-> current_last == (current_left == 5'd1));

  a_segment_rows : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    take |-> command_head.rows >= 5'd1 && command_head.rows <= 5'(SEGMENT_ROWS_MAX));

  a_eg_stable : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    (eg_valid && !eg_ready) |=> eg_valid && $stable(eg_data) && $stable(eg_info) && $stable(eg_first) && $stable(eg_last));

endmodule
