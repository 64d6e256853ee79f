# =============================================================================
# make_tracks.tcl : routing tracks on the cell grid
# =============================================================================

# Metal1 to Metal5 follow the site width and a ninth of the row height, so
# every cell pin lands on a track in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
