#!/bin/bash
# Trial aid, not part of the flow: one ECO round on the ECO variant's routed
# database with scripts/area_recovery_round_trial.tcl in place of
# eco_func.tcl, into the variant folder trial_round. The sessions and the
# settings are those of a sizing round at full capacity (flow/flow.mk, eco).
# Usage, from the repository root after make gds:
#   TRIAL_PERCENT=50 NUM_CORES=12 scripts/area_recovery_round_trial.sh
set -e
cd "$(dirname "$0")/.."
B=$PWD/build/flow
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
variant=trial_round
rm -rf $B/results/ihp-sg13g2/boonville_shp/$variant $B/objects/ihp-sg13g2/boonville_shp/$variant $B/logs/ihp-sg13g2/boonville_shp/$variant
mkdir -p $B/results/ihp-sg13g2/boonville_shp/$variant
for session in base split func capture shift route after_capture after_shift; do
  script=$PWD/flow/eco_$session.tcl; mode=
  case $session in base) script=$PWD/flow/eco.tcl;; func) script=$PWD/scripts/area_recovery_round_trial.tcl;;
    capture|shift) script=$PWD/flow/eco_test.tcl; mode=$session;;
    after_*) script=$PWD/flow/eco_after.tcl; mode=${session#after_};; esac
  env TRIAL_PERCENT=${TRIAL_PERCENT:-50} ECO_SOURCE=$B/results/ihp-sg13g2/boonville_shp/eco ECO_MODE=$mode \
    ECO_FULL_CAPACITY=1 ECO_SIZE_ONLY=1 ECO_SETUP_MARGIN=0.1 ECO_TEST_SETUP_MARGIN=0.3 ECO_ELECTRICAL_MARGIN=10 \
    ECO_ANTENNA_MARGIN=40 ECO_CLOCK_SLEW=0.17 ECO_BAR_PITCH=100 ECO_BAR_WIDTH=4 \
    ECO_PLAN=$B/objects/ihp-sg13g2/boonville_shp/base/floorplan_plan.tcl CLOCK_TOP=0 GRT_REPAIR=1 \
    make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$B \
    NUM_CORES=${NUM_CORES:-12} FLOW_VARIANT=$variant run RUN_SCRIPT=$script RUN_LOG_NAME_STEM=5_4_eco_$session
done
