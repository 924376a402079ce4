# HAND-OFF VIEWS
# The views are built from the final variant's database (flow.mk, tie
# sharing) into VIEWS_DIR.
# Each SDC and each Liberty model is written in an openroad session of its
# own, with one corner's Liberty and parasitics loaded.
VIEWS_DIR ?= build/views
VIEWS_ODB = $(FINAL_RESULTS)/6_final.odb
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 2 -exit
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func capture shift

# CORNERS
VIEWS_LIBS_slow_1p08V_125C = $(KIT_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %_slow_1p08V_125C.lib,$(MACRO_LIBS))
VIEWS_LIBS_typ_1p20V_25C = $(KIT_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(filter %_typ_1p20V_25C.lib,$(MACRO_LIBS))
VIEWS_LIBS_fast_1p32V_m40C = $(KIT_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %_fast_1p32V_m55C.lib,$(MACRO_LIBS))

# EXTRACTION
# Sign-off extracts once with the kit's OpenRCX rules and gives the slow and
# fast corners 1.12 and 0.88 times the capacitance (max and min RC) through
# the SPEF's capacitance unit. The views are made the same way.
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_CAP_slow_1p08V_125C = 1.12
VIEWS_CAP_typ_1p20V_25C = 1
VIEWS_CAP_fast_1p32V_m40C = 0.88

views_spef = $(VIEWS_DIR)/spef/boonville_shp_$(1).spef
views_sdc = $(VIEWS_DIR)/sdc/boonville_shp_$(1).sdc
views_liberty = $(VIEWS_DIR)/lib/boonville_shp_$(1).lib

define views_corner_spef
sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEWS_CAP_$(1)) PF/' $(VIEWS_DIR)/spef/extracted.spef > $(call views_spef,$(1))
grep -q '^\*C_UNIT $(VIEWS_CAP_$(1)) PF$$' $(call views_spef,$(1))

endef

define views_mode_sdc
VIEWS_LIBS="$(VIEWS_LIBS_slow_1p08V_125C)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(call views_spef,slow_1p08V_125C) \
	VIEWS_MODE=$(1) VIEWS_SDC=$(call views_sdc,$(1)) \
	$(VIEWS_OPENROAD) flow/views_sdc.tcl > $(VIEWS_DIR)/logs/sdc_$(1).log 2>&1

endef

define views_corner_liberty
VIEWS_LIBS="$(VIEWS_LIBS_$(1))" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(call views_spef,$(1)) \
	VIEWS_SDC=$(call views_sdc,func) VIEWS_CORNER=$(1) VIEWS_LIBERTY=$(call views_liberty,$(1)) \
	$(VIEWS_OPENROAD) flow/views_liberty.tcl > $(VIEWS_DIR)/logs/liberty_$(1).log 2>&1

endef

.PHONY: views views-check

views: final $(MACRO_LIBS)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/spef $(VIEWS_DIR)/sdc $(VIEWS_DIR)/lib $(VIEWS_DIR)/logs
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS_DIR)/boonville_shp.gds
	cp $(FLOW_REPORTS)/scan_chains.rpt $(VIEWS_DIR)/boonville_shp_scan_chains.rpt
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$(VIEWS_DIR)/boonville_shp.v VIEWS_PHYSICAL_NETLIST=$(VIEWS_DIR)/boonville_shp_physical.v \
		$(VIEWS_OPENROAD) flow/views_netlist.tcl > $(VIEWS_DIR)/logs/netlist.log 2>&1
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_DIR)/boonville_shp.lef \
		$(VIEWS_OPENROAD) flow/views_lef.tcl > $(VIEWS_DIR)/logs/lef.log 2>&1
	VIEWS_ODB=$(VIEWS_ODB) TECH_LEF=$(TECH_LEF) EXTRACTION_RULES=$(EXTRACTION_RULES) VIEWS_SPEF=$(VIEWS_DIR)/spef/extracted.spef \
		$(VIEWS_OPENROAD) flow/views_spef.tcl > $(VIEWS_DIR)/logs/spef.log 2>&1
	$(foreach corner,$(VIEWS_CORNERS),$(call views_corner_spef,$(corner)))
	rm $(VIEWS_DIR)/spef/extracted.spef
	$(foreach mode,$(VIEWS_MODES),$(call views_mode_sdc,$(mode)))
	$(foreach corner,$(VIEWS_CORNERS),$(call views_corner_liberty,$(corner)))
	ls -l $(VIEWS_DIR) $(VIEWS_DIR)/*/

# READ-BACK TEST
views-check:
	python3 scripts/views_check.py --views $(VIEWS_DIR) \
		$(foreach corner,$(VIEWS_CORNERS),$(foreach lib,$(VIEWS_LIBS_$(corner)),--lib $(corner) $(lib)))
