# The platform's tracks miss the cells' pin grid. These take the site width
# (0.48 um) across and the Metal1 pitch (0.42 um) up on Metal1 to Metal5.
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
# TopMetal1's LEF pitch (2.28 um) is less than its width and spacing (1.64 +
# 1.64 um), so wires on neighbouring tracks short or break spacing (run 17:
# 2,430 router violations on TopMetal1) and global routing counts 44% more
# tracks than fit. Its tracks here take width plus spacing.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
