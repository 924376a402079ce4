read_db $::env(VIEWS_ODB)

# PHYSICAL CELLS
# Fill, tap, antenna diode and end cells carry no logic, so the netlist for
# simulation leaves them out. The physical netlist keeps them. It is the one
# to time with, because the extracted parasitics name the diodes' pins.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr physical [$master getName]
  }
}
dict for {name count} $physical {
  puts "VIEWS physical $name $count"
}

write_verilog -remove_cells [dict keys $physical] $::env(VIEWS_NETLIST)
write_verilog $::env(VIEWS_PHYSICAL_NETLIST)
