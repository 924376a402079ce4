# GLOBAL-ROUTE TIMING PROBE (a trial tool, not part of the flow or its checks)
# Times a tree-stage or global-route database in the functional mode on the
# placement estimate and on a fresh global route with the flow's layer
# settings (route_layers.tcl), and with GRTX_STEP=repair also repairs it on
# the global routes with the flow's constraints and writes GRTX_OUT. Run in
# the ORFS environment, for example:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=$PWD/build/flow FLOW_VARIANT=probe NUM_CORES=3 CLOCK_TOP=0 \
#     run RUN_SCRIPT=$PWD/scripts/grt_timing.tcl RUN_LOG_NAME_STEM=probe \
#     GRTX_STEP=measure GRTX_ODB=.../4_cts.odb GRTX_DIR=... GRTX_LABEL=base
# GRTX_SDC names a constraint file to read instead of the functional mode.
# A database that already has its SRAM diodes (5_1_grt.odb) takes
# GRTX_NODIODES=1, so that macro_diodes.tcl does not place them again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GRTX_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set flow_scripts $::env(FLOW_SCRIPTS)
if {[info exists ::env(GRTX_NODIODES)] && $::env(GRTX_NODIODES)} {
  set scripts [file join $::env(GRTX_DIR) nodiodes]
  file mkdir $scripts
  file delete -force [file join $scripts macro_layers.tcl]
  file link -symbolic [file join $scripts macro_layers.tcl] [file join $flow_scripts macro_layers.tcl]
  set stream [open [file join $scripts macro_diodes.tcl] w]
  puts $stream "# the database already has its SRAM diodes"
  close $stream
  set ::env(FLOW_SCRIPTS) $scripts
}
source $flow_scripts/route_layers.tcl
set ::env(FLOW_SCRIPTS) $flow_scripts
if {[info exists ::env(GRTX_SDC)]} {
  read_sdc $::env(GRTX_SDC)
} else {
  set ::clock_tree_built 1
  source constraints/func.sdc
}
set_propagated_clock [all_clocks]

proc grtx_report { label } {
  set figures {}
  foreach corner {slow fast} {
    lappend figures "$corner setup WNS [format %.3f [worst_slack -corner $corner -max]] TNS [format %.1f [total_negative_slack -corner $corner -max]],\
 hold WNS [format %.3f [worst_slack -corner $corner -min]] TNS [format %.2f [total_negative_slack -corner $corner -min]]"
  }
  puts "GRTX $label: [join $figures {; }]; [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] cap"
}

estimate_parasitics -placement
grtx_report "placement estimate"
set start [clock seconds]
global_route -congestion_report_file $::env(GRTX_DIR)/congestion.rpt -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
puts "GRTX global route [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
grtx_report "global route"
report_checks -path_delay max -fields {cap slew fanout} -format full_clock_expanded > $::env(GRTX_DIR)/$::env(GRTX_LABEL)_worst.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $::env(GRTX_DIR)/$::env(GRTX_LABEL)_ends.rpt

if {$::env(GRTX_STEP) eq "repair"} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set start [clock seconds]
  repair_design -verbose -match_cell_footprint
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  puts "GRTX repair_design and incremental route [expr {[clock seconds] - $start}] s"
  estimate_parasitics -global_routing
  grtx_report "after repair_design"
  set start [clock seconds]
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  puts "GRTX repair_timing and incremental route [expr {[clock seconds] - $start}] s"
  estimate_parasitics -global_routing
  grtx_report "after repair_timing"
  write_db $::env(GRTX_OUT)
}
