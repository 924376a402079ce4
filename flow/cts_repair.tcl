# MACRO CLOCK PINS
# Each macro's clock pins get a buffer of their own, on the net that feeds the
# leaf buffer of its capture register, so that the macro and the register see
# the same arrival. The leaf clusters stay within the fanout limit of 8.
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]
foreach name $::macro_clock_pins {
  set macro [$block findInst $name]
  set wrapper [string range $name 0 end-[string length .u_macro]]
  set leaf_net NULL
  foreach inst [$block getInsts] {
    if {[string match "${wrapper}.dout*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      set leaf_net [[$inst findITerm CLK] getNet]
      break
    }
  }
  if {$leaf_net eq "NULL"} {
    utl::error FLW 942 "No clocked capture register found for $name"
  }
  set leaf_buffer NULL
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "NULL" || ![string match sg13g2_buf_* [[$leaf_buffer getMaster] getName]]} {
    utl::error FLW 943 "The capture register of $name has no leaf buffer"
  }
  set parent_net [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block $clock_buffer "macro_clock_buffer_[string map {. _} $wrapper]"]
  set net [odb::dbNet_create $block "macro_clock_[string map {. _} $wrapper]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm X] connect $net
  [$macro findITerm A_CLK] connect $net
  [$macro findITerm A_BIST_CLK] connect $net
  set box [[$macro findITerm A_CLK] getBBox]
  $buffer setLocation [$box xMin] [lindex [$leaf_buffer getLocation] 1]
  $buffer setPlacementStatus PLACED
}
utl::info FLW 944 "Drove [llength $::macro_clock_pins] macro clock pins from their capture registers' branches"

# FANOUT OF THE LOCAL TREES
# Under the designed top, the stock builder's first level drove 16 or 17
# loads under 46 of the 133 taps (run 24), over the Liberty fanout limit of
# 8. Those drivers are cloned and their loads split by location, so that no
# sink gains a stage (clock_split.tcl, as in the ECO).
if {$::env(CLOCK_TOP)} {
  source $::env(FLOW_SCRIPTS)/clock_split.tcl
  utl::info FLW 945 "Clock nets over the fanout limit split: [eco_split_clock_nets clock_top_split]"
}

detailed_placement

# LOCAL TREE BALANCE
# The rule goes on first, because the placement estimate of a net under the
# rule has a lower resistance (0.283 against 0.328 ns at the root repeater),
# and the balance must time the wires that the clock check times.
if {$::env(CLOCK_TOP)} {
  clock_top::apply_rule
  clock_top::balance
  detailed_placement
}

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
# The clock gate copies spread each gate's enable and scan-enable nets over
# the block, so those nets are buffered before timing repair.
if {$::env(CLOCK_TOP)} {
  repair_design_helper
}
repair_timing_helper
detailed_placement
global_connect

# TRUNK RULE
# Again for the nets of the delay chains
if {$::env(CLOCK_TOP)} {
  clock_top::apply_rule
}
