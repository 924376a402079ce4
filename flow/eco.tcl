# Repair after global routing is skipped (see route_layers.tcl), so slew,
# capacitance, setup and hold are repaired on the routed database, in
# sessions chained through databases in OBJECTS_DIR. This one extracts the
# base database for the others, eco_func.tcl repairs the functional mode,
# eco_test.tcl adds hold repair for each test mode, and eco_route.tcl routes.
# The timer keeps one set of constraints, and clearing it between modes in
# one session crashed it, hence a session for each mode.
set eco_input $::env(ECO_SOURCE)/5_route.odb
source $::env(FLOW_SCRIPTS)/eco_common.tcl

# BASE EXTRACTION
# The extractor rewrites every wire of the database in its own order, and the
# detailed router then reads wires of untouched nets as diagonals (DRT-1010).
# So this session writes only the SPEF files, and the database read by the
# repair sessions is never extracted.
extract_corners base
read_corners base
read_mode func
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
eco_report "before, func"

# CLOCK NETS TO SPLIT
# The timer's parasitics estimator stops the next repair (EST-0104) after
# nets are made in the database in its session, and a database written after
# the extraction cannot be routed. So this session lists the slow clock
# leaves, and eco_split.tcl splits them with the nets over the fanout limit.
set output [open $::env(OBJECTS_DIR)/eco_slow_clock_leaves.txt w]
foreach net [eco_slow_clock_leaves] {
  puts $output $net
}
close $output

# LOCAL TREE BALANCE (designed tree top; see clock_balance.tcl)
# Planned here on the extracted wires, applied by eco_split.tcl, in the rounds
# that route (a sizing round adds no cells).
set output [open $::env(OBJECTS_DIR)/eco_clock_delays.txt w]
if {$::env(CLOCK_TOP) && !$::env(ECO_SIZE_ONLY)} {
  foreach entry [clock_balance::plan] {
    puts $output $entry
  }
}
close $output
