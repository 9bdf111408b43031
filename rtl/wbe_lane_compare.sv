// ---------------------------------------------------------------------------
// wbe_lane_compare.sv
// Word-changed flags of one beat against its shadow
// ---------------------------------------------------------------------------
module wbe_lane_compare (
  input  logic [511:0] page,
  input  logic [511:0] shadow,
  output logic [7:0]   changed
);

  logic [511:0] difference;

  assign difference = page ^ shadow;

  // one flag for each 8-byte word
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      changed[word] = |difference[64*word +: 64];
    end
  end

endmodule
