# Trial aid, not part of the flow: an area recovery round on the ECO's last
# routed database, run by scripts/area_recovery_round_trial.sh in place of
# eco_func.tcl, so that the test-mode sessions, the route and the antenna
# repair are the ECO's own. Run 32's figures are in runs/020.
set eco_input $::env(OBJECTS_DIR)/eco_base.odb
source $::env(FLOW_SCRIPTS)/eco_common.tcl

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

read_base
read_corners base
read_mode func
eco_report "before area recovery, func"
puts "AREA cell area before [format %.1f [cell_area]] um2"
remove_fillers
hold_resizer_to_steiner_trees
set ::env(SLEW_MARGIN) $::env(ECO_ELECTRICAL_MARGIN)
set ::env(CAP_MARGIN) $::env(ECO_ELECTRICAL_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
repair_design_helper
repair_timing -recover_power $::env(TRIAL_PERCENT) -setup_margin 0.15 -verbose
puts "AREA cell area after recovery [format %.1f [cell_area]] um2"
eco_legalise "area, after recovery"
eco_report "after recovery, func"
# The recovery leaves pins within the electrical margin: repair them as the
# sizing rounds do, then setup by sizing and hold.
repair_design_helper
size_slew_drivers "area, after recovery"
eco_legalise "area, after electrical repair"
repair_timing_helper -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing_helper -hold
eco_legalise "area, after timing repair"
eco_report "after func repair, func"
puts "AREA cell area final [format %.1f [cell_area]] um2"
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow
write_db $::env(OBJECTS_DIR)/eco_func.odb
