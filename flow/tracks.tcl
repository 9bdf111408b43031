# ---------------------------------------------------------------------------
# tracks.tcl
# Routing tracks with origins fixed in the revision A frame
# ---------------------------------------------------------------------------

# The kit's pitches and offsets, counted from the top's origin (0, 0) in the
# revision A frame. Revision B's die starts at the strip, and a partition's
# origin lies at row_y0 in the top, so offsets are taken modulo the pitch
# from there, and every track stays where the top has it.
set track_table {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
}

set die   [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set die_x [expr {[$die xMin] / double($scale)}]
set die_y [expr {[$die yMin] / double($scale) + $frame_y}]

proc frame_offset {offset pitch origin} {
  set shifted [expr {fmod($offset - $origin, $pitch)}]
  if {$shifted < 0} {
    set shifted [expr {$shifted + $pitch}]
  }
  return [format %.4f $shifted]
}

foreach {layer x_offset x_pitch y_offset y_pitch} $track_table {
  make_tracks $layer \
    -x_offset [frame_offset $x_offset $x_pitch $die_x] -x_pitch $x_pitch \
    -y_offset [frame_offset $y_offset $y_pitch $die_y] -y_pitch $y_pitch
}

# M2 carries the kit's seven tracks in each row
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset [frame_offset 0.009 0.036 $die_x] -x_pitch 0.036 \
    -y_offset [frame_offset $y_offset 0.270 $die_y] -y_pitch 0.270
}
