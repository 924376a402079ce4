FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base
# The designed clock tree top (clock_top.tcl), in trial
export CLOCK_TOP ?= 0
# Repair on the global routes with overflow left (route_layers.tcl): on run
# 28's tree database the routed and extracted functional setup went from
# -3.054 to -2.003 ns with it (run 29). Release 1.1 (run 28) ran without it.
export GRT_REPAIR ?= 1

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/boonville_shp/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/boonville_shp/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/boonville_shp/$(FLOW_VARIANT)
# ORFS runs from the repository root, so that the mode SDC files find
# constraints/common.sdc by relative path.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, meant as 64 fF,
# which stops buffering at the macro outputs. The flow reads copies that take
# 0.064 pF, the largest load of the views' own delay tables.
KIT_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
MACRO_LIBS = $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
	$(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(FLOW_WORK)/lib/$(macro)_$(corner).lib))

$(FLOW_WORK)/lib/%.lib: $(KIT_LIBS)/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

.PHONY: synth floorplan place cts route eco final gds flow-clean check-placed report-placed check-targets

synth: $(MACRO_LIBS)
	$(ORFS) synth

# ORFS tracks its own inputs only, by date. Our scripts and constraints are
# tracked by content: when a stage's sources change, that stage's results are
# cleared, and ORFS rebuilds the stages behind it.
PLACE_SOURCES = flow/config.mk $(wildcard constraints/*.sdc) $(addprefix flow/,floorplan_init.tcl floorplan.py macro_layers.tcl \
	scan_replace.tcl make_tracks.tcl fastroute.tcl macro_place.tcl tapcell.tcl pdn.tcl pdn_edges.tcl grid_bars.tcl grid_rails.tcl pins.tcl \
	scan_stitch.tcl capture_place.tcl place_resize.tcl place_repair.tcl)
CTS_SOURCES = flow/cts_prepare.tcl flow/clock_top.tcl flow/cts_repair.tcl flow/clock_split.tcl
ROUTE_SOURCES = flow/route_layers.tcl flow/macro_layers.tcl flow/macro_diodes.tcl flow/supply_connect.tcl
stage_sources = mkdir -p $(FLOW_RESULTS); \
	sum=`{ cat $(2); echo $(4); } | sha1sum | cut -c1-40`; \
	if [ "$$sum" != "`cat $(FLOW_RESULTS)/$(1).sources 2>/dev/null`" ]; then \
		$(ORFS) $(3); mkdir -p $(FLOW_RESULTS); echo $$sum > $(FLOW_RESULTS)/$(1).sources; fi

floorplan: synth
	$(call stage_sources,place,$(PLACE_SOURCES),clean_floorplan clean_place)
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory check-placed report-placed

cts: place
	$(call stage_sources,cts,$(CTS_SOURCES),clean_cts,CLOCK_TOP=$(CLOCK_TOP))
	$(ORFS) cts

route: cts
	$(call stage_sources,route,$(ROUTE_SOURCES),clean_route,CLOCK_TOP=$(CLOCK_TOP)$(if $(filter 1,$(GRT_REPAIR)), GRT_REPAIR=1))
	$(ORFS) route

# ECO
# The ECO repairs the routed database (slew, capacitance, setup, hold) in
# OpenROAD sessions chained through files in a variant's objects folder, and
# routes the changes incrementally. The incremental route detours in the
# crowded channels, so a second round repairs the first round's routed and
# extracted database in the same way, with far fewer changes, and two more
# repair by sizing alone (the drivers of the nets that the second round's
# route lengthened, and the delay cells on paths that miss setup). After each
# round's route, two sessions time the capture and shift modes on its
# extraction and change nothing (eco_after.tcl). The tie sharing stage
# (below) takes the last round's routed database. The ECO is redone when its
# scripts, the mode constraints or the routed database change in content.
# Each finished round stamps its results folder (round.sources) with that
# content hash chained through the rounds before it; a round is kept when its
# stamp matches, its routed database is there and no earlier round was
# redone, so an ECO that was stopped starts again at the round it stopped in.
ECO_VARIANT = eco
ECO_ROUNDS = eco_1 eco_2 eco_3 $(ECO_VARIANT)
# Rounds that route with each layer's full capacity (eco_route.tcl), and
# rounds that repair by sizing alone (eco_func.tcl). Routing the first round
# at full capacity was worse (run 21: -1.883 ns after its route, against
# -1.739 ns with the adjustments).
ECO_FULL_CAPACITY_ROUNDS = eco_2 eco_3 $(ECO_VARIANT)
ECO_SIZE_ROUNDS = eco_3 $(ECO_VARIANT)
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/boonville_shp/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/boonville_shp/$(ECO_VARIANT)
# Setup margin of the ECO's repairs, for the nets that routing makes longer
# than their Steiner estimate. It is part of the ECO's content hash.
ECO_SETUP_MARGIN = 0.1
# Setup margin of the test modes' repair (eco_test.tcl), and the margin in
# percent below each slew and capacitance limit within which a pin counts as
# violating (eco_common.tcl, and repair_design in eco_func.tcl)
ECO_TEST_SETUP_MARGIN = 0.3
ECO_ELECTRICAL_MARGIN = 10
# Slow-corner clock slew above which a leaf buffer is enlarged (eco_common.tcl)
ECO_CLOCK_SLEW = 0.17
# Metal5 supply bars added by the ECO (grid_bars.tcl): pitch per net and width, um
ECO_BAR_PITCH = 100
ECO_BAR_WIDTH = 4
# Antenna ratio margin, percent, of the diode repair after each ECO route (on the
# metal layers' cumulative limit, eco_route.tcl)
ECO_ANTENNA_MARGIN = 40
ECO_ORFS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_TEST_SETUP_MARGIN=$(ECO_TEST_SETUP_MARGIN) \
	ECO_ELECTRICAL_MARGIN=$(ECO_ELECTRICAL_MARGIN) ECO_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN) \
	ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_BAR_PITCH=$(ECO_BAR_PITCH) ECO_BAR_WIDTH=$(ECO_BAR_WIDTH) \
	ECO_PLAN=$(FLOW_WORK)/objects/ihp-sg13g2/boonville_shp/base/floorplan_plan.tcl $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)
ECO_SOURCES = $(sort $(wildcard flow/eco*.tcl)) flow/clock_split.tcl flow/clock_balance.tcl flow/grid_bars.tcl flow/grid_rails.tcl flow/macro_layers.tcl flow/supply_connect.tcl \
	$(wildcard constraints/*.sdc) $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
FINISH_STEPS = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

eco: route
	mkdir -p $(ECO_RESULTS)
	sum=`{ cat $(ECO_SOURCES); echo $(ECO_ROUNDS) $(ECO_FULL_CAPACITY_ROUNDS) $(ECO_SIZE_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_TEST_SETUP_MARGIN) $(ECO_ELECTRICAL_MARGIN) $(ECO_ANTENNA_MARGIN) $(ECO_CLOCK_SLEW) $(ECO_BAR_PITCH) $(ECO_BAR_WIDTH); } | sha1sum | cut -c1-40`; \
	if [ "$$sum" != "`cat $(ECO_RESULTS)/eco.sources 2>/dev/null`" ]; then \
		rm -f $(ECO_RESULTS)/eco.sources; \
		source=$(FLOW_RESULTS); stamp=$$sum; redo=0; \
		for variant in $(ECO_ROUNDS); do \
			results=$(FLOW_WORK)/results/ihp-sg13g2/boonville_shp/$$variant; \
			stamp=`echo $$stamp $$variant | sha1sum | cut -c1-40`; \
			if [ $$redo = 0 ] && [ -f $$results/5_route.odb ] && [ "$$stamp" = "`cat $$results/round.sources 2>/dev/null`" ]; then \
				echo "ECO round $$variant kept: its sources and every earlier round unchanged"; source=$$results; continue; fi; \
			redo=1; \
			rm -f $$results/round.sources $$results/5_route.* $$results/6_* $(FLOW_WORK)/objects/ihp-sg13g2/boonville_shp/$$variant/eco_*; \
			for session in base split func capture shift route after_capture after_shift; do \
				script=eco_$$session.tcl; mode=; \
				case $$session in base) script=eco.tcl;; capture|shift) script=eco_test.tcl; mode=$$session;; \
					after_*) script=eco_after.tcl; mode=$${session#after_};; esac; \
				full=0; case " $(ECO_FULL_CAPACITY_ROUNDS) " in *" $$variant "*) full=1;; esac; \
				size=0; case " $(ECO_SIZE_ROUNDS) " in *" $$variant "*) size=1;; esac; \
				env ECO_SOURCE=$$source ECO_MODE=$$mode ECO_FULL_CAPACITY=$$full ECO_SIZE_ONLY=$$size $(ECO_ORFS) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(CURDIR)/flow/$$script \
					RUN_LOG_NAME_STEM=5_4_eco_$$session || exit 1; \
			done; \
			test -f $$results/5_route.odb || { echo "ECO wrote no 5_route.odb in $$variant"; exit 1; }; \
			echo $$stamp > $$results/round.sources; \
			source=$$results; \
		done; \
		echo $$sum > $(ECO_RESULTS)/eco.sources; fi
	for variant in $(ECO_ROUNDS); do \
		(cd $(FLOW_WORK)/logs/ihp-sg13g2/boonville_shp/$$variant && grep -H '^ECO' 5_4_eco_base.log 5_4_eco_split.log \
			5_4_eco_func.log 5_4_eco_capture.log 5_4_eco_shift.log 5_4_eco_route.log \
			5_4_eco_after_capture.log 5_4_eco_after_shift.log); \
	done

# TIE SHARING AND FINISH
# flow/tie_share.tcl joins tie cells' loads to nearby tie cells on the ECO's
# last routed database and routes the changes, in a variant of its own
# (FINAL_VARIANT), whose test modes are then timed as after an ECO round
# (eco_after.tcl). The flow's finishing steps (density fill, final report and
# extraction, GDS) run on that variant, which is the database handed over.
# The stage is redone when the ECO's routed database, its scripts or its
# settings change in content, and it leaves the ECO's rounds as they are.
FINAL_VARIANT = final
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/boonville_shp/$(FINAL_VARIANT)
FINAL_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/boonville_shp/$(FINAL_VARIANT)
# A load moves to a tie cell within this Manhattan distance, um, of its pin,
# and a tie cell keeps at most this many loads (flow/tie_share.tcl)
TIE_SHARE_DISTANCE = 10
TIE_SHARE_FANOUT = 3
FINAL_SOURCES = flow/tie_share.tcl flow/eco_common.tcl flow/eco_after.tcl flow/clock_split.tcl flow/clock_balance.tcl \
	flow/macro_layers.tcl flow/supply_connect.tcl $(wildcard constraints/*.sdc) $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc

final: eco
	mkdir -p $(FINAL_RESULTS)
	sum=`{ sha1sum $(FINAL_SOURCES) | cut -c1-40; echo $(TIE_SHARE_DISTANCE) $(TIE_SHARE_FANOUT) $(ECO_ANTENNA_MARGIN) $(ECO_ELECTRICAL_MARGIN); } | sha1sum | cut -c1-40`; \
	if [ "$$sum" != "`cat $(FINAL_RESULTS)/final.sources 2>/dev/null`" ]; then \
		rm -f $(FINAL_RESULTS)/final.sources $(FINAL_RESULTS)/5_route.* $(FINAL_RESULTS)/6_*; \
		env ECO_SOURCE=$(ECO_RESULTS) ECO_MODE= TIE_SHARE_DISTANCE=$(TIE_SHARE_DISTANCE) TIE_SHARE_FANOUT=$(TIE_SHARE_FANOUT) \
			$(ECO_ORFS) FLOW_VARIANT=$(FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/tie_share.tcl RUN_LOG_NAME_STEM=5_5_ties || exit 1; \
		test -f $(FINAL_RESULTS)/5_route.odb || { echo "tie sharing wrote no 5_route.odb"; exit 1; }; \
		for mode in capture shift; do \
			env ECO_SOURCE=$(ECO_RESULTS) ECO_MODE=$$mode $(ECO_ORFS) FLOW_VARIANT=$(FINAL_VARIANT) run \
				RUN_SCRIPT=$(CURDIR)/flow/eco_after.tcl RUN_LOG_NAME_STEM=5_5_ties_after_$$mode || exit 1; \
		done; \
		env ECO_SOURCE=$(ECO_RESULTS) $(ECO_ORFS) FLOW_VARIANT=$(FINAL_VARIANT) $(FINISH_STEPS) || exit 1; \
		echo $$sum > $(FINAL_RESULTS)/final.sources; fi
	cd $(FINAL_LOGS) && grep -H '^TIES\|^ECO' 5_5_ties.log 5_5_ties_after_capture.log 5_5_ties_after_shift.log

gds: final

# The placed database against the flow's constraints (scan pins free) and
# then against each sign-off mode's.
PLACED_DB = $(FLOW_RESULTS)/3_place.odb
CHECK_LIBS = $(KIT_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %_slow_1p08V_125C.lib,$(MACRO_LIBS))
FAST_LIBS = $(KIT_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %_fast_1p32V_m55C.lib,$(MACRO_LIBS))
CHECK_PLACED = PLACED_DB=$(PLACED_DB) CHECK_LIBS="$(CHECK_LIBS)" openroad -no_init -exit flow/check_placed.tcl

check-placed: $(MACRO_LIBS)
	mkdir -p $(FLOW_LOGS)
	FREE_TEST_PINS=1 CHECK_SDC_FILE=constraints/func.sdc $(CHECK_PLACED) > $(FLOW_LOGS)/3_7_check_placed.log 2>&1; \
		status=$$?; tail -1 $(FLOW_LOGS)/3_7_check_placed.log; test $$status -eq 0
	for mode in func capture shift; do \
		CHECK_CONSTRAINTS_ONLY=1 CHECK_SDC_FILE=constraints/$$mode.sdc $(CHECK_PLACED) \
			> $(FLOW_LOGS)/3_7_check_placed_$$mode.log 2>&1; status=$$?; \
		echo "$$mode: `tail -1 $(FLOW_LOGS)/3_7_check_placed_$$mode.log`"; test $$status -eq 0 || exit 1; \
	done

report-placed: $(MACRO_LIBS)
	mkdir -p $(FLOW_REPORTS)
	SLOW_LIBS="$(CHECK_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLACED_DB=$(PLACED_DB) PLACED_SDC=$(FLOW_RESULTS)/3_place.sdc \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FREE_TEST_PINS=1 \
		openroad -no_init -exit flow/report_placed.tcl > $(FLOW_REPORTS)/3_8_placed.rpt 2>&1
	grep '^FIGURE' $(FLOW_REPORTS)/3_8_placed.rpt

# The placed database by default; make signoff gives the final one.
TARGET_DB ?= $(PLACED_DB)

check-targets:
	openroad -python -exit scripts/check_targets.py -- --odb $(TARGET_DB) --config flow/config.mk \
		--freeze --stitched --pending signoff/pending

flow-clean:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/boonville_shp/$(FLOW_VARIANT) \
		$(FLOW_WORK)/logs/ihp-sg13g2/boonville_shp/$(FLOW_VARIANT) \
		$(FLOW_WORK)/reports/ihp-sg13g2/boonville_shp/$(FLOW_VARIANT) \
		$(FLOW_WORK)/objects/ihp-sg13g2/boonville_shp/$(FLOW_VARIANT)
