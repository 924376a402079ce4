set eco_input $::env(OBJECTS_DIR)/eco_shift.odb
source $::env(FLOW_SCRIPTS)/eco_common.tcl
read_base

# CLOCK NETS OVER THE FANOUT LIMIT
# Split in the functional session (eco_split_clock_nets, eco_common.tcl);
# called again here, where it finds none, in case a later session made one.
eco_split_clock_nets eco_clock_split_route
global_connect

# ROUTING LAYERS
# Same layers as route_layers.tcl and macro_layers.tcl. A round named in
# ECO_FULL_CAPACITY_ROUNDS (flow.mk) routes its changes with each layer's
# full capacity, the others with the base route's adjustments: with the
# adjustments, the incremental route left the touched nets only detours
# through the crowded channels (run 21's second round: -1.641 ns with them,
# -0.797 ns without, from the same repaired database).
set adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.05 Metal5 0.1 TopMetal1 0.1}
if {$::env(ECO_FULL_CAPACITY)} {
  set adjustments {Metal2 0 Metal3 0 Metal4 0 Metal5 0 TopMetal1 0}
}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
source $::env(FLOW_SCRIPTS)/macro_layers.tcl

# SUPPLY GRID ADDITIONS
# Additions to the grid (grid_bars.tcl, grid_rails.tcl): the edge jumpers of the straps
# over the north macro row, which pdn_edges.tcl missed, and Metal5 bars
# across the core for the east-west current, VDD and VSS each every
# ECO_BAR_PITCH um, half a pitch apart. Signal nets with shapes or vias on
# the same layer within 0.6 um of an added shape lose their wires and are
# routed again below.
source $::env(ECO_PLAN)
source $::env(FLOW_SCRIPTS)/grid_bars.tcl
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set bar_pitch $::env(ECO_BAR_PITCH)
set bar_width $::env(ECO_BAR_WIDTH)
set grid_boxes [add_strap_jumpers]
foreach bar [concat [add_grid_bars VDD [expr {$bar_pitch / 2.0}] $bar_pitch $bar_width] \
    [add_grid_bars VSS $bar_pitch $bar_pitch $bar_width]] {
  lappend grid_boxes [list $metal5 {*}$bar]
}

# The floorplan joined a strap that spans the core to the north bars only,
# so the south bars fed the core through the straps cut by the inner rows
# alone (grid_rails.tcl)
source $::env(FLOW_SCRIPTS)/grid_rails.tcl
set grid_boxes [concat $grid_boxes [add_strap_end_joins]]

proc nets_near_boxes { block boxes margin } {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set near 0
    while {!$near && [$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$shape getTechLayer]]
        }
        foreach box $boxes {
          lassign $box layer x1 y1 x2 y2
          if {$layer ni $layers} { continue }
          if {[$shape xMax] + $margin > $x1 && [$shape xMin] - $margin < $x2
              && [$shape yMax] + $margin > $y1 && [$shape yMin] - $margin < $y2} {
            set near 1
            break
          }
        }
        if {$near} { break }
      }
    }
    if {$near} { lappend found $net }
  }
  return $found
}
set bar_nets [nets_near_boxes $block $grid_boxes [expr {round(0.6 * [$tech getDbUnitsPerMicron])}]]
puts "ECO grid: [llength $grid_boxes] shapes added, [llength $bar_nets] signal nets near them routed again"

# INCREMENTAL GLOBAL ROUTE
# The repair sessions wrote their nets to the database, where the global
# router of this session finds them at -start_incremental as they are: a new
# net then has no route, and one whose pins changed keeps its old guides, and
# neither is routed again, since their pins did not move inside the
# incremental window. Run 18's first ECO left 176 new nets without wires so.
# The pins of every changed net are therefore taken off before the
# incremental window opens and connected again inside it, which the router
# counts as a change of pins (a test on run 18's shift database: 607 nets
# without guides before, none after). The base guides are read first, so
# that the router counts the routes of unchanged nets as used capacity.
proc write_guides_from_db { block path } {
  set output [open $path w]
  foreach net [$block getNets] {
    set guides [$net getGuides]
    if {![llength $guides]} { continue }
    puts $output [$net getName]
    puts $output "("
    foreach guide $guides {
      set box [$guide getBox]
      puts $output "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $output ")"
  }
  close $output
}

proc reroute_nets_open { nets } {
  set saved {}
  foreach net $nets {
    set iterms [$net getITerms]
    lappend saved [list $net $iterms]
    foreach iterm $iterms { $iterm disconnect }
  }
  global_route -start_incremental
  foreach pair $saved {
    lassign $pair net iterms
    foreach iterm $iterms { $iterm connect $net }
  }
}

write_guides_from_db $block $::env(OBJECTS_DIR)/eco_base.guide
read_guides $::env(OBJECTS_DIR)/eco_base.guide
set reroute [dict create]
foreach net [concat [changed_nets] $bar_nets] {
  dict set reroute [$net getName] $net
}
reroute_nets_open [dict values $reroute]

# LEGALISATION
# Cells of the base database with their master unchanged are locked, so that
# only new and resized cells move. The partial placement blockages (the pin
# strips, the channel middles and the inner-row gaps, at 30 to 50% density)
# shaped global placement; the detailed placer takes them as hard, and with
# them in place run 18's ECO moved 237 new or resized cells more than 20 um
# and 62 more than 100 um (a buffer for an SRAM's BIST data 255 um from its
# pins: -8.8 ns after routing). They are removed first; a test on run 18's
# shift database then moved 79 cells more than 20 um, none more than 46 um.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_master $name]} { continue }
  if {[dict get $base_master $name] ne [[$inst getMaster] getName]} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# WIRES TO ROUTE AGAIN
# Nets of new, resized or moved cells and nets whose pins changed
set changed_insts 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_master $name]
      && [dict get $base_master $name] eq [[$inst getMaster] getName]
      && [dict get $base_location $name] eq [$inst getLocation]} {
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
foreach net [dict values $reroute] {
  dict set touched [$net getName] $net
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
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# ANTENNA REPAIR
# The diodes' nets are routed again globally, on a grid that is still
# overflowing as in the base variant, and without -allow_congestion the
# detailed router refused those guides (DRT-0352).
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr antenna_rounds
}

# MARGIN ON THE CUMULATIVE RATIO
# The kit's per-layer deck (make antenna-strict), with only diodes joined
# below the collecting layer counted, found gates over the limit of 200 on
# nets that the router's check passed: on run 23's final GDS a flop's D pin
# at 200.94 where the router read 199.99 on Metal3, another flop's gate at
# 200.94 on its scan input's net, and two gates inside
# the SRAMs at 203.03 and 244.60 where the router read 192.85 and 175.33 on
# Metal3 at their pins. The deck counts the SRAM's own wires from the pin to
# its gates, which the abstract's gate area leaves out. repair_antennas
# -ratio_margin scales only the partial ratio (PAR), which the kit's rules
# set on the vias alone, so on the metal layers it changed nothing. Here the
# metal layers' cumulative limit (CAR) is lowered by ECO_ANTENNA_MARGIN
# percent for the repair and restored after it; the via's partial limit
# takes the same margin. On run 23's final database a margin of 40% found
# 477 nets (10%: 76), among them the nets of all four gates above.
set car_rules {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} { continue }
  set rule [$layer getDefaultAntennaRule]
  if {[$rule getCAR] > 0} { lappend car_rules $rule [$rule getCAR] }
}
proc scale_car_rules { rules factor } {
  foreach {rule car} $rules { $rule setCAR [expr {$car * $factor}] }
}
scale_car_rules $car_rules [expr {1.0 - $::env(ECO_ANTENNA_MARGIN) / 100.0}]
set margin_rounds 0
while { [check_antennas] && $margin_rounds < 3 } {
  repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN) -allow_congestion
  detailed_route {*}$route_args
  incr margin_rounds
}
set margin_left [check_antennas]
scale_car_rules $car_rules 1.0
puts "ECO antenna margin: $::env(ECO_ANTENNA_MARGIN)% on the cumulative ratio,\
 $margin_rounds repair rounds, $margin_left nets left inside the margin"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(FLOW_SCRIPTS)/supply_connect.tcl

# NETS LEFT WITHOUT WIRES
# Run 18's first ECO ended with unrouted nets after a clean detailed route, so
# any signal net that still has no wire is routed again, globally and in
# detail, before the check.
proc unrouted_nets { block } {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} { lappend found $net }
  }
  return $found
}
set unrouted [unrouted_nets $block]
if {[llength $unrouted]} {
  puts "ECO nets without wires after the detailed route: [llength $unrouted],\
 first [lmap net [lrange $unrouted 0 9] { $net getName }]"
  remove_fillers
  reroute_nets_open $unrouted
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_unrouted.rpt
  detailed_route {*}$route_args
  filler_placement $::env(FILL_CELLS)
  check_placement
  source $::env(FLOW_SCRIPTS)/supply_connect.tcl
}

if { ![design_is_routed -verbose] } {
  write_db $::env(OBJECTS_DIR)/eco_route_failed.odb
  error "ECO left unrouted nets"
}

# The extractor rewrites the wires in its own order (see eco.tcl), so the
# database is written before the extraction. The flow's own constraints
# (functional mode, test pins free) are those that the base variant wrote.
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_SOURCE)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc

# TIMING AFTER
# Only the functional mode is timed here. The test modes are timed after
# routing by sign-off alone.
extract_corners route
read_corners route
read_mode func
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area
eco_report "after, func"
