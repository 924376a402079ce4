include = "signoff/boonville_shp.limits.toml"
design = "design.json"
patience = 4

# The finished layout is the final variant's (the ECO's last round with its
# tie cells shared, flow/tie_share.tcl); -D variant=eco judges the ECO's last
# round and -D variant=base the routed database before the ECO.
[vars]
variant = "final"

[files]
synth = "build/flow/results/ihp-sg13g2/boonville_shp/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/boonville_shp/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/boonville_shp/$variant/6_final.gds"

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

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["u_config_regs.*"]
to = ["scan_out"]
reason = "a ring-domain flop ends a scan chain; scan_out is only strobed in shift mode, at the shift clock"
[[crossing]]
scheme = "synchroniser"
from = ["u_config_core.set_valid", "u_config_core.u_set_rx.ack", "u_config_core.u_status_tx.request", "u_config_regs.u_set_tx.request", "u_config_regs.u_status_rx.ack", "u_jtag_tap.bist_request", "u_mbist_ctrl.bist_done"]
reason = "four-phase handshake requests and acknowledges, the BIST start and done flags, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the domain's reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "jtag_trst_n"]
modes = ["capture"]
reason = "test_mode passes the reset pins straight to the registers, and the tester holds them inactive through capture"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "TRST reaches the TAP flops directly and is released with TMS held high, so the TAP stays in Test-Logic-Reset across the release"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.u_set_tx.held", "u_config_core.u_status_tx.held"]
reason = "transfer registers held stable while the synchronised request is high; the receiver copies them on that request"

[[crossing]]
scheme = "qualified"
from = ["u_mem_*.bist_fail"]
reason = "fail flags stop changing before the done flag rises; the TAP reads them masked by the synchronised done flag"


# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from one clock to another"


# FAULTS
# Each own check on a bad input. scripts/make_fault.py damages the copy's
# built file in place, so the command reads the usual path.
[[fault]]
patch = "tests/faults/set_valid_no_reset.patch"
command = "python3 scripts/reset_xcheck.py --rtl"
says = "FAIL s_axis_tready unknown"

[[fault]]
name = "keepout_cell"
build = "openroad -python -exit scripts/make_fault.py -- keepout-cell --odb build/flow/results/ihp-sg13g2/boonville_shp/base/3_place.odb"
command = "openroad -python -exit scripts/check_targets.py -- --odb build/flow/results/ihp-sg13g2/boonville_shp/base/3_place.odb --config flow/config.mk --freeze --stitched --pending signoff/pending"
says = "FAIL keep-out clear"
needs = ["build/flow/results/ihp-sg13g2/boonville_shp/base/3_place.odb"]
release = true

[[fault]]
name = "sram_din_tied"
build = "python3 scripts/make_fault.py tie --netlist build/flow/results/ihp-sg13g2/boonville_shp/$variant/6_final.v --instance u_mem_gain_h0.u_macro --pin 'A_BIST_DIN[3]' --value 0"
command = "python3 scripts/bist_netlist.py --netlist build/flow/results/ihp-sg13g2/boonville_shp/$variant/6_final.v --jobs 2"
says = "FAIL fail bits [8], expected []"
needs = ["build/flow/results/ihp-sg13g2/boonville_shp/$variant/6_final.v"]
release = true

[[fault]]
name = "scan_chain_broken"
build = "python3 scripts/make_fault.py scan-break --netlist build/flow/results/ihp-sg13g2/boonville_shp/$variant/6_final.v --chains build/flow/reports/ihp-sg13g2/boonville_shp/base/scan_chains.rpt --chain 3"
command = "python3 scripts/scan_shift.py --netlist build/flow/results/ihp-sg13g2/boonville_shp/$variant/6_final.v --chains build/flow/reports/ihp-sg13g2/boonville_shp/base/scan_chains.rpt"
says = "SCAN SHIFT FAIL: 1 of 8 chains"
needs = ["build/flow/results/ihp-sg13g2/boonville_shp/$variant/6_final.v"]
release = true
