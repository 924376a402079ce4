# Trial aid, not a check and not part of the flow: how much cell area
# OpenROAD's power recovery (downsizing on paths with slack) frees on the
# ECO's last routed database, and at what timing, in an ECO-style session
# (flow/eco_common.tcl) on its slow and fast extraction. Nothing is routed
# or written back. Run 32's figures are in runs/020.
#
# Run from the repository root, with the flow's variables as the ECO sets
# them (flow.mk, ECO_ORFS), in a variant folder of its own, for example:
#   env TRIAL_PERCENT=30 ECO_SOURCE=$PWD/build/flow/results/ihp-sg13g2/boonville_shp/eco \
#     ECO_MODE= ECO_FULL_CAPACITY=1 ECO_SIZE_ONLY=1 ECO_SETUP_MARGIN=0.1 \
#     ECO_TEST_SETUP_MARGIN=0.3 ECO_ELECTRICAL_MARGIN=10 ECO_ANTENNA_MARGIN=40 \
#     ECO_CLOCK_SLEW=0.17 ECO_BAR_PITCH=100 ECO_BAR_WIDTH=4 \
#     ECO_PLAN=$PWD/build/flow/objects/ihp-sg13g2/boonville_shp/base/floorplan_plan.tcl \
#     make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
#     NUM_CORES=2 FLOW_VARIANT=trial_area30 run \
#     RUN_SCRIPT=$PWD/scripts/area_recovery_trial.tcl RUN_LOG_NAME_STEM=trial
set eco_input $::env(ECO_SOURCE)/5_route.odb
source $::env(FLOW_SCRIPTS)/eco_common.tcl
extract_corners trial
read_corners trial
read_mode func
eco_report "trial before, func"

# Cell area as check-targets counts it: fill, decap and macros aside
proc cell_area {} {
  set total 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || [regexp {^sg13g2_(fill|decap)_} [$m getName]]} { continue }
    set total [expr {$total + double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
  }
  return $total
}
puts "TRIAL cell area before [format %.1f [cell_area]] um2"
hold_resizer_to_steiner_trees
repair_timing -recover_power $::env(TRIAL_PERCENT) -setup_margin 0.15 -verbose
puts "TRIAL cell area after [format %.1f [cell_area]] um2"
eco_report "trial after recovery, func"
