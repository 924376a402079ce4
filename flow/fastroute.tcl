# Placement reads these capacities for its congestion estimate, so they stay
# moderate here; route_layers.tcl sets the routing values.
set_global_routing_layer_adjustment Metal2-TopMetal1 0.3
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
source $::env(FLOW_SCRIPTS)/macro_layers.tcl
