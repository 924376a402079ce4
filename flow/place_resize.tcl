# LONG WIRES
# The SRAM write buses and a few datapath nets span the die. Without a wire
# length limit the resizer clusters its fanout buffers at the driver and leaves
# up to 5 ns of slew at the far macro pins, so wires are cut at 600 um, where a
# Metal3 wire adds about 0.15 ns of slew.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design -max_wire_length 600 -slew_margin 20 -verbose
