# ROUTING TRACKS
# M2 carries five tracks between the rails of each 0.27 um row, so it gets one
# pattern per track of the row.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
# A level with macros may move the M4 tracks onto its macros' pins.
set m4_y_offset [expr {[info exists m4_y_offset] ? $m4_y_offset : 0.012}]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_y_offset -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
