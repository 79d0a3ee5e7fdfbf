# RELEASE 2.0 LOW-POWER DERIVATIVE
# prach_detector_lp is a new implementation of release 1.3's function, from
# RTL, on the updated kit: release 1.3's patched RTL with one patch more, in
# a copy of its own. The first close's stages build it in a folder of their
# own, and the spare stage of release 1.2 adds the spares to its routed
# database. eco/prach_detector_lp.json names the patched copy.
LP_DESIGN := $(DESIGN_NAME)_lp
LP_RESULTS_DIR := build/$(LP_DESIGN)
LP_LAYOUT_DIR := $(LP_RESULTS_DIR)/layout
LP_SOURCE_DIR := $(LP_RESULTS_DIR)/source
LP_PATCHES := $(ECO3_PATCHES) eco/rtl_lp.patch
LP_JSON := eco/$(LP_DESIGN).json
LP_TEST_DIRS := tests/reset tests/scan tests/unit tests/unit_lp

$(eval $(call patched_source,$(LP_SOURCE_DIR),$(LP_PATCHES),$(LP_TEST_DIRS)))

.PHONY: lp-source lp-sim
lp-source: $(LP_SOURCE_DIR)/patched

# Every run of the locked bench on the derivative's RTL.
lp-sim: $(LP_SOURCE_DIR)/patched
	$(MAKE) sim DESIGN_JSON=$(LP_JSON) RESULTS_DIR=$(LP_LAYOUT_DIR)

# UPDATED PLATFORM
# The kit's platform with the kit update's cell Liberty, cell LEF, RC values
# and extraction rules in place of its own, as links beside the build, so
# that the first close's rules serve from synthesis on.
LP_PLATFORM_DIR := $(LP_RESULTS_DIR)/platform
KIT_PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

$(LP_PLATFORM_DIR)/linked: $(KIT_UPDATE_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)/lef $(@D)/lib
	for entry in $(KIT_PLATFORM_DIR)/*; do \
	  case $$(basename $$entry) in lef|lib) ;; *) ln -s $$entry $(@D)/ ;; esac; \
	done
	for entry in $(KIT_PLATFORM_DIR)/lef/* $(KIT_PLATFORM_DIR)/lib/*; do \
	  kind=$$(basename $$(dirname $$entry)); \
	  ln -s $$entry $(@D)/$$kind/; \
	done
	for file in setRC.tcl rcx_patterns.rules IHP_rcx_patterns.rules lef/sg13g2_stdcell.lef lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    lib/sg13g2_stdcell_typ_1p20V_25C.lib lib/sg13g2_stdcell_fast_1p32V_m40C.lib; do \
	  ln -sfn $(abspath $(KIT_UPDATE_DIR))/$$file $(@D)/$$file; \
	done
	touch $@

.PHONY: lp-platform
lp-platform: $(LP_PLATFORM_DIR)/linked

# LAYOUT STAGES
# The first close's stages, run by a make of their own on the derivative's
# copy and the updated platform. LP_LAYOUT_VARS holds what the derivative
# sets apart from the first close.
LP_PIN_PLACES := flow/pins_release13.txt
LP_LAYOUT_VARS := CTS_BUF_LIST="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" CTS_CLUSTER_DIAMETER=100 POWER_RECOVERY=100
LP_VARS = DESIGN_JSON=$(LP_JSON) RESULTS_DIR=$(LP_LAYOUT_DIR) PLATFORM_DIR=$(LP_PLATFORM_DIR) $(LP_LAYOUT_VARS)
LP_STAGES := 1_synth.v 2_floorplan.odb 3_place.odb 4_1_cts.odb 4_cts.odb 5_route.odb 5_1_close.odb 6_final.odb

ifneq ($(RESULTS_DIR),$(LP_LAYOUT_DIR))

$(addprefix $(LP_LAYOUT_DIR)/,$(LP_STAGES)): $(LP_SOURCE_DIR)/patched $(LP_PLATFORM_DIR)/linked FORCE
	$(MAKE) --no-print-directory $@ $(LP_VARS)

.PHONY: lp-synth lp-place lp-cts lp-route lp-layout lp-ci-flow lp-early
lp-synth: $(LP_LAYOUT_DIR)/1_synth.v
lp-place: $(LP_LAYOUT_DIR)/3_place.odb
lp-cts: $(LP_LAYOUT_DIR)/4_cts.odb
lp-route: $(LP_LAYOUT_DIR)/5_route.odb
lp-layout: $(LP_LAYOUT_DIR)/6_final.odb

# The derivative's flow through global placement, with the floorplan check
# and the equivalence of its placed netlist, as CI runs the first close's.
lp-ci-flow: $(LP_SOURCE_DIR)/patched $(LP_PLATFORM_DIR)/linked
	$(MAKE) --no-print-directory ci-flow $(LP_VARS)

# PINS
# Every level keeps release 1.3's pins. Their list was generated from
# release 1.3's final layout by this rule and committed. That layout is built
# at commit c90f5ca.
.PHONY: lp-pins
lp-pins:
	@test -f $(ECO3_RESULTS_DIR)/6_final.def || { echo "lp-pins: no release 1.3 layout $(ECO3_RESULTS_DIR)/6_final.def"; exit 1; }
	python3 scripts/pin_places.py --def $(ECO3_RESULTS_DIR)/6_final.def --out $(LP_PIN_PLACES)

# SPARES
# Release 1.2's spare stage on the derivative's routed database: clusters of
# 18 within 250 um of every logic cell and the bank near the register file,
# with the bank's clock nets typed CLOCK. Its result is the level's final
# layout.
LP_SPARE_VARS := SPARES_RESULTS_DIR=$(LP_RESULTS_DIR) SPARES_START_DIR=$(LP_LAYOUT_DIR) \
  SPARES_TEST_DIR=$(LP_SOURCE_DIR)/tests SPARE_BANK_CLOCK=CLOCK SPARE_START=planned

# The spare stage's own make serves these targets with its rules.
ifneq ($(SPARES_RESULTS_DIR),$(LP_RESULTS_DIR))
$(LP_RESULTS_DIR)/6_final.def $(LP_RESULTS_DIR)/6_final.gds: $(LP_LAYOUT_DIR)/6_final.odb FORCE
	$(MAKE) --no-print-directory $@ $(LP_SPARE_VARS)
endif

.PHONY: lp lp-list lp-checks lp-floorplan
lp: $(LP_RESULTS_DIR)/6_final.gds

# The inventory and hookup list of the derivative's spares, generated on its
# layout and committed.
lp-list: $(LP_RESULTS_DIR)/6_final.def
	@mkdir -p eco/lp
	python3 scripts/spare_hookup.py --def $< $(addprefix --lef ,$(SPARES_LEFS)) --target lp-list \
	  --inventory eco/lp/spare_inventory.txt --hookup eco/lp/spare_hookup.txt

# CHECKS
# Release 1.2's layout and spare checks on the derivative, the scan flush and
# the four-state reset on its netlist, and its macros, rows, pins and grid
# against the kit ECO's final layout.
lp-checks: lp-floorplan lp-unit lp-unit-cases
	$(MAKE) --no-print-directory -k spares-checks $(LP_SPARE_VARS)

# The kit ECO's layout is read as it stands, never built here.
lp-floorplan: $(LP_RESULTS_DIR)/6_final.def
	@test -f $(ECO_RESULTS_DIR)/6_final.def || { echo "lp-floorplan: no kit ECO layout $(ECO_RESULTS_DIR)/6_final.def"; exit 1; }
	@mkdir -p $(LP_RESULTS_DIR)/reports
	CHECK_DEF=$< START_DEF=$(ECO_RESULTS_DIR)/6_final.def $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(LP_RESULTS_DIR)/reports/6_final_floorplan_eco.rpt 2>&1 \
	  || { grep "^Check\|^  \|^Floorplan" $(LP_RESULTS_DIR)/reports/6_final_floorplan_eco.rpt; exit 1; }
	@grep "^Macros compared\|^Floorplan check" $(LP_RESULTS_DIR)/reports/6_final_floorplan_eco.rpt

# HAND-OFF
# The views are written and read back as the spare stage's are. The chip
# swaps them for another level's, so the abstract's size and pins must equal
# the kit ECO's; each corner's insertion delay is reported for the chip's
# balancing.
LP_VIEWS_DIR := $(LP_RESULTS_DIR)/views
LP_START_LEF ?= $(ECO_VIEWS_DIR)/$(DESIGN_NAME).lef

.PHONY: lp-views lp-views-check lp-lef lp-insertion
lp-views: $(LP_RESULTS_DIR)/6_final.gds
	$(MAKE) --no-print-directory spares-views $(LP_SPARE_VARS)

lp-views-check: lp-views
	$(MAKE) --no-print-directory -k spares-views-check $(LP_SPARE_VARS)

# tests/cases/lef_pin_moved.sed makes an abstract that this must fail.
lp-lef: lp-views
	@test -f $(LP_START_LEF) || { echo "lp-lef: no kit ECO abstract $(LP_START_LEF)"; exit 1; }
	python3 scripts/compare_lef_pins.py --start $(LP_START_LEF) --final $(LP_VIEWS_DIR)/$(DESIGN_NAME).lef \
	  > $(LP_RESULTS_DIR)/reports/lef_pins.rpt || { cat $(LP_RESULTS_DIR)/reports/lef_pins.rpt; exit 1; }
	@cat $(LP_RESULTS_DIR)/reports/lef_pins.rpt

lp-insertion: lp-views
	@grep -h "^Clock insertion" $(addprefix $(LP_RESULTS_DIR)/logs/views_,$(addsuffix .log,$(VIEW_CORNERS)))

lp-early: $(LP_LAYOUT_DIR)/3_place.odb $(KIT_UPDATE_FILES)
	signoff run signoff/$(LP_DESIGN).toml --early $(LP_LAYOUT_DIR)/3_place.def --out $(LP_RESULTS_DIR)/signoff_early

endif
