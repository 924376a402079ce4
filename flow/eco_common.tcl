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
source $::env(FLOW_SCRIPTS)/clock_split.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl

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

# The database terminal of a pin named as OpenSTA writes it
proc eco_iterm_of { block pin_name } {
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
  return $iterm
}

proc eco_driver_of { block pin_name } {
  set iterm [eco_iterm_of $block $pin_name]
  if {$iterm eq ""} { return "" }
  if {[$iterm isOutputSignal]} { return [$iterm getInst] }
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

# WEAK NEW BUFFERS
# repair_design buffers with the library's weakest buffer where that meets
# the limits on the Steiner estimate, and the ECO's nets route longer than
# that estimate (run 28's final database: net13704 1,123 um for about
# 550 um, _059503_ 1,327 um for about 510 um). Each round's functional
# repair put such a buffer on the reset tree, which the functional mode does
# not time: in run 30's first trial a new sg13g2_buf_1 drove 0.19 pF there,
# and the capture mode's recovery from rst_n fell from -0.009 ns to
# -0.699 ns; with buf_1 and buf_2 barred, repair_design took
# sg13g2_dlygate4sd3_1 instead (-1.239 ns). So every buffer that this
# session added, other than hold repair's, that is an sg13g2_buf_1, buf_2
# or a delay cell is swapped for an sg13g2_buf_4 right after repair_design.
proc eco_strengthen_new_buffers { label } {
  set stronger [[ord::get_db] findMaster sg13g2_buf_4]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_master $name] || [string match hold* $name]} { continue }
    if {![regexp {^sg13g2_(buf_[12]|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]]} { continue }
    $inst swapMaster $stronger
    incr swapped
  }
  puts "ECO $label: $swapped new weak buffers swapped for sg13g2_buf_4"
}

# ELECTRICAL MARGIN
# A pin counts as violating when its slew or load is within
# ECO_ELECTRICAL_MARGIN percent of its limit, not only over it. Run 28's last
# ECO round read no capacitance violation in its own extraction where
# sign-off's read _139635_/Y at 300.8 fF against 300 fF, and left
# fanout18201/X (sg13g2_buf_2) at 300.06 fF on the reset tree. The report
# lists the worst 2,000 pins of each check, worst first.
proc eco_violating_pins { corner } {
  set report $::env(OBJECTS_DIR)/eco_violators.rpt
  report_check_types -max_slew -max_capacitance -max_count 2000 -corner $corner > $report
  set keep [expr {1.0 - $::env(ECO_ELECTRICAL_MARGIN) / 100.0}]
  set input [open $report]
  set pins {}
  while {[gets $input line] >= 0} {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> pin limit value]
        && $limit > 0 && $value > $limit * $keep} {
      lappend pins $pin
    }
  }
  close $input
  file delete $report
  return [lsort -unique $pins]
}

# A driver that has no larger cell (sg13g2_o21ai_1 and a22oi_1 have none:
# on run 18 they were most of the drivers left) gets a buffer at its output
# pin that takes over its net, which the next round may size up in turn. A
# driver is buffered once per call of size_slew_drivers: in run 30's first
# trial an SRAM data output (limit 60 fF) got a buffer at the macro's origin
# corner, far from the pin, and then one more in each of four rounds.
set ::eco_slew_buffers 0
proc eco_buffer_driver { inst nets } {
  set buffered 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [lsearch -exact $nets [$net getName]] < 0} { continue }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [eco_pin_location $iterm] x y
    set name "eco_slew_$::eco_slew_buffers"
    insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] \
      -net [get_nets [$net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    incr ::eco_slew_buffers
    incr buffered
  }
  return $buffered
}

# The output nets of an instance, by name
proc eco_output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
  }
  return $nets
}

# A buffer or inverter that already has its family's largest drive gains
# nothing from a buffer beside it: in run 28's last round an sg13g2_buf_16
# that drove three SRAM data pins (net13704) was given an sg13g2_buf_4 beside
# it, whose net then routed 1,123 um for a Steiner length of about 550 um
# and left A_DIN[20] of u_mem_chroma_h0_0 and u_mem_win_h0_b2 at 0.736 and
# 0.733 ns against the SRAM's 0.595 ns. Such a net's loads are split in two
# by place, along the longer side of their bounding box, each half behind an
# sg13g2_buf_8 at the load nearest its centre.
set ::eco_split_buffers 0
proc eco_is_buffer { inst } {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc eco_split_loads { inst } {
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
  }
  if {$net eq "" || [llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} { return 0 }
  set sta_net [get_nets [$net getName]]
  set loads {}
  foreach load [get_pins -of_objects $sta_net -filter "direction == input"] {
    lappend loads [list $load {*}[eco_pin_location [sta::sta_to_db_pin $load]]]
  }
  if {[llength $loads] < 2} { return 0 }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {([llength $loads] + 1) / 2}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0]
  foreach members [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set x 0
    set y 0
    foreach member $members {
      set x [expr {$x + [lindex $member 1]}]
      set y [expr {$y + [lindex $member 2]}]
    }
    set count [llength $members]
    lassign [eco_nearest $members [list [expr {$x / $count}] [expr {$y / $count}]]] x y
    set name "eco_split_$::eco_split_buffers"
    insert_buffer -buffer_cell $buffer_cell -load_pins [lmap member $members { lindex $member 0 }] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    incr ::eco_split_buffers
  }
  return 1
}

proc size_slew_drivers { label } {
  set block [ord::get_db_block]
  set done [dict create]
  for {set round 1} {$round <= 5} {incr round} {
    set drivers [dict create]
    set nets [dict create]
    foreach pin [lsort -unique [concat [eco_violating_pins slow] [eco_violating_pins fast]]] {
      set inst [eco_driver_of $block $pin]
      if {$inst eq ""} { continue }
      dict set drivers [$inst getName] $inst
      set iterm [eco_iterm_of $block $pin]
      if {[$iterm getNet] ne "NULL"} { dict lappend nets [$inst getName] [[$iterm getNet] getName] }
    }
    set swapped 0
    set buffered 0
    set split 0
    dict for {name inst} $drivers {
      if {[$inst isDoNotTouch] || [dict exists $done $name]} { continue }
      if {[eco_larger_master [$inst getMaster]] ne ""} {
        incr swapped [eco_upsize [list $inst]]
      } elseif {[eco_is_buffer $inst]} {
        incr split [eco_split_loads $inst]
        dict set done $name 1
      } elseif {![string match eco_slew_* $name]} {
        incr buffered [eco_buffer_driver $inst [dict get $nets $name]]
        dict set done $name 1
      }
    }
    puts "ECO $label: driver sizing round $round, [dict size $drivers] drivers of\
 nets within $::env(ECO_ELECTRICAL_MARGIN)% of a limit, $swapped swapped for a larger cell,\
 $buffered given a buffer, $split with their loads split"
    if {$swapped + $buffered + $split == 0} {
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

# CHANGES SINCE THE BASE DATABASE
# Instances that are new, resized or moved since the base database (read by
# read_base), and every signal net that one of them touches or whose pins
# changed.
proc eco_changed_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_master $name]
        && [dict get $::base_master $name] eq [[$inst getMaster] getName]
        && [dict get $::base_location $name] eq [$inst getLocation]} {
      continue
    }
    lappend found $inst
  }
  return $found
}

proc eco_touched_nets {} {
  set nets [dict create]
  foreach inst [eco_changed_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [changed_nets] {
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

# Estimates every touched net from its Steiner tree; the others keep the
# base extraction.
proc estimate_touched_nets {} {
  set estimated 0
  foreach net [eco_touched_nets] {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} { continue }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
  return $estimated
}

# LEGALISATION INSIDE THE REPAIR SESSIONS
# repair_timing and repair_design place their new cells where the net wants
# them, on top of others, and run 18's ECO legalised them only in the route
# session, after every repair: a chain of 21 new buffers, stacked at one spot
# when the functional repair timed it at +0.103 ns, was spread over about
# 50 um and read -2.52 ns after routing. Each repair step is therefore
# legalised at once and timed again on the legal places. Cells of the base
# database at their own place with their own master are locked, so that only
# new and resized cells move. The partial placement blockages (pin strips,
# channel middles, inner-row gaps) shaped global placement only; the detailed
# placer takes them as hard (run 18: cells moved up to 255 um with them, 45 um
# without), so they are removed first.
proc eco_legalise { label } {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
    }
  }
  set locked {}
  set free [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    set name [$inst getName]
    if {[dict exists $::base_master $name]
        && [dict get $::base_master $name] eq [[$inst getMaster] getName]
        && [dict get $::base_location $name] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      dict set free $name [list $inst [$inst getLocation]]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set worst 0.0
  set worst_name ""
  set over_20 0
  dict for {name entry} $free {
    lassign $entry inst location
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set move [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$move > 20} { incr over_20 }
    if {$move > $worst} {
      set worst $move
      set worst_name $name
    }
  }
  set estimated [estimate_touched_nets]
  puts "ECO $label: legalised [dict size $free] new or resized cells, $over_20 moved more than\
 20 um, worst [format %.1f $worst] um ($worst_name); $estimated touched nets estimated"
}

# REBUFFER CHAINS
# repair_timing can string new rebuffer cells in series on a side path (run
# 18: 21 sg13g2_buf_1 in a row on a gain unit path). New rebuffer cells that
# stand in a series of three or more are removed, named one by one:
# remove_buffers without a matching name removes every buffer, the clock
# tree's too.
proc eco_rebuffer_chains { label } {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_master $name] || ![string match rebuffer* $name]} { continue }
    dict set new $name $inst
  }
  # the new rebuffer that drives each new rebuffer's input, if any
  set upstream [dict create]
  set has_downstream [dict create]
  dict for {name inst} $new {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [dict exists $new [[$other getInst] getName]]} {
          dict set upstream $name [[$other getInst] getName]
          dict set has_downstream [[$other getInst] getName] 1
        }
      }
    }
  }
  # walk each chain from its last cell up to its first
  set remove [dict create]
  set longest 0
  dict for {name inst} $new {
    if {[dict exists $has_downstream $name]} { continue }
    set chain [list $name]
    set cell $name
    while {[dict exists $upstream $cell] && [llength $chain] <= [dict size $new]} {
      set cell [dict get $upstream $cell]
      lappend chain $cell
    }
    if {[llength $chain] > $longest} { set longest [llength $chain] }
    if {[llength $chain] >= 3} {
      foreach cell $chain { dict set remove $cell 1 }
    }
  }
  set names [dict keys $remove]
  puts "ECO $label: [dict size $new] new rebuffer cells, longest series [expr {$longest}],\
 [llength $names] in series of three or more removed"
  if {[llength $names]} {
    set cells [get_cells $names]
    if {[llength $cells] != [llength $names]} {
      error "ECO $label: [llength $names] rebuffer names matched [llength $cells] cells"
    }
    remove_buffers {*}$names
    estimate_touched_nets
  }
  return [llength $names]
}

proc eco_worst_path { label } {
  puts "ECO $label: worst setup path at the slow corner"
  report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -format full_clock_expanded
}

# FANOUT
# repair_design leaves some nets over the Liberty fanout limit of 8 (run 18:
# 8 pins at sign-off, worst 15 loads). The loads of each such net are split
# by location into groups under the limit, each behind a new sg13g2_buf_4 at
# the group's centre.
set ::eco_fanout_buffers 0
proc eco_split_fanout { label } {
  set report $::env(OBJECTS_DIR)/eco_fanout.rpt
  report_check_types -max_fanout -violators > $report
  set input [open $report]
  set drivers {}
  while {[gets $input line] >= 0} {
    if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin limit fanout]} {
      lappend drivers $pin $limit
    }
  }
  close $input
  file delete $report
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0]
  set split 0
  foreach {pin limit} $drivers {
    set driver [get_pins $pin]
    set net [get_nets -of_objects $driver]
    if {[llength $net] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} { continue }
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lappend loads [list $load {*}[eco_pin_location [sta::sta_to_db_pin $load]]]
    }
    set loads [lsort -integer -index 1 $loads]
    set groups [expr {([llength $loads] + $limit - 2) / ($limit - 1)}]
    if {$groups < 2} { continue }
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      if {[llength $members] < 2} { continue }
      set x 0
      set y 0
      foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
      }
      # at the load nearest the centre, which has room close by, unlike a
      # centre that can fall on a macro
      set count [llength $members]
      set centre [list [expr {$x / $count}] [expr {$y / $count}]]
      lassign [eco_nearest $members $centre] x y
      set name "eco_fanout_$::eco_fanout_buffers"
      insert_buffer -buffer_cell $buffer_cell -load_pins [lmap member $members { lindex $member 0 }] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
      incr ::eco_fanout_buffers
    }
    incr split
  }
  puts "ECO $label: [expr {[llength $drivers] / 2}] drivers over the fanout limit, $split split"
}

# CLOCK LEAVES OVER THE SLEW THRESHOLD
# Leaf nets with a clock pin over ECO_CLOCK_SLEW whose driver is already
# sg13g2_buf_8 or larger, to be split by eco_split_clock_nets. Run 18's ECO
# only enlarged leaf drivers, and 17 pins stayed over on leaves that had
# reached sg13g2_buf_16.
proc eco_slow_clock_leaves {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW)} { continue }
    set inst [eco_driver_of $block [get_full_name $pin]]
    if {$inst eq "" || ![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> drive]
        || $drive < 8} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { dict set nets [[$iterm getNet] getName] 1 }
    }
  }
  return [dict keys $nets]
}

# SLOW STAGES ON FAILING PATHS
# A long net under the slew limit (2.5 ns) can still cost a failing path most
# of a cycle: run 21's first ECO left an sg13g2_xnor2_1 driving 0.19 pF at
# 2.42 ns (1.87 ns of delay, -0.22 ns), since the buffering that setup repair
# tried there was a series of rebuffer cells. On the worst paths, each driver
# of a stage slower than the threshold is swapped for a larger cell or, where
# its family has none, given a buffer.
proc size_slow_stages { label threshold } {
  set block [ord::get_db_block]
  set report $::env(OBJECTS_DIR)/eco_slow_stages.rpt
  report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN) -fields {slew} -format full > $report
  set input [open $report]
  set drivers [dict create]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+/\S+)\s+\(\S+\)} $line -> slew pin]
        && $slew > $threshold} {
      set inst [eco_driver_of $block $pin]
      if {$inst ne "" && ![$inst isDoNotTouch]} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  close $input
  file delete $report
  set swapped 0
  set buffered 0
  dict for {name inst} $drivers {
    if {[eco_larger_master [$inst getMaster]] ne ""} {
      incr swapped [eco_upsize [list $inst]]
    } elseif {![string match eco_slew_* $name]} {
      incr buffered [eco_buffer_driver $inst [eco_output_nets $inst]]
    }
  }
  puts "ECO $label: [dict size $drivers] drivers of stages over $threshold ns on failing paths,\
 $swapped swapped for a larger cell, $buffered given a buffer"
}

# Delay cells that hold repair put on paths that now miss setup are swapped
# for a shorter one, sg13g2_dlygate4sd3_1 to sd2 to sd1, while every hold
# path through the cell keeps HOLD_SLACK_MARGIN at both corners. On run 21e
# the worst setup path ran from m_axis_tready through an sd3 cell (0.85 ns)
# into a buffer tree that setup repair had added later.
proc eco_trim_delay_cells { label } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set report $::env(OBJECTS_DIR)/eco_delay_cells.rpt
  report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN) -format full > $report
  set input [open $report]
  set cells [dict create]
  while {[gets $input line] >= 0} {
    if {[regexp {\s(\S+)/X \((sg13g2_dlygate4sd[23]_1)\)} $line -> name master]} {
      dict set cells $name $master
    }
  }
  close $input
  file delete $report
  set order {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
  set margin $::env(HOLD_SLACK_MARGIN)
  set trimmed 0
  dict for {name master} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} { continue }
    set pin [get_pins -quiet $name/X]
    if {[llength $pin] != 1} { continue }
    set kept $master
    foreach shorter [lrange $order [expr {[lsearch $order $master] + 1}] end] {
      $inst swapMaster [$db findMaster $shorter]
      set ok 1
      foreach corner {slow fast} {
        set paths [find_timing_paths -through $pin -path_delay min -corner $corner]
        if {[llength $paths] && [get_property [lindex $paths 0] slack] < $margin} { set ok 0 }
      }
      if {!$ok} {
        $inst swapMaster [$db findMaster $kept]
        break
      }
      set kept $shorter
    }
    if {$kept ne $master} {
      incr trimmed
      puts "ECO $label: delay cell $name $master -> $kept"
    }
  }
  puts "ECO $label: [dict size $cells] delay cells on paths within the setup margin, $trimmed made shorter"
}
