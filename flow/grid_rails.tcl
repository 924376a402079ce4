# STRAP ENDS AT THE SOUTH EDGE
# pdn_edges.tcl and add_strap_jumpers try a strap's north end first, so a
# strap that spans the core, as every strap crossing the inner macro rows
# does, was joined to the north bars only. The south bars then fed the core
# through the cut straps alone, and the Metal1 rails beside the south inner
# row carried their current over to the crossing straps. Every strap end
# within 45 um of the north or south core edge that no other TopMetal1 box of
# its net carries on gets the extension, jumper and cuts of pdn_edges.tcl.
proc grid_rails_box { dbu values } { lmap value $values { expr {round($value * $dbu)} } }

proc grid_rails_vias { dbu wire via box } {
  lassign [grid_rails_box $dbu $box] x1 y1 x2 y2
  set pitch [expr {round(0.84 * $dbu)}]
  set inset [expr {round(0.80 * $dbu)}]
  set cuts 0
  for {set y [expr {$y1 + $inset}]} {$y <= $y2 - $inset} {incr y $pitch} {
    for {set x [expr {$x1 + $inset}]} {$x <= $x2 - $inset} {incr x $pitch} {
      odb::dbSBox_create $wire $via $x $y STRIPE
      incr cuts
    }
  }
  return $cuts
}

# Returns the boxes added, {layer x1 y1 x2 y2} in database units.
proc add_strap_end_joins {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set metal5 [$tech findLayer Metal5]
  set top_metal [$tech findLayer TopMetal1]
  set via [$tech findVia TopVia1EWNS]
  set core [$block getCoreArea]
  set core_y1 [expr {[$core yMin] / double($dbu)}]
  set core_y2 [expr {[$core yMax] / double($dbu)}]
  set strap_width [lindex $::plan_strap 0]
  set bars [dict create]
  foreach bar $::plan_supply_bars {
    lassign $bar side net_name x1 y1 x2 y2
    dict set bars $side $net_name [list $x1 $y1 $x2 $y2]
  }
  set gap 2.0
  set reach 45.0
  set added {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    if {$wire eq ""} {
      error "strap end joins: no special wire on $net_name"
    }

    # TopMetal1 boxes of the net and the straps among them
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_metal} { continue }
        lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
    set straps {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {abs(($x2 - $x1) - $strap_width) < 0.01 && $y2 - $y1 >= 100.0} {
        lappend straps $box
      }
    }

    set count 0
    set cuts 0
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      foreach side {north south} end [list $y2 $y1] {
        if {($side eq "north" && $core_y2 - $end >= $reach) || ($side eq "south" && $end - $core_y1 >= $reach)} {
          continue
        }

        # An end is carried on by any box of the net that overlaps the strap
        # and reaches past the end: the floorplan's extension or jumper, or
        # one this proc laid in an earlier session.
        set carried 0
        foreach other $boxes {
          lassign $other ox1 oy1 ox2 oy2
          if {$other eq $strap || $ox1 >= $x2 || $ox2 <= $x1} { continue }
          if {($side eq "north" && $oy1 <= $end + 0.001 && $oy2 > $end + 0.001)
              || ($side eq "south" && $oy2 >= $end - 0.001 && $oy1 < $end - 0.001)} {
            set carried 1
          }
        }
        if {$carried} { continue }
        lassign [dict get $bars $side VSS] vss_x1 vss_y1 vss_x2 vss_y2
        lassign [dict get $bars $side VDD] vdd_x1 vdd_y1 vdd_x2 vdd_y2
        if {$x1 < $vss_x1 || $x2 > $vss_x2} { continue }

        set j1 [expr {($x1 + $x2) / 2.0 - 1.5 * ($x2 - $x1)}]
        set j2 [expr {($x1 + $x2) / 2.0 + 1.5 * ($x2 - $x1)}]
        set new {}
        if {$net_name eq "VSS" && $side eq "north"} {
          lappend new [list $top_metal $x1 $end $x2 $vss_y1]
        } elseif {$net_name eq "VSS"} {
          lappend new [list $top_metal $x1 $vss_y2 $x2 $end]
        } elseif {$side eq "north"} {
          if {$end < $core_y2} {
            lappend new [list $top_metal $x1 $end $x2 $core_y2]
          }
          lappend new [list $top_metal $j1 $core_y2 $j2 [expr {$vss_y1 - $gap}]]
          lappend new [list $metal5 $j1 [expr {$core_y2 + 1.0}] $j2 [expr {$vdd_y2 - 1.0}]]
          incr cuts [grid_rails_vias $dbu $wire $via [list $j1 [expr {$core_y2 + 1.0}] $j2 [expr {$vss_y1 - $gap}]]]
          incr cuts [grid_rails_vias $dbu $wire $via [list $j1 [expr {$vdd_y1 + 1.0}] $j2 [expr {$vdd_y2 - 1.0}]]]
        } else {
          if {$end > $core_y1} {
            lappend new [list $top_metal $x1 $core_y1 $x2 $end]
          }
          lappend new [list $top_metal $j1 [expr {$vss_y2 + $gap}] $j2 $core_y1]
          lappend new [list $metal5 $j1 [expr {$vdd_y1 + 1.0}] $j2 [expr {$core_y1 - 1.0}]]
          incr cuts [grid_rails_vias $dbu $wire $via [list $j1 [expr {$vss_y2 + $gap}] $j2 [expr {$core_y1 - 1.0}]]]
          incr cuts [grid_rails_vias $dbu $wire $via [list $j1 [expr {$vdd_y1 + 1.0}] $j2 [expr {$vdd_y2 - 1.0}]]]
        }
        foreach box $new {
          set coords [grid_rails_box $dbu [lrange $box 1 end]]
          odb::dbSBox_create $wire [lindex $box 0] {*}$coords STRIPE
          lappend added [list [lindex $box 0] {*}$coords]
        }
        incr count
      }
    }
    puts "strap end joins: $count $net_name strap ends joined to the $net_name edge bars, $cuts TopVia1 cuts"
  }
  return $added
}
