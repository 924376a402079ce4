# LOADING
# Each ECO session reads the database named by eco_input, set before this
# file is sourced.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_input
source $::env(PLATFORM_DIR)/setRC.tcl
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# The estimator sorts its layers only in a full estimate, and estimating a
# single net without that crashed (EstimateParasitics::computeAverageCutResistance).
# The SPEF files read later replace this estimate.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
estimate_parasitics -placement

# PARASITICS
# Sign-off extracts with the kit's OpenRCX rules and the technology LEF's via
# resistances, as here, and then scales every capacitance by 1.12 at the slow
# corner and by 0.88 at the fast corner (the C_UNIT of its SPEF files). The
# same scaling is applied here. With one unscaled SPEF for both corners, the
# flow's final report read -1.05 ns of slow-corner setup on run 17 where
# sign-off read -1.67 ns.
set capacitance_scale {slow 1.12 fast 0.88}

proc scale_spef { source target scale } {
  set input [open $source]
  set output [open $target w]
  set scaled 0
  for {set line_number 0} {$line_number < 40 && [gets $input line] >= 0} {incr line_number} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [expr {$value * $scale}] $unit"
      set scaled 1
      break
    }
    puts $output $line
  }
  if {!$scaled} {
    close $input
    close $output
    error "No *C_UNIT line in the header of $source"
  }
  fcopy $input $output
  close $input
  close $output
}

proc extract_corners { label } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/eco_$label.spef
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  foreach {corner scale} $::capacitance_scale {
    scale_spef $spef $::env(OBJECTS_DIR)/eco_${label}_$corner.spef $scale
  }
  file delete $spef
}

proc read_corners { label } {
  foreach {corner scale} $::capacitance_scale {
    set spef $::env(OBJECTS_DIR)/eco_${label}_$corner.spef
    if {![file exists $spef]} {
      error "Missing $spef, written by an earlier ECO session"
    }
    read_spef -corner $corner $spef
  }
}

# BASE DATABASE
# The routed database that the ECO started from, read into a database of its
# own: each net's pins and each instance's master and location, for finding
# what the ECO sessions changed.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc read_base {} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $::env(ECO_SOURCE)/5_route.odb
  set base_block [[$database getChip] getBlock]
  set ::base_pins [dict create]
  foreach net [$base_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    dict set ::base_pins [$net getName] [net_pins $net]
  }
  set ::base_master [dict create]
  set ::base_location [dict create]
  foreach inst [$base_block getInsts] {
    dict set ::base_master [$inst getName] [[$inst getMaster] getName]
    dict set ::base_location [$inst getName] [$inst getLocation]
  }
  odb::dbDatabase_destroy $database
}

proc changed_nets {} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set name [$net getName]
    if {![dict exists $::base_pins $name] || [dict get $::base_pins $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Nets whose pins changed since the base database have no fitting SPEF entry
# and are estimated from their Steiner trees.
proc estimate_changed_nets {} {
  set estimated 0
  foreach net [changed_nets] {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} { continue }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
  return $estimated
}

# MODES
# Each mode is timed as sign-off times it: the mode's SDC from the repository
# root with the tree built (port budgets count from the registers' clock
# arrival), test pins held by the mode's own case analysis, clocks propagated.
proc read_mode { mode } {
  set free_test_pins [expr {[info exists ::env(FREE_TEST_PINS)] ? $::env(FREE_TEST_PINS) : ""}]
  unset -nocomplain ::env(FREE_TEST_PINS)
  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(PROJECT_ROOT)
  source constraints/$mode.sdc
  cd $here
  if {$free_test_pins ne ""} {
    set ::env(FREE_TEST_PINS) $free_test_pins
  }
  set_propagated_clock [all_clocks]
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
  puts "ECO $label: [sta::max_slew_violation_count] slew and\
 [sta::max_capacitance_violation_count] capacitance violations"
}

# The resizer builds its buffer trees from global routes once every net has
# wires, and the routes rebuilt from the base database's guides miss pins on
# some nets (RSZ-0074). It is held to Steiner trees during the repairs: the
# nets it changes are estimated, the others keep their extracted parasitics.
proc hold_resizer_to_steiner_trees {} {
  est::set_parasitics_src placement
  rename design_is_routed eco_design_is_routed
  proc design_is_routed { args } { return 0 }
}
