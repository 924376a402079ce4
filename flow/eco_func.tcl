set eco_input $::env(ECO_SOURCE)/5_route.odb
source $::env(FLOW_SCRIPTS)/eco_common.tcl

read_corners base
read_mode func
eco_report "before func repair, func"

# FUNCTIONAL REPAIR
remove_fillers
hold_resizer_to_steiner_trees
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
eco_report "after func repair, func"

write_db $::env(OBJECTS_DIR)/eco_func.odb
