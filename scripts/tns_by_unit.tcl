# Failing setup endpoints of one corner, grouped by the top-level instances
# of their start and end points, with each group's count, worst slack and
# summed slack. A trace aid for run records, not a check. The mode's SDC is
# read as the ECO and sign-off read it: with the tree built (::clock_tree_built)
# and every clock propagated. Run it from the repository root.
#
#   LIBS="<Liberty files of one corner>" DB=<database> SDC=<mode SDC> \
#   SPEF=<extraction of that corner> openroad -no_init -threads 2 -exit scripts/tns_by_unit.tcl
foreach name {LIBS DB SDC SPEF} {
  if {![info exists ::env($name)]} { puts "tns_by_unit: $name not given"; exit 1 }
}
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_cmd_units -time ns
report_worst_slack -max
report_tns
set counts [dict create]
set slacks [dict create]
set n 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set start [lindex [split [get_full_name [get_property $path startpoint]] .] 0]
  set end [lindex [split [get_full_name [get_property $path endpoint]] .] 0]
  dict incr counts "$start -> $end"
  dict lappend slacks "$start -> $end" [get_property $path slack]
  incr n
}
puts "failing endpoints: $n"
foreach key [lsort [dict keys $counts]] {
  set total 0
  set worst 0
  foreach slack [dict get $slacks $key] {
    set total [expr {$total + $slack}]
    if {$slack < $worst} { set worst $slack }
  }
  puts [format "%-50s %5d  worst %7.3f  sum %8.2f" $key [dict get $counts $key] $worst $total]
}
