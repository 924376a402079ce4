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

# DRIVER SIZING
# repair_design judges a net by its Steiner tree, and a routed net that goes
# round the macro rows is longer than that tree, so the extracted slew and
# load of some nets stay over their limits after it (run 18's functional
# repair left 124 slew and 5 capacitance pins at the slow corner, worst
# 4.18 ns at _157665_/B1). The driver of each such net is swapped for the
# next larger cell of its family, keeping the extracted parasitics, until the
# net passes; where the family has no larger cell, a buffer takes over the
# net. Cells in DONT_USE_CELLS and dont-touch instances are left as they are.
proc eco_dont_use { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc eco_larger_master { master } {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} { return "" }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[string first "${family}_" $name] != 0} { continue }
      set suffix [string range $name [string length "${family}_"] end]
      if {![string is digit -strict $suffix] || $suffix <= $drive} { continue }
      if {[eco_dont_use $name]} { continue }
      if {$best eq "" || $suffix < $best_drive} {
        set best $candidate
        set best_drive $suffix
      }
    }
  }
  return $best
}

proc eco_driver_of { block pin_name } {
  set slash [string last / $pin_name]
  if {$slash < 0} { return "" }
  # OpenSTA writes the brackets of flat register names escaped; the
  # database may hold them either way
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst "NULL"
  foreach candidate [list $inst_name [string map {\\ {}} $inst_name] \
      [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { break }
  }
  if {$inst eq "NULL"} {
    puts "ECO: no instance found for pin $pin_name"
    return ""
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { return "" }
  if {[$iterm isOutputSignal]} { return $inst }
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

# Swaps each instance for its next larger cell; returns how many it swapped.
proc eco_upsize { insts } {
  set swapped 0
  foreach inst $insts {
    if {[$inst isDoNotTouch]} { continue }
    set larger [eco_larger_master [$inst getMaster]]
    if {$larger eq ""} { continue }
    $inst swapMaster $larger
    incr swapped
  }
  return $swapped
}

proc eco_violating_pins { corner } {
  set report $::env(OBJECTS_DIR)/eco_violators.rpt
  report_check_types -max_slew -max_capacitance -violators -corner $corner > $report
  set input [open $report]
  set pins {}
  while {[gets $input line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $input
  file delete $report
  return [lsort -unique $pins]
}

# A driver that has no larger cell (sg13g2_o21ai_1 and a22oi_1 have none:
# on run 18 they were most of the drivers left) gets a buffer beside it that
# takes over its net, which the next round may size up in turn.
set ::eco_slew_buffers 0
proc eco_buffer_driver { inst } {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set name "eco_slew_$::eco_slew_buffers"
    insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] \
      -net [get_nets [$net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    incr ::eco_slew_buffers
    return 1
  }
  return 0
}

proc size_slew_drivers { label } {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 5} {incr round} {
    set drivers [dict create]
    foreach pin [eco_violating_pins slow] {
      set inst [eco_driver_of $block $pin]
      if {$inst ne ""} { dict set drivers [$inst getName] $inst }
    }
    set swapped 0
    set buffered 0
    dict for {name inst} $drivers {
      if {[$inst isDoNotTouch]} { continue }
      if {[eco_larger_master [$inst getMaster]] ne ""} {
        incr swapped [eco_upsize [list $inst]]
      } elseif {![string match eco_slew_* $name]} {
        incr buffered [eco_buffer_driver $inst]
      }
    }
    puts "ECO $label: driver sizing round $round, [dict size $drivers] drivers of\
 violating nets, $swapped swapped for a larger cell, $buffered given a buffer"
    if {$swapped + $buffered == 0} {
      dict for {name inst} $drivers {
        puts "ECO $label: left at [[$inst getMaster] getName]: $name"
      }
      break
    }
  }
}

# CLOCK LEAF DRIVERS
# Sign-off limits the clock slew at register clock pins at the typical
# corner (150 ps), which the ECO does not load. On run 18 the worst pin read
# 305.6 ps there and 395.5 ps at the slow corner (a ratio of 0.773), so the
# slow-corner threshold here, ECO_CLOCK_SLEW (0.17 ns), stands for 131 ps at
# the typical corner. The driver of each leaf net with a clock pin over it is
# swapped for the next larger buffer; repair_design leaves clock nets alone.
proc size_clock_leaf_drivers { label } {
  set block [ord::get_db_block]
  set threshold $::env(ECO_CLOCK_SLEW)
  for {set round 1} {$round <= 2} {incr round} {
    set drivers [dict create]
    set over 0
    foreach pin [get_pins -hierarchical */CLK] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $threshold} { continue }
      incr over
      set inst [eco_driver_of $block [get_full_name $pin]]
      if {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        dict set drivers [$inst getName] $inst
      }
    }
    set swapped [eco_upsize [dict values $drivers]]
    puts "ECO $label: clock leaf round $round, $over clock pins over $threshold ns at the\
 slow corner, $swapped of [dict size $drivers] leaf buffers swapped for a larger one"
    if {$swapped == 0} { break }
  }
}
