# Metal1 to Metal5 on the cell grid, 0.48 um across and 0.42 um up, so that
# pins line up with tracks. TopMetal2 gets no tracks, because it belongs to the chip.
#
# The LEF pitch of TopMetal1 (2.28 um) is below its width and spacing of
# 1.64 um each, so wires on neighbouring tracks broke TM1.b and global
# routing counted 44% more TopMetal1 capacity than detailed routing could
# use. Its tracks are set at width plus spacing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
