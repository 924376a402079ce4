# ECO ON THE ROUTED DATABASE
# Repair after global routing is skipped (see route_layers.tcl), so slew,
# capacitance, setup and hold are repaired here, on extracted parasitics of the
# routed layout. Only new and resized cells move; the wires of every net whose
# pins changed are taken out and routed again, the rest stay.
#
# Reads ECO_SOURCE/5_route.odb and 5_route.sdc (the base variant's routed
# database); writes 5_route.odb and 5_route.sdc of this variant, from which the
# flow's finishing steps (density fill, final report, GDS) run as usual.
# Report lines start with ECO, for the run records.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/5_route.odb
read_sdc $::env(ECO_SOURCE)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc eco_extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco_$name.spef
  read_spef $::env(OBJECTS_DIR)/eco_$name.spef
}

proc eco_report { label } {
  set figures {}
  foreach corner {slow fast} {
    lappend figures "$corner setup WNS [format %.3f [worst_slack -corner $corner -max]] ns\
 TNS [format %.2f [total_negative_slack -corner $corner -max]] ns,\
 hold WNS [format %.3f [worst_slack -corner $corner -min]] ns\
 TNS [format %.2f [total_negative_slack -corner $corner -min]] ns"
  }
  puts "ECO $label: [join $figures {; }]"
  # (sta::max_fanout_violation_count crashes in CheckFanouts here.)
  puts "ECO $label: slew [sta::max_slew_violation_count], capacitance\
 [sta::max_capacitance_violation_count] violations"
}

eco_extract before
eco_report "before"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# STATE BEFORE THE EDITS
# Each instance's master and location, and each net's pins, so that the
# changed ones can be found afterwards.
set before_master [dict create]
set before_location [dict create]
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  dict set before_location [$inst getName] [$inst getLocation]
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  dict set before_pins [$net getName] [net_pins $net]
}

# REPAIR
# The routing layers and capacities of route_layers.tcl, for the incremental
# global route of the touched nets.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.0
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# LEGALISATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_master $name]} { continue }
  if {[dict get $before_master $name] ne [[$inst getMaster] getName]} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES TO ROUTE AGAIN
set changed_insts 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_master $name]
      && [dict get $before_master $name] eq [[$inst getMaster] getName]
      && [dict get $before_location $name] eq [$inst getLocation]} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO edits: $changed_insts new, resized or moved instances, [dict size $touched] nets touched,\
  $destroyed wires taken out"

# ROUTING
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(FLOW_SCRIPTS)/supply_connect.tcl

if { ![design_is_routed] } {
  error "ECO left unrouted nets"
}

eco_extract after
eco_report "after"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
