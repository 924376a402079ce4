set eco_input $::env(ECO_SOURCE)/5_route.odb
source $::env(FLOW_SCRIPTS)/eco_common.tcl

read_corners base
read_mode func
eco_report "before func repair, func"

# FUNCTIONAL REPAIR
remove_fillers
hold_resizer_to_steiner_trees
repair_design_helper
size_clock_leaf_drivers "func"
size_slew_drivers "func"
# The repairs time their own nets on Steiner trees, and routing makes them
# longer, so setup is repaired to a margin (ECO_SETUP_MARGIN, flow.mk) rather
# than to zero: run 18's repair stopped at 0.000 ns.
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
repair_timing_helper -setup
repair_timing_helper -hold
size_slew_drivers "func, after timing repair"
eco_report "after func repair, func"

write_db $::env(OBJECTS_DIR)/eco_func.odb
