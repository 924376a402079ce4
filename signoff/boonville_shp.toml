include = "signoff/boonville_shp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/boonville_shp/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/boonville_shp/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/boonville_shp/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the ports stand in the RTL with scan_out tied low"

# The specification budgets the stream and ring ports in func only. In the
# scan modes the tester drives them at the scan clock, and the same budgets
# are kept, so that capture paths through them stay timed.
[[timing.port]]
name = "s_axis_*"
modes = ["capture", "shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "m_axis_*"
modes = ["capture", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_in_*"
modes = ["capture", "shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["capture", "shift"]
output_ns = [0.0, 18.0]

# The specification gives the scan ports no budget; the tester's is 2 ns of
# the 40 ns scan period.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.0]
