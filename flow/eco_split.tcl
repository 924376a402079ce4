set eco_input $::env(ECO_SOURCE)/5_route.odb
source $::env(FLOW_SCRIPTS)/eco_common.tcl

# CLOCK NETS OVER THE FANOUT LIMIT OR THE SLEW THRESHOLD
# Split ahead of the repairs, so that they time the result. The repair
# sessions read the database written here; its new nets have no wires and are
# estimated there.
set input [open $::env(OBJECTS_DIR)/eco_slow_clock_leaves.txt]
set slow_nets [split [string trim [read $input]] "\n"]
close $input
puts "ECO split: [llength $slow_nets] slow clock leaves listed"
eco_split_clock_nets eco_clock_split $slow_nets

# LOCAL TREE BALANCE (planned by eco.tcl on the extracted wires)
set input [open $::env(OBJECTS_DIR)/eco_clock_delays.txt]
set clock_delays [lsearch -all -inline -not -exact [split [string trim [read $input]] "\n"] {}]
close $input
lassign [clock_balance::apply $clock_delays eco] added removed
puts "ECO split: $added clock delay buffers added and $removed taken out, on [llength $clock_delays] local trees"

# Fillers go before global_connect joins their supply pins: the repairs
# stopped (EST-0104) when a later session removed fillers with connected
# supply pins.
remove_fillers
global_connect
write_db $::env(OBJECTS_DIR)/eco_base.odb

# EXTRACTION OF THE SPLIT DATABASE
# The base extraction names the loads that moved to the new nets on their
# old nets, so the split database is extracted again, after it is written.
extract_corners base
