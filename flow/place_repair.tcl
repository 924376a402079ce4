# PLACEMENT REPAIR
# Setup is repaired on the legal placement, so that the clock tree starts from
# the repaired database; hold waits for the tree. A second pass of design
# repair takes back the slew that timing repair's moves leave on long wires.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

estimate_parasitics -placement
repair_design -max_wire_length 600 -slew_margin 20 -verbose
detailed_placement
global_connect
