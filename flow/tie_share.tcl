# TIE CELL SHARING ON THE ECO'S ROUTED DATABASE
# The floorplan's repair_tie_fanout gives every constant pin a tie cell of its
# own. A flop without a reset maps to the kit's resettable scan flop with
# RESET_B tied high, so run 32's final database held 8,118 tie-high cells of
# 7.26 um2 each, one per pin (6,310 of them on a flop's or latch's RESET_B).
# The ECO then adds its antenna diodes and hold delay cells, and run 32's
# final database read 53.05% utilisation against the specification's band of
# 52% within one point.
#
# This session joins a tie cell's load to a nearby tie cell and removes the
# first, on the ECO's last routed database, and routes the changed nets
# incrementally. A tie cell keeps at most TIE_SHARE_FANOUT loads, and a load
# moves only to a tie cell whose centre lies within TIE_SHARE_DISTANCE um
# (Manhattan) of the load pin. Only ties with a single standard-cell load and
# no port are touched; the ties on the SRAM pins stay, since the macro diode
# rule (macro_diodes.tcl) counts on each tie's diffusion. Pairs are taken
# shortest first, in name order on a tie.
#
# A tie net is a constant: no timing arc starts at a tie cell, so the joined
# nets change no path's delay; only the coupling of their new wires to
# neighbouring nets does, which the extraction below times.
set eco_input $::env(ECO_SOURCE)/5_route.odb
source $::env(FLOW_SCRIPTS)/eco_common.tcl
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

report_design_area

# CANDIDATES
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} { continue }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "NULL"} { continue }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { continue }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { continue }
  set load [lindex $loads 0]
  if {[[[$load getInst] getMaster] isBlock]} { continue }
  lassign [$load getAvgXY] found load_x load_y
  if {!$found} { continue }
  set box [$inst getBBox]
  dict set ties [$inst getName] [list $inst $net $load \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $load_x $load_y]
}

# PAIRS, shortest first
set reach [expr {round($::env(TIE_SHARE_DISTANCE) * $dbu)}]
set bucket_size $reach
set buckets [dict create]
dict for {name tie} $ties {
  lassign $tie inst net load x y
  dict lappend buckets "[expr {$x / $bucket_size}],[expr {$y / $bucket_size}]" $name
}
set pairs {}
dict for {name tie} $ties {
  lassign $tie inst net load x y load_x load_y
  set bx [expr {$load_x / $bucket_size}]
  set by [expr {$load_y / $bucket_size}]
  for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
    for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
      if {![dict exists $buckets "$i,$j"]} { continue }
      foreach other [dict get $buckets "$i,$j"] {
        if {$other eq $name} { continue }
        lassign [lrange [dict get $ties $other] 3 4] ox oy
        set distance [expr {abs($ox - $load_x) + abs($oy - $load_y)}]
        if {$distance <= $reach} { lappend pairs [list $distance $name $other] }
      }
    }
  }
}
set pairs [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 $pairs]]]
set removed [dict create]
set loads_of [dict create]
set wire 0
foreach pair $pairs {
  lassign $pair distance name keeper
  if {[dict exists $removed $name] || [dict exists $loads_of $name] || [dict exists $removed $keeper]} { continue }
  set loads [expr {[dict exists $loads_of $keeper] ? [dict get $loads_of $keeper] : 1}]
  if {$loads >= $::env(TIE_SHARE_FANOUT)} { continue }
  dict set loads_of $keeper [expr {$loads + 1}]
  dict set removed $name $keeper
  incr wire $distance
}

# EDITS
set keeper_nets [dict create]
dict for {name keeper} $removed {
  lassign [dict get $ties $name] inst net load
  set keeper_net [lindex [dict get $ties $keeper] 1]
  $load disconnect
  $load connect $keeper_net
  dict set keeper_nets [$keeper_net getName] $keeper_net
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
}
puts [format "TIES: %d candidates, %d removed, %d tie cells keep shared loads, %.0f um of new\
 wire on the Manhattan estimate" [dict size $ties] [dict size $removed] [dict size $keeper_nets] \
  [expr {$wire / double($dbu)}]]
report_design_area

# ROUTING
# As the ECO's full-capacity rounds (eco_route.tcl): the same layers, the
# Metal4 adjustment over the macros, and the base guides read first so that
# the router counts unchanged routes as used. The changed nets' pins are
# taken off before the incremental window opens and connected again inside
# it, so that the router routes them again (see eco_route.tcl).
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
source $::env(FLOW_SCRIPTS)/macro_layers.tcl
set guides [open $::env(OBJECTS_DIR)/tie_base.guide w]
foreach net [$block getNets] {
  set net_guides [$net getGuides]
  if {![llength $net_guides]} { continue }
  puts $guides [$net getName]
  puts $guides "("
  foreach guide $net_guides {
    set box [$guide getBox]
    puts $guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $guides ")"
}
close $guides
read_guides $::env(OBJECTS_DIR)/tie_base.guide
set saved {}
dict for {name net} $keeper_nets {
  set iterms [$net getITerms]
  lappend saved [list $net $iterms]
  foreach iterm $iterms { $iterm disconnect }
}
global_route -start_incremental
foreach entry $saved {
  lassign $entry net iterms
  foreach iterm $iterms { $iterm connect $net }
}
dict for {name net} $keeper_nets {
  set net_wire [$net getWire]
  if {$net_wire ne "NULL"} { odb::dbWire_destroy $net_wire }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_ties.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_ties_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# The kit's limits, then the ECO's margin on the metal layers' cumulative
# ratio (ECO_ANTENNA_MARGIN, see eco_route.tcl), as after each ECO route.
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr antenna_rounds
}
set car_rules {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} { continue }
  set rule [$layer getDefaultAntennaRule]
  if {[$rule getCAR] > 0} { lappend car_rules $rule [$rule getCAR] }
}
foreach {rule car} $car_rules { $rule setCAR [expr {$car * (1.0 - $::env(ECO_ANTENNA_MARGIN) / 100.0)}] }
set margin_rounds 0
while { [check_antennas] && $margin_rounds < 3 } {
  repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN) -allow_congestion
  detailed_route {*}$route_args
  incr margin_rounds
}
set margin_left [check_antennas]
foreach {rule car} $car_rules { $rule setCAR $car }
puts "TIES: antenna repair rounds $antenna_rounds at the kit's limits, $margin_rounds inside the\
 $::env(ECO_ANTENNA_MARGIN)% margin, $margin_left nets left inside the margin"

# FILL AND SUPPLIES
# The removed ties leave gaps in their rows, which the fill cells close.
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(FLOW_SCRIPTS)/supply_connect.tcl

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted || ![design_is_routed -verbose]} {
  write_db $::env(OBJECTS_DIR)/tie_route_failed.odb
  error "Tie sharing left $unrouted signal nets without wires"
}
report_design_area

# The database is written before the extraction (see eco.tcl).
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_SOURCE)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc

# TIMING AFTER (functional mode; eco_after.tcl times the test modes)
extract_corners route
read_corners route
read_mode func
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
eco_report "after ties, func"
