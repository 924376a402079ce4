read_db $::env(VIEWS_ODB)

# CUT RESISTANCE
# The flow's RC setup leaves a tenth of the technology LEF's cut resistance in
# the database. Extraction takes the LEF's own values, as sign-off's does.
set tech [ord::get_db_tech]
set layer ""
set lef [open $::env(TECH_LEF)]
foreach line [split [read $lef] \n] {
  set line [regsub {#.*} $line ""]
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    $layer setResistance $ohms
    puts "VIEWS cut [$layer getName] $ohms ohm"
  }
}
close $lef

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(VIEWS_SPEF)
