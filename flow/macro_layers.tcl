# METAL4 OVER THE MACROS
# An SRAM's abstract obstructs Metal4 in bars 2.3 um wide every 5.6 um and
# brings its supply pins up on Metal4 between them, where the macro grid's
# Via4 arrays land. Global routing counted the rest as free and planned
# vertical wires there; the detailed router could not fit them (run 17: 4,869
# Metal4 violations, 8,900 of all violations over the inner rows). Metal4 over
# a macro is taken out of the global router's capacity, so that it plans
# crossings on TopMetal1 or through the gaps between the macros.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    set_global_routing_region_adjustment $region -layer Metal4 -adjustment 1.0
  }
}
