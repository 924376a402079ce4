# Repair after global routing is skipped (see route_layers.tcl), so slew,
# capacitance, setup and hold are repaired on the routed database, in
# sessions chained through databases in OBJECTS_DIR. This one extracts the
# base database for the others, eco_func.tcl repairs the functional mode,
# eco_test.tcl adds hold repair for each test mode, and eco_route.tcl routes.
# The timer keeps one set of constraints, and clearing it between modes in
# one session crashed it, hence a session for each mode.
set eco_input $::env(ECO_SOURCE)/5_route.odb
source $::env(FLOW_SCRIPTS)/eco_common.tcl

# CLOCK NETS OVER THE FANOUT LIMIT
# Split here, ahead of the repairs, so that they time the new stage. The
# timer's parasitics estimator stops the next repair (EST-0104) after nets
# are made in the database within its session, so the repair sessions read
# the database written here; its new nets have no wires and are estimated
# there.
eco_split_clock_nets eco_clock_split
global_connect
write_db $::env(OBJECTS_DIR)/eco_base.odb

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
