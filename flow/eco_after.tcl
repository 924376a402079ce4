# TEST MODES AFTER THE ROUTE
# The route session (eco_route.tcl) times the functional mode on its own
# extraction. This session times one test mode (ECO_MODE) on the same
# database and parasitics, so that each round's log shows the test modes'
# setup, recovery and hold as routed, which sign-off judges: on run 28 a
# recovery miss in capture and shift (-0.009 ns) was first seen at sign-off.
# It reports and changes nothing.
set eco_input $::env(RESULTS_DIR)/5_route.odb
source $::env(FLOW_SCRIPTS)/eco_common.tcl
read_corners route
set mode $::env(ECO_MODE)
read_mode $mode
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
eco_report "after, $mode"
