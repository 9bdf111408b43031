// ---------------------------------------------------------------------------
// wbe_lane_ring.sv
// Four-bank single-port ring of 256 rows
// ---------------------------------------------------------------------------
module wbe_lane_ring (
  input  logic         clk,

  // row write from the packer
  input  logic         row_write,
  input  logic         row_busy,
  input  logic [7:0]   row_address,
  input  logic [511:0] row_data,

  // row read from the reader
  input  logic         read_request,
  input  logic [7:0]   read_address,
  output logic         read_grant,
  output logic [511:0] read_data
);

  // ==========================================================================
  // Port arbiter
  // ==========================================================================
  // A waiting row write always takes the port; the reader retries its read
  // in the next cycle. Every input here comes from a register; row_busy is
  // row_write's copy for the grant.
  logic       bank_enable;
  logic [7:0] bank_address;

  assign read_grant   = read_request && !row_busy;
  assign bank_enable  = row_write || read_request;
  assign bank_address = row_write ? row_address : read_address;

  // ==========================================================================
  // Banks
  // ==========================================================================
  // bank k holds bytes 16k to 16k+15 of each row
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    wbe_ram_256x128 u_ram (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (row_write),
      .address    (bank_address),
      .write_data (row_data[128*bank +: 128]),
      .read_data  (read_data[128*bank +: 128])
    );
  end

endmodule
