// ---------------------------------------------------------------------------
// wbe_pkg.sv
// Shared sizes and field positions of the engine
// ---------------------------------------------------------------------------
package wbe_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int LANES            = 4;
  localparam int TAGS             = 64;
  localparam int SEGMENTS         = 4;
  localparam int PAGE_BEATS       = 64;
  localparam int RING_ROWS        = 256;
  localparam int ROW_BITS         = 512;
  localparam int FRAME_ROWS_MAX   = 66;
  localparam int HEADER_ROWS      = 2;
  localparam int SEGMENT_ROWS_MAX = 17;
  localparam int PIN_LIMIT        = 63;
  localparam int LANE_CHAINS      = 2;
  localparam int TRACKER_CHAINS   = 2;
  localparam int TOP_CORE_CHAINS  = 2;
  localparam int TOP_TX_CHAINS    = 1;
  localparam int SCAN_CHAINS      = LANES * LANE_CHAINS + TRACKER_CHAINS + TOP_CORE_CHAINS + TOP_TX_CHAINS;

  // ==========================================================================
  // Send information, carried beside every row on the egress chain
  // ==========================================================================
  localparam int INFO_BITS = 32;

  typedef struct packed {
    logic [3:0] retry;
    logic [6:0] frame_rows;
    logic [4:0] segment_rows;
    logic [1:0] segment;
    logic [7:0] seq;
    logic [5:0] tag;
  } send_info_t;

  // ==========================================================================
  // Frame header row (row 0 of a frame)
  // ==========================================================================
  localparam int FH_BITMAP_LSB = 0;    // 64-bit line bitmap
  localparam int FH_PAGE_LSB   = 64;   // 30-bit page number
  localparam int FH_SEQ_LSB    = 96;   // 8-bit sequence number
  localparam int FH_TAG_LSB    = 104;  // 6-bit frame tag
  localparam int FH_WORDS_LSB  = 112;  // 10-bit count of changed words

  // ==========================================================================
  // Transport header beat (first beat of each egress packet)
  // ==========================================================================
  localparam logic [3:0] KIND_SEGMENT = 4'd1;
  localparam logic [3:0] KIND_STATUS  = 4'd2;
  localparam logic [3:0] KIND_ABORT   = 4'd3;

  localparam int TH_KIND_LSB         = 0;    // 4 bits
  localparam int TH_ENGINE_LSB       = 4;    // 8 bits
  localparam int TH_NODE_LSB         = 12;   // 16 bits
  localparam int TH_SESSION_LSB      = 28;   // 8 bits
  localparam int TH_TAG_LSB          = 36;   // 6 bits
  localparam int TH_SEQ_LSB          = 42;   // 8 bits
  localparam int TH_SEGMENT_LSB      = 50;   // 2 bits
  localparam int TH_SEGMENT_ROWS_LSB = 52;   // 5 bits
  localparam int TH_FRAME_ROWS_LSB   = 57;   // 7 bits
  localparam int TH_RETRY_LSB        = 64;   // 4 bits

  // status packet counters, 16 bits each
  localparam int TS_PAIRING_LSB      = 64;
  localparam int TS_STALE_ACK_LSB    = 80;
  localparam int TS_BAD_RELEASE_LSB  = 96;
  localparam int TS_MALFORMED_LSB    = 112;
  localparam int TS_RETRANSMIT_LSB   = 128;

  // ==========================================================================
  // Acknowledgment and configuration beats (64 bits)
  // ==========================================================================
  localparam logic [3:0] KIND_ACK    = 4'd1;
  localparam logic [3:0] KIND_CONFIG = 4'd2;

  localparam int AK_KIND_LSB    = 0;    // 4 bits
  localparam int AK_SESSION_LSB = 4;    // 8 bits
  localparam int AK_TAG_LSB     = 12;   // 6 bits
  localparam int AK_SEGMENT_LSB = 18;   // 2 bits
  localparam int AK_SEQ_LSB     = 20;   // 8 bits

  localparam int CF_ADDRESS_LSB = 4;    // 4 bits
  localparam int CF_VALUE_LSB   = 8;    // 32 bits

  localparam logic [3:0] REG_TIMEOUT = 4'd0;
  localparam logic [3:0] REG_NODE    = 4'd1;
  localparam logic [3:0] REG_ENGINE  = 4'd2;
  localparam logic [3:0] REG_SESSION = 4'd3;
  localparam logic [3:0] REG_STATUS  = 4'd15;

  localparam logic [15:0] TIMEOUT_RESET = 16'd256;   // units of 16 core cycles

endpackage
