set eco_input $::env(OBJECTS_DIR)/eco_base.odb
source $::env(FLOW_SCRIPTS)/eco_common.tcl

read_base
read_corners base
puts "ECO func: [estimate_touched_nets] nets changed since the base database, estimated"
read_mode func
eco_report "before func repair, func"

# FUNCTIONAL REPAIR
# Every step is legalised at once (eco_legalise) and timed again on the legal
# places, with the nets it touched estimated from their Steiner trees.
remove_fillers
hold_resizer_to_steiner_trees
# repair_design repairs to the same margin below each slew and capacitance
# limit as the driver sizing (ECO_ELECTRICAL_MARGIN, eco_common.tcl)
set ::env(SLEW_MARGIN) $::env(ECO_ELECTRICAL_MARGIN)
set ::env(CAP_MARGIN) $::env(ECO_ELECTRICAL_MARGIN)

# SIZING ROUND
# The incremental route of a repair round lengthens some of the nets that it
# touches (run 21's second round: -0.239 ns at the end of its repair, -0.797 ns
# after routing, the worst path through an sg13g2_buf_1 that drove 245 fF of
# detoured wire). A sizing round (ECO_SIZE_ONLY) repairs the routed and
# extracted database by sizing, pin swaps and shorter delay cells, with a
# buffer only where a slow driver has no larger cell, so that the route that
# follows changes few nets. A trial on run 21e: -0.797 ns to -0.138 ns after
# its route; a second such round then ended its repair at +0.103 ns.
if {$::env(ECO_SIZE_ONLY)} {
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
  # repair_design goes first, as in the other rounds: a swap by odb ahead of
  # any resizer command stopped the next timing update with EST-0104.
  repair_design_helper
  eco_strengthen_new_buffers "func, sizing round"
  size_clock_leaf_drivers "func, sizing round"
  size_slow_stages "func, sizing round" 0.6
  eco_trim_delay_cells "func, sizing round"
  size_slew_drivers "func, sizing round"
  eco_legalise "func, sizing round, after electrical repair"
  eco_report "after electrical repair, func, sizing round"
  repair_timing_helper -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning
  eco_legalise "func, sizing round, after setup repair"
  eco_report "after setup repair, func, sizing round"
  repair_timing_helper -hold
  eco_legalise "func, sizing round, after hold repair"
  eco_report "after func repair, func"
  eco_worst_path "func, sizing round"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow
} else {

  # Electrical: slew, capacitance and fanout, then the clock leaves and the
  # drivers that repair_design leaves over their limits
  repair_design_helper
  eco_strengthen_new_buffers "func"
  size_clock_leaf_drivers "func"
  size_slew_drivers "func"
  eco_split_fanout "func"
  eco_legalise "func, after electrical repair"
  eco_report "after electrical repair, func"

  # Setup. The repairs time their own nets on Steiner trees, and routing makes
  # them longer, so setup is repaired to a margin (ECO_SETUP_MARGIN, flow.mk)
  # rather than to zero: run 18's repair stopped at 0.000 ns. Sizing, pin
  # swaps and cloning go first; buffering only for what they leave, and any
  # series of new rebuffer cells that it strings is taken out again and the
  # path repaired without buffering.
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
  repair_timing_helper -setup -skip_buffering
  eco_legalise "func, after setup repair without buffering"
  eco_report "after setup repair without buffering, func"
  repair_timing_helper -setup
  if {[eco_rebuffer_chains "func"] > 0} {
    repair_timing_helper -setup -skip_buffering
  }
  size_slow_stages "func, after setup repair" 1.0
  eco_legalise "func, after setup repair"
  eco_report "after setup repair, func"
  eco_worst_path "func, after setup repair"

  # Hold
  repair_timing_helper -hold
  eco_legalise "func, after hold repair"
  eco_report "after hold repair, func"

  # The legal places lengthen some nets: electrical and clock leaves again,
  # then setup once more, by sizing alone. Buffer removal would take out the
  # slew buffers again (a first try left an sg13g2_xnor2_1 driving 0.19 pF at
  # 2.42 ns, -0.22 ns).
  size_clock_leaf_drivers "func, after legalisation"
  size_slew_drivers "func, after legalisation"
  eco_split_fanout "func, after legalisation"
  eco_legalise "func, after the second electrical repair"
  size_slow_stages "func, after legalisation" 1.0
  eco_legalise "func, after slow stages"
  repair_timing_helper -setup -skip_buffering -skip_buffer_removal
  size_slow_stages "func, final" 1.0
  size_slew_drivers "func, final"
  eco_legalise "func, final"
  eco_report "after func repair, func"
  eco_worst_path "func, final"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow
}

write_db $::env(OBJECTS_DIR)/eco_func.odb
