# LOCAL TREE BALANCE ON THE EXTRACTED WIRES (designed tree top)
# Sourced by the ECO sessions (eco_common.tcl). The tree stage balances the
# local trees of the designed top on the placement estimate (clock_top.tcl).
# On run 24's routed and extracted database the trees' mean sink arrivals then
# spread from 1.89 to 2.40 ns at the slow corner: the trees east of the root
# arrived about 0.25 ns after those west of it (the east level-1 net routed
# 1,663 um for 676 um of pin distance, round the chroma column), while the
# sinks inside one tree spread by 20 ps or less in most trees. Neither the
# placement estimate nor the global-route estimate shows that split (on the
# global routes the east half read 20 to 40 ps early). So the ECO measures
# each local tree's mean arrival on the extracted wires and delays the early
# trees by chains of small buffers at their roots, as the tree stage does.
#
# A local tree's root is the first cell behind a tap net (a net driven by a
# clock_top_cell buffer) that is not a delay buffer: a tap buffer or a clock
# gate copy. Its sinks are the pins reached through buffers and inverters.

namespace eval clock_balance {
  variable delay_cell sg13g2_buf_2
  # Used when no chain exists to measure a step on, ns
  variable default_step 0.10
}

proc clock_balance::is_delay {inst} {
  return [string match *_delay_* [$inst getName]]
}

proc clock_balance::tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[tree_sinks [$output getNet]]
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

proc clock_balance::pin_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 980 "No timing pin for clock pin $name"
  }
  return [get_property $pin arrival_max_rise]
}

# Returns {root input_pin output_pin chain_length chain_input_pin} for every
# local tree under the tap nets.
proc clock_balance::roots {} {
  set block [ord::get_db_block]
  set found {}
  foreach driver [$block getInsts] {
    if {![string match clock_top_cell_* [$driver getName]] || [is_delay $driver]} { continue }
    set tap_net [[$driver getFirstOutput] getNet]
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set chain_input "[$inst getName]/[[$iterm getMTerm] getName]"
      set length 0
      # follow a delay chain to its root
      while {[is_delay $inst]} {
        set next ""
        foreach load [[[$inst getFirstOutput] getNet] getITerms] {
          if {![$load isOutputSignal]} { set next $load }
        }
        if {$next eq ""} {
          utl::error FLW 981 "Delay buffer [$inst getName] drives nothing"
        }
        set iterm $next
        set inst [$iterm getInst]
        incr length
      }
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*lgcp_* $master]} {
        set output GCLK
      } elseif {[string match sg13g2_buf_* $master]} {
        set output X
      } else {
        # a register or macro pin straight on a tap net has no tree to delay
        continue
      }
      lappend found [list [$inst getName] [[$iterm getMTerm] getName] $output $length $chain_input]
    }
  }
  return $found
}

# Plans the chains: a list of {root input_pin count}, count negative where
# delay buffers of the tree stage come out. The step is the median delay of
# one chain buffer, measured on the chains that exist. The target is the
# latest mean that every tree can reach, taking out its whole chain at most:
# on run 24 one tree with two delay buffers came 0.11 ns after all others,
# and adding delay to the others up to it alone would have raised the
# insertion delay by as much.
proc clock_balance::plan {} {
  variable default_step
  set block [ord::get_db_block]
  set roots [roots]
  if {![llength $roots]} {
    utl::error FLW 982 "No local tree roots under the designed tree top"
  }
  set means [dict create]
  set lengths [dict create]
  set steps {}
  foreach root $roots {
    lassign $root name input output length chain_input
    set arrivals [lmap sink [tree_sinks [[[$block findInst $name] findITerm $output] getNet]] { pin_arrival $sink }]
    if {![llength $arrivals]} {
      utl::error FLW 983 "Local tree of $name has no sinks"
    }
    dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set lengths $name $length
    if {$length > 0} {
      lappend steps [expr {([pin_arrival $name/$input] - [pin_arrival $chain_input]) / $length}]
    }
  }
  set step $default_step
  if {[llength $steps]} {
    set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
  }
  set target [tcl::mathfunc::max {*}[lmap name [dict keys $means] {
    expr {[dict get $means $name] - [dict get $lengths $name] * $step}
  }]]
  set plan {}
  set added 0
  set removed 0
  foreach root $roots {
    lassign $root name input
    set count [expr {max(-[dict get $lengths $name], int(round(($target - [dict get $means $name]) / $step)))}]
    if {$count != 0} {
      lappend plan [list $name $input $count]
      if {$count > 0} { incr added $count } else { incr removed [expr {-$count}] }
    }
  }
  utl::info FLW 984 [format "Local tree mean arrivals %.3f to %.3f ns on %d trees; step %.3f ns (median of %d chains);\
 target %.3f ns; %d delay buffers to add and %d to take out, on %d trees" \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] [llength $roots] \
    $step [llength $steps] $target $added $removed [llength $plan]]
  return $plan
}

# Puts each planned count of delay buffers in front of its root's input pin,
# at the root's location, or takes out the delay buffers nearest the root. A
# later ECO round finds the names of an earlier one taken.
proc clock_balance::apply {plan prefix} {
  variable delay_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_cell]
  set added 0
  set removed 0
  foreach entry $plan {
    lassign $entry name input count
    set root [$block findInst $name]
    if {$root eq "NULL"} {
      utl::error FLW 985 "No local tree root $name"
    }
    lassign [$root getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      set cell_name "${name}_delay_${prefix}_$step"
      for {set round 2} {[$block findInst $cell_name] ne "NULL" || [$block findNet ${cell_name}_net] ne "NULL"} {incr round} {
        set cell_name "${name}_delay_${prefix}_${step}_$round"
      }
      set pin [$root findITerm $input]
      set net [$pin getNet]
      set buffer [odb::dbInst_create $block $master $cell_name]
      set output [odb::dbNet_create $block ${cell_name}_net]
      $output setSigType CLOCK
      $pin disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $pin connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
    for {set step 0} {$step < -$count} {incr step} {
      set pin [$root findITerm $input]
      set net [$pin getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![is_delay $driver] || [llength [$net getITerms]] != 2} {
        utl::error FLW 986 "No delay buffer of its own in front of $name"
      }
      set chain_net [[$driver findITerm A] getNet]
      $pin disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      $pin connect $chain_net
      incr removed
    }
  }
  return [list $added $removed]
}
