# Cells added since the floorplan (diodes, fill) join the supply nets by the
# floorplan's global connection rules.
global_connect

# NETLIST NAMES
# Verilog keeps instances and nets in one scope, so an instance that shares
# its name with a net is renamed. Run 14's tree named each macro clock buffer
# after its net.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_cell"
    incr renamed
  }
}
utl::info FLW 960 "Renamed $renamed instances that shared a name with a net"
