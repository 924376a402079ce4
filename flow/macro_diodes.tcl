# ANTENNA DIODES AT THE SRAMS
# The SRAM abstracts give each input pin a gate area (0.20085 um2 on Metal2 for
# A_DIN) and each output pin a diffusion area (0.988 um2 for A_DOUT), and the
# router's antenna check and repair read both. Before global routing a diode
# (sg13g2_antennanp) goes in front of each SRAM input pin that logic drives,
# where free sites are few once the capture registers are placed, and beside
# each gate that an SRAM output reaches over more than 50 um. On run 17's
# routing 50 SRAM input nets broke the rule without these diodes, and no SRAM
# output net did, so the output-side diodes are not needed by the check. Pins
# tied to a constant keep the tie cell's diffusion and get none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [expr {round(3.78 * $dbu)}]
set reach [expr {50.0 * $dbu}]
set ::macro_diodes 0

proc macro_diode { block master net x y } {
  set inst [odb::dbInst_create $block $master "macro_diode_$::macro_diodes"]
  incr ::macro_diodes
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

set inputs 0
set outputs 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} { continue }
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$iterm isInputSignal]} {
      set driver [net_driver $net]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      # In front of the pin, outside the macro's edge that carries it.
      if {[$pin yMin] < $middle} {
        set y [expr {[$box yMin] - 2 * $row_height}]
      } else {
        set y [expr {[$box yMax] + $row_height}]
      }
      macro_diode $block $diode_master $net $x $y
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} { continue }
        set location [[$sink getInst] getLocation]
        if {abs([lindex $location 0] - $x) + abs([lindex $location 1] - [$pin yMin]) > $reach} {
          macro_diode $block $diode_master $net {*}$location
          incr outputs
        }
      }
    }
  }
}
utl::info FLW 970 "Placed $inputs diodes at SRAM inputs and $outputs beside gates that SRAM outputs drive"
global_connect
detailed_placement
check_placement
