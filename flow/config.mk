export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

export DESIGN_NAME = boonville_shp
export DESIGN_NICKNAME = boonville_shp
export PLATFORM = ihp-sg13g2

# MACROS
MACRO_NAMES = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
MACRO_DIR = $(PLATFORM_HOME)/$(PLATFORM)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(MACRO_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACRO_NAMES),$(MACRO_DIR)/gds/$(macro).gds)
# Liberty copies with a usable A_DOUT load limit, made by flow.mk
MACRO_LIBS = $(WORK_HOME)/lib
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACRO_NAMES),$(MACRO_LIBS)/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACRO_NAMES),$(MACRO_LIBS)/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACRO_NAMES),$(MACRO_LIBS)/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
# Synthesis maps at the slow corner; the later stages time and repair both.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# CONSTRAINTS
# The flow times the functional clocks with scan_en and test_mode free, so
# shift paths get hold repair too (see constraints/func.sdc).
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export FREE_TEST_PINS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500

# SYNTHESIS
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*//' -e '^[[:space:]]*\#' $(PROJECT_ROOT)/rtl/files.f))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# ORFS's area script for ABC maps for delay; the speed script gives slower
# logic on this kit.
export ABC_AREA = 1

# FLOORPLAN
# The die, core, macro rows, keep-out and supply taps are derived by
# flow/floorplan.py from the netlist and the macros' LEF.
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_init.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export FLOORPLAN_PLAN = $(OBJECTS_DIR)/floorplan_plan.tcl
# The outline derived at RTL freeze (plan, section RTL freeze): 52% of the
# core less the keep-out with the cell area measured after the tree and hold
# repair. With both left empty the core is sized from the synthesised cell
# area and an assumed growth.
export CORE_WIDTH ?= 2993
export CORE_HEIGHT ?= 1497
export TARGET_UTILISATION ?= 52
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# ABC's buffers are stripped at the floorplan and the resizer buffers afresh.
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_edges.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# Timing-driven global placement stays off with scan flops on this kit.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/capture_place.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/place_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT = 100

# CLOCK TREE
# Leaf clusters stay within the Liberty fanout limit of 8. sg13g2_buf_8
# drives every level: sg13g2_buf_16, the tool's own choice, has twice its area.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_8
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
# Overflow left after the congestion iterations goes on to the detailed
# router, and its violations stand in 5_route_drc.rpt.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl

# FINISH
# Filler cells only; the kit's decap cells are left out of the fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FILLCELL_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl
export USE_FILL = 1
