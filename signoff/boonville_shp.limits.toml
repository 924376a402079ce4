kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the workload's power

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5                 # crossings and asynchronous inputs

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["capture", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "jtag_tck"
modes = ["func", "capture", "shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "jtag_tms"
modes = ["func", "capture", "shift"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "jtag_tdi"
modes = ["func", "capture", "shift"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "jtag_tdo*"
modes = ["func", "capture", "shift"]
output_ns = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_tile_cycles"       # FIGURE tile_cycles from the sustained workload
max = 2048

# Outline fixed at RTL freeze: 52% utilisation of the core less the keep-out,
# die 3,243 x 1,622 um, twice as wide as tall
[[goal]]
figure = "die_area_um2"
min = 5240000
max = 5270000
