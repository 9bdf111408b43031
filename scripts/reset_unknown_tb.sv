// ---------------------------------------------------------------------------
// reset_unknown_tb.sv
// Four-state check of control outputs after each reset
// ---------------------------------------------------------------------------
`timescale 1ps/1ps
module reset_unknown_tb;

  localparam int CORE_PERIOD = 740;
  localparam int TX_PERIOD   = 1000;
  localparam int CHAINS      = 13;

  // the specification's minimum reset length, 64 cycles of each clock
  localparam int RESET_TX_CYCLES = 70;
  localparam int IDLE_TX_CYCLES  = 100;

  // ===========================================================================
  // Design
  // ===========================================================================
  logic                clk_core = 1'b0;
  logic                clk_tx   = 1'b0;
  logic                rst_core_n;
  logic                rst_tx_n;
  logic [511:0]        evict_tdata;
  logic [29:0]         evict_tuser;
  logic [511:0]        shadow_tdata;
  logic [29:0]         refault_q_page;
  logic [5:0]          refault_u_tag;
  logic [63:0]         ack_tdata;
  logic [CHAINS-1:0]   scan_out;

  logic                evict_tready;
  logic                shadow_tready;
  logic                refault_q_ready;
  logic                refault_r_valid;
  logic                refault_u_ready;
  logic                tx_tvalid;
  logic                tx_tlast;
  logic                ack_tready;

  wbe_top dut (
    .clk_core        (clk_core),
    .clk_tx          (clk_tx),
    .rst_core_n      (rst_core_n),
    .rst_tx_n        (rst_tx_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .evict_tdata     (evict_tdata),
    .evict_tvalid    (1'b0),
    .evict_tlast     (1'b0),
    .evict_tid       (2'd0),
    .evict_tuser     (evict_tuser),
    .evict_tready    (evict_tready),
    .shadow_tdata    (shadow_tdata),
    .shadow_tvalid   (1'b0),
    .shadow_tlast    (1'b0),
    .shadow_tid      (2'd0),
    .shadow_tready   (shadow_tready),
    .refault_q_valid (1'b0),
    .refault_q_page  (refault_q_page),
    .refault_q_ready (refault_q_ready),
    .refault_r_valid (refault_r_valid),
    .refault_r_hit   (),
    .refault_r_lane  (),
    .refault_r_row   (),
    .refault_r_rows  (),
    .refault_r_tag   (),
    .refault_u_valid (1'b0),
    .refault_u_tag   (refault_u_tag),
    .refault_u_ready (refault_u_ready),
    .tx_tdata        (),
    .tx_tvalid       (tx_tvalid),
    .tx_tlast        (tx_tlast),
    .tx_tready       (1'b1),
    .ack_tdata       (ack_tdata),
    .ack_tvalid      (1'b0),
    .ack_tlast       (1'b0),
    .ack_tready      (ack_tready)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(TX_PERIOD / 2)   clk_tx   = ~clk_tx;

  // ===========================================================================
  // Judging
  // ===========================================================================
  // Outputs are judged once both resets have been held for their minimum
  // length, and from then on at every edge of their own clock.
  logic judging = 1'b0;
  int   unknown = 0;
  int   samples = 0;
  int   unknown_by_name [string];

  task automatic judge(input string name, input logic value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      unknown_by_name[name]++;
      if (unknown_by_name[name] <= 3) begin
        $display("FAIL %0t ps: %s is unknown", $time, name);
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (judging) begin
      judge("evict_tready",    evict_tready);
      judge("shadow_tready",   shadow_tready);
      judge("refault_q_ready", refault_q_ready);
      judge("refault_r_valid", refault_r_valid);
      judge("refault_u_ready", refault_u_ready);
    end
  end

  always @(posedge clk_tx) begin
    if (judging) begin
      judge("tx_tvalid",  tx_tvalid);
      judge("tx_tlast",   tx_tlast);
      judge("ack_tready", ack_tready);
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk_tx);
  endtask

  initial begin
    // data inputs hold known values throughout, with every valid low
    evict_tdata    = {16{32'h5a3c_96e1}};
    evict_tuser    = 30'h1234_5678;
    shadow_tdata   = {16{32'h0f1e_2d3c}};
    refault_q_page = 30'h0abc_def0;
    refault_u_tag  = 6'd5;
    ack_tdata      = 64'h0123_4567_89ab_cdef;

    // both resets from power-up
    rst_core_n = 1'b0;
    rst_tx_n   = 1'b0;
    idle(RESET_TX_CYCLES);
    judging = 1'b1;
    @(negedge clk_core) rst_core_n = 1'b1;
    @(negedge clk_tx)   rst_tx_n   = 1'b1;
    idle(IDLE_TX_CYCLES);

    // core reset alone
    @(negedge clk_core) rst_core_n = 1'b0;
    idle(RESET_TX_CYCLES);
    @(negedge clk_core) rst_core_n = 1'b1;
    idle(IDLE_TX_CYCLES);

    // transport reset alone
    @(negedge clk_tx) rst_tx_n = 1'b0;
    idle(RESET_TX_CYCLES);
    @(negedge clk_tx) rst_tx_n = 1'b1;
    idle(IDLE_TX_CYCLES);

    // both together once more
    @(negedge clk_tx) begin
      rst_core_n = 1'b0;
      rst_tx_n   = 1'b0;
    end
    idle(RESET_TX_CYCLES);
    @(negedge clk_tx) begin
      rst_core_n = 1'b1;
      rst_tx_n   = 1'b1;
    end
    idle(IDLE_TX_CYCLES);

    foreach (unknown_by_name[name]) begin
      $display("FAIL %s unknown at %0d edges", name, unknown_by_name[name]);
    end
    $display("reset unknowns: %0d of %0d samples of control outputs unknown", unknown, samples);
    if (unknown > 0) begin
      $error("control outputs unknown after reset");
    end else begin
      $display("reset unknowns: PASS");
    end
    $finish;
  end

endmodule
