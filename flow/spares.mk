# RELEASE 1.2 SPARE CELLS
# Spare clusters and a spare register bank are placed into release 1.1's
# final database, which keeps every cell, wire and the clock tree. The level
# reads the updated kit, as release 1.1 does.
SPARES_DESIGN := $(DESIGN_NAME)_spares
SPARES_RESULTS_DIR := build/$(SPARES_DESIGN)
SPARES_START_DIR := $(ECO2_RESULTS_DIR)
SPARES_START_DEF := $(SPARES_START_DIR)/6_final.def
SPARES_TEST_DIR := $(ECO2_SOURCE_DIR)/tests
# Release 1.2 left the bank's clock nets typed SIGNAL. Later levels type them
# CLOCK.
SPARE_BANK_CLOCK := SIGNAL
SPARES_LEFS := $(TECH_LEF) $(KIT_UPDATE_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

ifneq ($(RESULTS_DIR),$(SPARES_START_DIR))

# COVERING
# Cluster targets over the free area of release 1.1, at a pitch of 200 um,
# so that every logic cell has a whole cluster within 250 um.
SPARE_PITCH := 200
SPARE_REACH := 250
SPARE_CLUSTERS := $(SPARES_RESULTS_DIR)/clusters.csv
# A level may start each spare in the free gap that the covering planned for
# it (planned), rather than in a block round its target.
SPARE_START := block
SPARE_CELL_PLACES := $(if $(filter planned,$(SPARE_START)),$(SPARES_RESULTS_DIR)/clusters_cells.csv)

$(SPARES_RESULTS_DIR)/clusters.inputs: $(SPARES_START_DEF) FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ scripts/spare_cover.py $(SPARES_START_DEF) $(SPARES_LEFS) -- "pitch $(SPARE_PITCH) reach $(SPARE_REACH)" $(if $(SPARE_CELL_PLACES),"cells planned")

$(SPARE_CLUSTERS): $(SPARES_RESULTS_DIR)/clusters.inputs
	@mkdir -p $(SPARES_RESULTS_DIR)/logs
	python3 scripts/spare_cover.py place --def $(SPARES_START_DEF) $(addprefix --lef ,$(SPARES_LEFS)) \
	  --pitch $(SPARE_PITCH) --reach $(SPARE_REACH) $(if $(SPARE_CELL_PLACES),--cells $(SPARE_CELL_PLACES)) --out $@ > $(SPARES_RESULTS_DIR)/logs/spare_cover.log 2>&1 \
	  || { tail -20 $(SPARES_RESULTS_DIR)/logs/spare_cover.log; rm -f $@; exit 1; }
	@tail -4 $(SPARES_RESULTS_DIR)/logs/spare_cover.log

# THE SPARE STAGE
SPARES_ENV = SLOW_LIB_FILES="$(ECO_SLOW_LIB_FILES)" FAST_LIB_FILES="$(ECO_FAST_LIB_FILES)" PLATFORM_DIR=$(KIT_UPDATE_DIR) \
  RESULTS_DIR=$(SPARES_RESULTS_DIR) REPORTS_DIR=$(SPARES_RESULTS_DIR)/reports LOG_DIR=$(SPARES_RESULTS_DIR)/logs \
  SPARES_START_ODB=$(SPARES_START_DIR)/6_final.odb SPARE_CLUSTERS=$(SPARE_CLUSTERS) SPARE_BANK_CLOCK=$(SPARE_BANK_CLOCK) \
  SPARE_CELL_PLACES=$(SPARE_CELL_PLACES)

SPARES_INPUTS := flow/spares.tcl flow/spares_final.tcl flow/setup.tcl flow/modes.tcl scripts/splice_nets.py \
                 $(CONSTRAINT_FILES) $(PRE_CLOSE_TCL) $(PRE_SPARES_TCL) $(PRE_SPARES_FINAL_TCL) $(KIT_UPDATE_FILES) $(FLOW_LIB_FILES)

$(SPARES_RESULTS_DIR)/spares.inputs: $(KIT_UPDATE_FILES) $(FLOW_LIB_FILES) FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ $(SPARES_INPUTS) -- "$(PNR_VERSION)" $(if $(filter-out SIGNAL,$(SPARE_BANK_CLOCK)),"bank clock $(SPARE_BANK_CLOCK)")

# Placement and routing with release 1.1's clock nets held, then their
# original wiring spliced back, and the layout read back for the checks and
# the database.
$(SPARES_RESULTS_DIR)/6_final.odb $(SPARES_RESULTS_DIR)/6_final.def $(SPARES_RESULTS_DIR)/6_final.v &: \
    $(SPARES_START_DIR)/6_final.odb $(SPARES_START_DEF) $(SPARE_CLUSTERS) $(SPARES_RESULTS_DIR)/spares.inputs
	@mkdir -p $(SPARES_RESULTS_DIR)/logs $(SPARES_RESULTS_DIR)/reports
	@rm -f $(addprefix $(SPARES_RESULTS_DIR)/,6_1_spares.def held_nets.txt 6_final.odb 6_final.def 6_final.v)
	$(SPARES_ENV) $(PNR) flow/spares.tcl > $(SPARES_RESULTS_DIR)/logs/6_1_spares.log 2>&1 \
	  || { tail -20 $(SPARES_RESULTS_DIR)/logs/6_1_spares.log; exit 1; }
	@grep -h "^Held clock nets\|^Spare cells\|^Changed instances" $(SPARES_RESULTS_DIR)/logs/6_1_spares.log
	python3 scripts/splice_nets.py --layout $(SPARES_RESULTS_DIR)/6_1_spares.def --start $(SPARES_START_DEF) \
	  --held $(SPARES_RESULTS_DIR)/held_nets.txt --new-prefix spare_ --out $(SPARES_RESULTS_DIR)/6_final.def
	$(SPARES_ENV) CELL_LEFS="$(filter-out $(TECH_LEF),$(SPARES_LEFS))" $(PNR) flow/spares_final.tcl \
	  > $(SPARES_RESULTS_DIR)/logs/6_2_spares_final.log 2>&1 \
	  || { rm -f $(SPARES_RESULTS_DIR)/6_final.def; tail -20 $(SPARES_RESULTS_DIR)/logs/6_2_spares_final.log; exit 1; }
	@grep -h "^Electrical violations" $(SPARES_RESULTS_DIR)/logs/6_2_spares_final.log

$(SPARES_RESULTS_DIR)/6_final.gds.inputs: $(KIT_UPDATE_FILES) FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ $(ECO_GDS_INPUTS) -- "$(KLAYOUT_VERSION)"

$(SPARES_RESULTS_DIR)/6_final.gds: $(SPARES_RESULTS_DIR)/6_final.def $(SPARES_RESULTS_DIR)/6_final.gds.inputs
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --map $(LAYER_MAP) --top $(DESIGN_NAME) --out $@ \
	  $(addprefix --lef ,$(SPARES_LEFS)) $(addprefix --gds ,$(GDS_FILES)) \
	  > $(SPARES_RESULTS_DIR)/logs/6_final_gds.log 2>&1 || { tail -5 $(SPARES_RESULTS_DIR)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(SPARES_RESULTS_DIR)/logs/6_final_gds.log

.PHONY: spares spares-list
spares: $(SPARES_RESULTS_DIR)/6_final.gds

# INVENTORY, HOOKUP LIST AND CHANGED INSTANCES
# The list of changed instances is generated here and committed. Release
# 1.2's inventory and hookup list stay in the level's folder, since the
# committed ones come from the newest layout (eco3-list).
spares-list: $(SPARES_RESULTS_DIR)/6_final.def
	@mkdir -p eco $(SPARES_RESULTS_DIR)/lists
	python3 scripts/spare_hookup.py --def $< $(addprefix --lef ,$(SPARES_LEFS)) --target spares-list \
	  --inventory $(SPARES_RESULTS_DIR)/lists/spare_inventory.txt --hookup $(SPARES_RESULTS_DIR)/lists/spare_hookup.txt
	{ echo "# Generated by make spares-list (flow/spares.tcl) from the spare stage on release 1.1."; \
	  echo "# change instance master"; cat $(SPARES_RESULTS_DIR)/changed_instances.txt; } > eco/changed_instances_spares.txt
	@grep -h "^Changed instances" $(SPARES_RESULTS_DIR)/logs/6_1_spares.log

# doc/spares.png is generated from the spare level's final DEF by this rule
# and committed.
.PHONY: spares-picture
spares-picture: $(SPARES_RESULTS_DIR)/6_final.def scripts/spare_picture.py scripts/def_reader.py
	@mkdir -p $(SPARES_RESULTS_DIR)/logs
	$(PYTHON_EXE) scripts/spare_picture.py --def $< --lef $(SPARES_LEFS) --reach $(SPARE_REACH) --out doc/spares.png \
	  > $(SPARES_RESULTS_DIR)/logs/spare_picture.log 2>&1 || { tail -5 $(SPARES_RESULTS_DIR)/logs/spare_picture.log; exit 1; }
	@tail -1 $(SPARES_RESULTS_DIR)/logs/spare_picture.log

# SPARE CHECKS
# The layout checks of release 1.1 on the spare layout, the spares' own
# checks, the macro comparison and the wiring comparison with release 1.1,
# and the scan flush and four-state reset run on its netlist.
SPARES_LAYOUT_CHECKS := $(addprefix spares-,$(LAYOUT_CHECKS))
SPARES_CHECK_DEF ?= $(SPARES_RESULTS_DIR)/6_final.def

.PHONY: spares-checks spares-cover spares-structure spares-floorplan spares-wiring $(SPARES_LAYOUT_CHECKS)
spares-checks: $(SPARES_LAYOUT_CHECKS) spares-cover spares-structure spares-floorplan spares-wiring
	$(MAKE) scan-flush four-state-reset NETLIST_CHECK_DIR=$(SPARES_RESULTS_DIR) NETLIST_TEST_DIR=$(SPARES_TEST_DIR)

# tests/cases/spares_cluster_removed.sed makes a layout that this must fail.
spares-cover: $(SPARES_CHECK_DEF)
	@mkdir -p $(SPARES_RESULTS_DIR)/reports
	python3 scripts/spare_cover.py check --def $< $(addprefix --lef ,$(SPARES_LEFS)) --reach $(SPARE_REACH) \
	  > $(SPARES_RESULTS_DIR)/reports/spare_cover.rpt 2>&1 || { tail -20 $(SPARES_RESULTS_DIR)/reports/spare_cover.rpt; exit 1; }
	@tail -3 $(SPARES_RESULTS_DIR)/reports/spare_cover.rpt

# tests/cases/spares_*.sed each make a layout that this must fail.
spares-structure: $(SPARES_CHECK_DEF)
	@mkdir -p $(SPARES_RESULTS_DIR)/reports
	python3 scripts/check_spares.py --def $< $(addprefix --lef ,$(SPARES_LEFS)) \
	  > $(SPARES_RESULTS_DIR)/reports/spare_structure.rpt 2>&1 || { grep "FAIL" $(SPARES_RESULTS_DIR)/reports/spare_structure.rpt; exit 1; }
	@cat $(SPARES_RESULTS_DIR)/reports/spare_structure.rpt

spares-floorplan: $(SPARES_CHECK_DEF) $(SPARES_START_DEF)
	@mkdir -p $(SPARES_RESULTS_DIR)/reports
	CHECK_DEF=$< START_DEF=$(SPARES_START_DEF) $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(SPARES_RESULTS_DIR)/reports/6_final_floorplan.rpt 2>&1 || { grep "^Check\|^  \|^Floorplan" $(SPARES_RESULTS_DIR)/reports/6_final_floorplan.rpt; exit 1; }
	@grep "^Macros compared\|^Floorplan check" $(SPARES_RESULTS_DIR)/reports/6_final_floorplan.rpt

# Every wire of release 1.1 must stay where it was, clock nets above all,
# since the chip balances its three copies to the insertion delays that
# release 1.1's views give.
spares-wiring: $(SPARES_CHECK_DEF) $(SPARES_START_DEF)
	@mkdir -p $(SPARES_RESULTS_DIR)/reports
	python3 scripts/compare_wiring.py --start $(SPARES_START_DEF) --final $< --new-prefix spare_ --hold clock \
	  > $(SPARES_RESULTS_DIR)/reports/spare_wiring.rpt 2>&1 || { tail -20 $(SPARES_RESULTS_DIR)/reports/spare_wiring.rpt; exit 1; }
	@tail -4 $(SPARES_RESULTS_DIR)/reports/spare_wiring.rpt

$(SPARES_LAYOUT_CHECKS): spares-%: $(SPARES_RESULTS_DIR)/6_final.def $(SPARES_RESULTS_DIR)/6_final.gds
	@mkdir -p $(SPARES_RESULTS_DIR)/reports
	$(ECO_CHECK_ENV) CHECK_DEF=$(SPARES_RESULTS_DIR)/6_final.def CHECK_LAYOUT=$(SPARES_RESULTS_DIR)/6_final.def \
	  CHECK_GDS=$(SPARES_RESULTS_DIR)/6_final.gds $(OPENROAD) scripts/$*.tcl > $(SPARES_RESULTS_DIR)/reports/6_final_$*.rpt 2>&1 \
	  || { grep -v "^\[\|^  sg13g2\|^  RM_" $(SPARES_RESULTS_DIR)/reports/6_final_$*.rpt | tail -20; exit 1; }
	@tail -1 $(SPARES_RESULTS_DIR)/reports/6_final_$*.rpt

# LIMIT SHARES
# Every driver's share of its capacitance and slew limits on the updated
# kit, from the parasitics that a sign-off run of the level left in its
# folder (build/signoff/<level> after make signoff).
define limit_share
	@mkdir -p $(1)/reports
	DESIGN_NAME=$(DESIGN_NAME) CHECK_SDC=$(SDC_FILE) TECH_LEF=$(TECH_LEF) SC_LEF=$(KIT_UPDATE_DIR)/lef/sg13g2_stdcell.lef \
	  ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" SLOW_LIB_FILES="$(ECO_SLOW_LIB_FILES)" FAST_LIB_FILES="$(ECO_FAST_LIB_FILES)" \
	  CHECK_NETLIST=$(1)/6_final.v SLOW_SPEF=$(2)/parasitics/slow_1p08V_125C.spef FAST_SPEF=$(2)/parasitics/fast_1p32V_m40C.spef \
	  $(OPENROAD) -threads $(NUM_CORES) scripts/limit_share.tcl > $(1)/reports/limit_share.rpt 2>&1 \
	  || { tail -5 $(1)/reports/limit_share.rpt; exit 1; }
	@grep "^slow\|^fast\|^Limit share" $(1)/reports/limit_share.rpt
endef

SPARES_SHARE_SIGNOFF ?= build/signoff/$(SPARES_DESIGN)
ECO2_SHARE_SIGNOFF ?= build/signoff/$(ECO2_DESIGN)

.PHONY: spares-limit-share eco2-limit-share
spares-limit-share:
	$(call limit_share,$(SPARES_RESULTS_DIR),$(SPARES_SHARE_SIGNOFF))

eco2-limit-share:
	$(call limit_share,$(ECO2_RESULTS_DIR),$(ECO2_SHARE_SIGNOFF))

# VIEWS
# Written as release 1.1's are, one session a corner.
SPARES_VIEWS_DIR := $(SPARES_RESULTS_DIR)/views
SPARES_VIEW_FILES := $(addprefix $(SPARES_VIEWS_DIR)/$(DESIGN_NAME), .lef .v .gds _func.sdc _shift.sdc \
                       $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

define spares_view_session
	@mkdir -p $(SPARES_RESULTS_DIR)/logs $(SPARES_VIEWS_DIR)
	@rm -f $(2)
	$(SPARES_ENV) VIEWS_DIR=$(SPARES_VIEWS_DIR) VIEW_SESSION=$(1) VIEW_LIB_FILES="$(ECO_VIEW_LIBS_$(1))" \
	  $(PNR) flow/views.tcl > $(SPARES_RESULTS_DIR)/logs/views_$(1).log 2>&1 \
	  || { tail -20 $(SPARES_RESULTS_DIR)/logs/views_$(1).log; exit 1; }
endef

.PHONY: spares-views spares-clock
spares-views: $(SPARES_VIEW_FILES)

$(SPARES_VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(SPARES_VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(SPARES_RESULTS_DIR)/6_final.odb $(VIEW_INPUTS) \
    $(KIT_UPDATE_FILES) $(ECO_VIEW_LIBS_typ)
	$(call spares_view_session,$*,$(SPARES_VIEWS_DIR)/$(DESIGN_NAME)_$*.lib $(SPARES_VIEWS_DIR)/$(DESIGN_NAME)_$*.spef)
	@grep -h "^Clock insertion" $(SPARES_RESULTS_DIR)/logs/views_$*.log

SPARES_BLOCK_VIEWS := $(addprefix $(SPARES_VIEWS_DIR)/$(DESIGN_NAME), .lef _func.sdc _shift.sdc)

$(SPARES_BLOCK_VIEWS) &: $(SPARES_RESULTS_DIR)/6_final.odb $(SPARES_VIEWS_DIR)/$(DESIGN_NAME)_slow.spef $(VIEW_INPUTS)
	$(call spares_view_session,block,$(SPARES_BLOCK_VIEWS))
	@! grep -q "LAYER TopMetal2" $(SPARES_VIEWS_DIR)/$(DESIGN_NAME).lef \
	  || { rm -f $(SPARES_BLOCK_VIEWS); echo "the abstract holds TopMetal2, which belongs to the chip"; exit 1; }

$(SPARES_VIEWS_DIR)/$(DESIGN_NAME).v: $(SPARES_RESULTS_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(SPARES_VIEWS_DIR)/$(DESIGN_NAME).gds: $(SPARES_RESULTS_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Each corner's insertion delay from the views' sessions, against release
# 1.1's, for the chip's balancing of its three copies.
spares-clock: $(addprefix $(SPARES_VIEWS_DIR)/$(DESIGN_NAME)_,$(addsuffix .lib,$(VIEW_CORNERS))) \
    $(addprefix $(ECO2_VIEWS_DIR)/$(DESIGN_NAME)_,$(addsuffix .lib,$(VIEW_CORNERS)))
	python3 scripts/compare_insertion.py $(foreach corner,$(VIEW_CORNERS),--start $(ECO2_RESULTS_DIR)/logs/views_$(corner).log \
	  --final $(SPARES_RESULTS_DIR)/logs/views_$(corner).log) | tee $(SPARES_RESULTS_DIR)/reports/spare_insertion.rpt

# VIEW CHECKS
SPARES_VIEW_CHECK_DIR := $(SPARES_RESULTS_DIR)/reports/views
SPARES_VIEW_CHECK_FILES = CHECK_CELL_LEF=$(KIT_UPDATE_DIR)/lef/sg13g2_stdcell.lef CHECK_LEF=$(SPARES_VIEWS_DIR)/$(DESIGN_NAME).lef \
  CHECK_NETLIST=$(SPARES_VIEWS_DIR)/$(DESIGN_NAME).v
SPARES_VIEW_CHECKS := $(addprefix spares-views-check-,netlist abstract $(VIEW_CORNERS))

.PHONY: spares-views-check $(SPARES_VIEW_CHECKS)
spares-views-check: $(SPARES_VIEW_CHECKS)

spares-views-check-netlist: $(SPARES_VIEW_FILES)
	$(call view_check,netlist,,$(SPARES_VIEW_CHECK_DIR),$(SPARES_VIEW_CHECK_FILES) CHECK_LIBS="$(ECO_VIEW_LIBS_slow)")

spares-views-check-abstract: spares-views-check-netlist
	$(call view_check,abstract,,$(SPARES_VIEW_CHECK_DIR),$(SPARES_VIEW_CHECK_FILES))

$(addprefix spares-views-check-,$(VIEW_CORNERS)): spares-views-check-%: spares-views-check-netlist
	$(call view_check,flat,$*,$(SPARES_VIEW_CHECK_DIR),$(SPARES_VIEW_CHECK_FILES) CHECK_LIBS="$(ECO_VIEW_LIBS_$*)" \
	  CHECK_SPEF=$(SPARES_VIEWS_DIR)/$(DESIGN_NAME)_$*.spef)
	$(call view_check,liberty,$*,$(SPARES_VIEW_CHECK_DIR),$(SPARES_VIEW_CHECK_FILES) CHECK_LIB=$(SPARES_VIEWS_DIR)/$(DESIGN_NAME)_$*.lib \
	  CHECK_CELL_LIB=$(firstword $(ECO_VIEW_LIBS_$*)))

endif
