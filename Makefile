SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
NUM_CORES ?= 8
SIGNOFF_CONFIG := signoff/boonville_shp.toml
SIGNOFF_OUT := $(CURDIR)/build/signoff

.PHONY: all cases model-check bench mutants coverage early ci ci-function ci-flow signoff

all: gds

include flow/flow.mk
include flow/views.mk

PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

# MODEL AND TEST CASES
cases:
	python3 model/gen_cases.py

model-check:
	python3 model/test_model.py

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only coverage --out $(SIGNOFF_OUT)/coverage

# EARLY SIGN-OFF ON THE PLACED DATABASE
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

# NETLIST SIMULATIONS
# NETLIST is a Verilog netlist or an OpenROAD database, by default the flow's
# latest database (or the final variant's 6_final.v once the flow has finished).
NETLIST ?= $(lastword $(wildcard $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/5_route.odb $(FINAL_RESULTS)/6_final.v))
SCAN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.rpt
NETLIST_GIVEN = test -n "$(NETLIST)" || { echo "no netlist in $(FLOW_RESULTS), give NETLIST="; exit 1; }

# MUTANT PROOFS
# The two survivors of sign-off's mutant check proven equivalent by sby, and
# three miters that must fail
.PHONY: mutant-proofs

mutant-proofs:
	formal/mutants/run.sh --self-test

.PHONY: scan-shift reset-xcheck bist-netlist

scan-shift:
	@$(NETLIST_GIVEN)
	python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(SCAN_CHAINS)

reset-xcheck:
	@$(NETLIST_GIVEN)
	python3 scripts/reset_xcheck.py --rtl --netlist $(NETLIST)

bist-netlist:
	@$(NETLIST_GIVEN)
	python3 scripts/bist_netlist.py --netlist $(NETLIST)

# CLOCK TREE AND GRID CHECKS
# CLOCK_DB is the latest of the tree and routed databases; the trunk widths
# need a routed one (give CLOCK_ARGS=--no-widths on 4_cts.odb).
CLOCK_DB ?= $(lastword $(wildcard $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/5_route.odb $(FINAL_RESULTS)/6_final.odb))
CLOCK_ARGS ?=
# GRID_DB is the latest database with placed cells. The load is the workload's
# instance power table from sign-off's power check; without it, the
# workload's measured power spread by OpenSTA's default activity.
GRID_DB ?= $(lastword $(wildcard $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/5_route.odb $(FINAL_RESULTS)/6_final.odb))
GRID_POWER ?= $(wildcard $(SIGNOFF_OUT)/whole/power/instances.tsv)
WORKLOAD_MW ?= 111.8
# The load is 1.25 times the larger of the workload and the BIST window; the
# window's power is the netlist BIST's (bist-netlist --activity and
# grid_check.py power on run 23's final database; 112.2 mW on run 17's).
BIST_MW ?= 113.2
GRID_LOAD = $(if $(GRID_POWER),--power $(GRID_POWER),--workload-mw $(WORKLOAD_MW)) --bist $(BIST_MW)

.PHONY: clock-check grid-check

clock-check:
	@test -n "$(CLOCK_DB)" || { echo "no tree or routed database in $(FLOW_RESULTS), give CLOCK_DB="; exit 1; }
	python3 scripts/clock_tree_check.py --odb $(CLOCK_DB) --out build/clock_tree_check $(CLOCK_ARGS)

grid-check:
	@test -n "$(GRID_DB)" || { echo "no placed database in $(FLOW_RESULTS), give GRID_DB="; exit 1; }
	python3 scripts/grid_check.py grid --odb $(GRID_DB) $(GRID_LOAD) --out build/grid_check

# STRICT ANTENNA DECK
# The kit's antenna deck takes any diode on a net as protection, even one that
# only a higher metal joins, and the SRAM abstracts give the router's check no
# gate or diffusion areas. This copy of the deck, made in the build folder,
# counts a diode for a layer only where the wiring up to that layer joins it.
ANTENNA_GDS ?= $(FINAL_RESULTS)/6_final.gds
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict

antenna-strict:
	@test -f $(ANTENNA_GDS) || { echo "no GDS at $(ANTENNA_GDS), give ANTENNA_GDS="; exit 1; }
	mkdir -p build/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > build/antenna/strict.drc
	rm -f build/antenna/antenna.lyrdb
	klayout -b -r build/antenna/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=boonville_shp \
		-rd report=$(CURDIR)/build/antenna/antenna.lyrdb > build/antenna/klayout.log 2>&1
	python3 scripts/antenna_report.py build/antenna/antenna.lyrdb

# CONTINUOUS INTEGRATION
ci-function: mutant-proofs
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci-function

ci-flow: place early check-targets

ci: ci-function ci-flow

# FULL SIGN-OFF
# The flow to GDS with the ECO, the hand-off views, the whole sign-off run
# and the project's own checks on the final database. Every step runs, and
# the target fails if any of them failed. The own checks run one after the
# other beside the sign-off run (its log is printed when it ends), except
# grid-check, which reads sign-off's power table and runs after it.
OWN_CHECKS = check-targets scan-shift reset-xcheck bist-netlist clock-check grid-check antenna-strict views-check
OWN_CHECKS_BESIDE = $(filter-out grid-check,$(OWN_CHECKS))

signoff: gds views
	status=0; mkdir -p $(SIGNOFF_OUT); \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --record --out $(SIGNOFF_OUT)/whole > $(SIGNOFF_OUT)/whole.log 2>&1 & pid=$$!; \
	for check in $(OWN_CHECKS_BESIDE); do \
		$(MAKE) --no-print-directory $$check TARGET_DB=$(FINAL_RESULTS)/6_final.odb || { echo "$$check FAILED"; status=1; }; \
	done; \
	wait $$pid || { echo "signoff run FAILED"; status=1; }; \
	cat $(SIGNOFF_OUT)/whole.log; \
	$(MAKE) --no-print-directory grid-check || { echo "grid-check FAILED"; status=1; }; \
	exit $$status
