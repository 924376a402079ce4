read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# KEEP-OUT ABOVE THE BLOCK
# The keep-out obstruction reaches TopVia2 and TopMetal2, which belong to the
# chip grid. The abstract tool obstructs every layer that holds a shape over
# the whole block, so these two are taken out of the session's copy and the
# keep-out is written back on TopMetal2 alone.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in {TopVia2 TopMetal2}} {
    set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    odb::dbObstruction_destroy $obstruction
  }
}
if {![llength $keepout]} {
  error "no keep-out obstruction on TopMetal2 in $::env(VIEWS_ODB)"
}
puts "VIEWS keep-out $keepout um"

# ABSTRACT
# Every layer up to TopMetal1 holds the block's wiring and is obstructed over
# the whole outline.
set draft $::env(VIEWS_LEF).draft
write_abstract_lef -bloat_occupied_layers $draft
set file [open $draft]
set lines [split [read -nonewline $file] \n]
close $file
set obs [lsearch -exact $lines "  OBS"]
if {$obs < 0} {
  error "no OBS section in $draft"
}
set lines [linsert $lines [expr {$obs + 1}] "    LAYER TopMetal2 ;" "     RECT  [join $keepout { }] ;"]
set file [open $::env(VIEWS_LEF) w]
puts $file [join $lines \n]
close $file
file delete $draft
