source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CLEAR BANDS
# Over the inner macro rows only every second strap pair crosses, which leaves
# TopMetal1 to the clock trunk and the outer rows' buses. Obstructions cut the
# straps there; pdn_edges.tcl removes them once the grid is built.
foreach band $::plan_strap_bands {
  odb::dbObstruction_create $block [$tech findLayer TopMetal1] {*}[lmap value $band { expr {round($value * $dbu)} }]
}

# CORE GRID
# The rails join the TopMetal1 straps directly. Core straps on Metal5 were
# tried on top of rails of their own net: their connection to the rails puts
# a via stack under the whole strap, which took most of Metal2 and Metal4 in
# every eighth row and gave 12,000 vertical overflows at global route.
lassign $::plan_strap strap_width strap_pitch strap_offset
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAMs bring VDD! (periphery, the 39 um next to the pin edge), VDDARRAY!
# (the array) and VSS! up on Metal4 across their height. Metal5 strap pairs
# cross them inside each macro's outline and meet the TopMetal1 straps above.
# Three pairs of 3 um at 36 um carry a macro's current with margin (an
# SRAM draws under 4 mA in the BIST window, a 3 um Metal5 strap may carry
# 2.9 mA at the derated limit) and reach both the periphery and the array
# pins in either orientation. They stay inside the outline, so the halo and
# the channels keep Metal5 and Via4 for signals. Run 17's grid (3 um every
# 20 um, over the halo) took 30% of Metal5 over the macros; these take 15%.
define_pdn_grid -name sram -macro -voltage_domains CORE -halo {2 2 2 2} \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 2.0 -pitch 36.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
