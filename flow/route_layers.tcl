# Metal2 is crowded by the cells' pins and is held back most. The packer strip
# east of the chroma pairs overflowed with heavier adjustments (0.65 on Metal2,
# 0.5 on Metal3), so the others are light. TopMetal1's tracks are laid at its
# width plus spacing (make_tracks.tcl), so its capacity is what fits. Metal5
# and TopMetal1 carry the via stacks of the long crossings and are held back a
# little more than Metal4.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.1
# The router applies the clock range only to clock nets without a register
# clock pin, which are the designed top's trunk nets.
set clock_layers [expr {$::env(CLOCK_TOP) ? "Metal4-TopMetal1" : "Metal2-TopMetal1"}]
set_routing_layers -signal Metal2-TopMetal1 -clock $clock_layers
source $::env(FLOW_SCRIPTS)/macro_layers.tcl

# The tree builder puts a spacing rule on its root nets. With any rule left,
# the router drops it one net at a time, 30 congestion iterations apart, and
# does not finish, so every rule is taken off.
# The designed tree top's trunk keeps its rule (clock_top.tcl).
set rule_nets 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && !($::env(CLOCK_TOP) && [$rule getName] eq "clock_trunk")} {
    $net setNonDefaultRule NULL
    incr rule_nets
  }
}
utl::info FLW 950 "Took the non-default rule off $rule_nets nets"

# CONGESTION ITERATIONS
# Thirty iterations took overflow from about 220 to 144, but nets ripped up in
# them went round whole macro rows: 7.5 m of global routes for 4.7 m of
# half-perimeter, detours of up to 8 mm, and a slow-corner WNS of -16.5 ns at
# global route. Five iterations left 322 overflows to the detailed router, 6.5
# m of routes and a WNS of -0.71 ns (run 15). This replaces the iteration count
# in config.mk's GLOBAL_ROUTE_ARGS.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose"

# REPAIR AFTER GLOBAL ROUTING
# With overflow left, each incremental route after a repair ran for over 25
# minutes (run 14), so repair and antenna repair after global routing run only
# when the first route leaves no overflow. The global router writes a
# congestion report entry for each overflowing edge; the report is removed
# before the route so that an old one is not read. Without them, antennas
# wait for the detailed-route step, slew and timing for the ECO stage.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
set ::env(SKIP_ANTENNA_REPAIR) 1

# GRT_REPAIR=1 (the default since run 29) runs the flow's repair (slew, capacitance, setup,
# hold) on the global routes although overflow is left. Run 28's base route
# lost 2.9 ns of functional setup between placement (-0.146 ns) and
# extraction (-3.054 ns), and its global routes showed half of it (-1.628 ns).
# On run 28's tree database the global-route step with this repair (run 29,
# 4 threads) took 18 min against 7.5 min, and a fresh global route of its
# result reads -0.600 ns with 118 overflowing edges (120 on the tree database),
# so the incremental routes no longer take the 25 minutes of run 14. Routed in
# detail and extracted, run 29 reads -2.003 ns (TNS -95.5 ns, 227 slew pins)
# against run 28's -3.054 ns (TNS -226.7 ns, 628 slew pins).
# Antenna repair still waits while overflow is left.

# The flow's last incremental route stops with GRT-0116 on any overflow left,
# though the first route allowed it, so incremental routes allow it too.
if {[info commands orfs_global_route] eq ""} {
  rename global_route orfs_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    set first [expr {"-start_incremental" ni $args && "-end_incremental" ni $args}]
    set report [lindex $args [expr {[lsearch -exact $args -congestion_report_file] + 1}]]
    if {$first && $report ne "" && [string match "-*" $report] == 0} {
      file delete -force $report
    }
    orfs_global_route {*}$args
    if {$first} {
      set overflows 0
      if {$report ne "" && [file exists $report]} {
        set stream [open $report]
        set overflows [regexp -all -line {overflow:[0-9]+} [read $stream]]
        close $stream
      }
      if {$overflows > 0 && [info exists ::env(GRT_REPAIR)] && $::env(GRT_REPAIR)} {
        set ::env(SKIP_INCREMENTAL_REPAIR) 0
        utl::info FLW 953 "$overflows overflowing edges after global routing: repair follows (GRT_REPAIR=1), antenna repair waits for the detailed-route step"
      } elseif {$overflows == 0} {
        set ::env(SKIP_INCREMENTAL_REPAIR) 0
        set ::env(SKIP_ANTENNA_REPAIR) 0
        utl::info FLW 951 "No overflow after global routing: repair and antenna repair follow"
      } else {
        utl::info FLW 952 "$overflows overflowing edges after global routing: repair waits for the ECO stage"
      }
    }
  }
}

# ANTENNA DIODES AT THE SRAMS (see macro_diodes.tcl)
source $::env(FLOW_SCRIPTS)/macro_diodes.tcl
