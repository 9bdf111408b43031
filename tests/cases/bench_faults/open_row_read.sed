# ---------------------------------------------------------------------------
# open_row_read.sed
# The reader starts each segment one row late
# ---------------------------------------------------------------------------
# file: rtl/wbe_lane_reader.sv
# expect: read of a row of a frame that is being written
# runs: +test=workload
s/current_row <= take ? command_head.row : current_row + 8'd1;/current_row <= take ? command_head.row + 8'd1 : current_row + 8'd1;/
