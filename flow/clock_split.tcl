# CLOCK NET SPLITTING
# Sourced by the ECO sessions (eco_common.tcl) and, with the designed tree top
# (CLOCK_TOP=1), after the tree (cts_repair.tcl), where the stock builder's
# first level under many taps drove 16 or 17 loads (run 24).
# CLOCK NETS OVER THE FANOUT LIMIT
# repair_design leaves clock nets alone, and the tree builder leaves a few
# nets over the Liberty fanout limit of 8 (the root of jtag_tck with 16
# loads, a clk_regs branch with 10). The driver of such a net is cloned, and
# the loads are split by location between the driver and its clones, so that
# no sink gains a stage and the tree's balance holds. Where the driver is a
# port or its own input net has no room for the clones, the groups go behind
# new sg13g2_buf_8 instead. The cells are made in the database: insert_buffer
# stopped with a floating-point exception in the legaliser here
# (Opendp::pointOffMacro).
proc eco_pin_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Nets named in slow_nets are split in two even under the fanout limit.
proc eco_split_clock_nets { prefix {slow_nets {}} } {
  set block [ord::get_db_block]
  set stage_buffer [[ord::get_db] findMaster sg13g2_buf_8]
  set limit 8
  set split_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} { continue }
    set slow [expr {[$net getName] in $slow_nets}]
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[eco_pin_location $iterm]]
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2 || ([llength $loads] <= $limit && !$slow)} { continue }
    set groups [expr {max(2, ([llength $loads] + $limit - 1) / $limit)}]

    # along the wider side of the loads' box
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set ordered [lsort -integer -index $index $loads]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]

    set driver_inst [$driver getInst]
    set input_net ""
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
    }
    set clone 0
    if {$input_net ne "" && $input_net ne "NULL" && [string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
      set input_loads 0
      foreach iterm [$input_net getITerms] {
        if {[$iterm isInputSignal]} { incr input_loads }
      }
      set clone [expr {$input_loads + $groups - 1 <= $limit}]
    }

    # the first group stays on the driver when cloning
    set first [expr {$clone ? 1 : 0}]
    for {set group $first} {$group < $groups} {incr group} {
      set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      # a later ECO round finds the names of an earlier one taken
      set name "${prefix}_${split_nets}_$group"
      for {set round 2} {[$block findInst $name] ne "NULL"} {incr round} {
        set name "${prefix}_${split_nets}_${group}_$round"
      }
      set master [expr {$clone ? [$driver_inst getMaster] : $stage_buffer}]
      set buffer [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block "${name}_net"]
      $group_net setSigType CLOCK
      set x 0
      set y 0
      foreach member $members {
        lassign $member iterm load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        $iterm disconnect
        $iterm connect $group_net
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [expr {$clone ? $input_net : $net}]
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $group_net
        }
      }
      set centre [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
      $buffer setLocation {*}[eco_nearest $members $centre]
      $buffer setPlacementStatus PLACED
    }
    incr split_nets
    puts "Clock net [$net getName] ($prefix): [llength $loads] loads[expr {$slow ? ", slow," : ""}] split into $groups groups,\
 [expr {$clone ? "driver [$driver_inst getName] cloned" : "behind new buffers"}]"
  }
  return $split_nets
}

# Location of the member ({object x y}) nearest to a point
proc eco_nearest { members point } {
  lassign $point px py
  set best ""
  set best_distance 0
  foreach member $members {
    lassign $member object x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}
