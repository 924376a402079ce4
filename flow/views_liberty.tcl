foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The functional mode's SDC view without its set_driving_cell lines. The model
# generator keeps a driving cell, and on clk it would add the cell's delay to
# the clock tree path, which the chip's own driver then adds again.
set file [open $::env(VIEWS_SDC)]
set commands [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell\s}]
close $file
uplevel #0 [join $commands \n]

write_timing_model -library_name boonville_shp_$::env(VIEWS_CORNER) -cell_name boonville_shp $::env(VIEWS_LIBERTY)
