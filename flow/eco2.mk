# RELEASE 1.1 SOURCES
# The frozen RTL, model and bench are copied beside the build and patched
# there with the release 1.1 change, so that the released levels keep their
# own sources. eco/prach_detector_eco2.json names the patched copy.
ECO2_DESIGN := $(DESIGN_NAME)_eco2
ECO2_RESULTS_DIR := build/$(ECO2_DESIGN)
ECO2_SOURCE_DIR := $(ECO2_RESULTS_DIR)/source
ECO2_PATCHES := eco/rtl.patch eco/bench.patch
ECO2_JSON := eco/$(ECO2_DESIGN).json

# A patched copy: $(1) is its folder, $(2) the patches in order and $(3) the
# test folders that go with the bench.
define patched_source
$(1)/source.inputs: FORCE
	@mkdir -p $$(@D)
	@scripts/stage_inputs.sh $$@ $(2) $$(sort $$(wildcard rtl/*.sv tb/*.sv model/*.sv $(addsuffix /*,$(3))))

$(1)/patched: $(1)/source.inputs
	rm -rf $(1)/rtl $(1)/tb $(1)/model $(1)/tests $$@
	mkdir -p $(1)/tests
	cp -r rtl tb model $(1)/
	cp -r $(3) $(1)/tests/
	for patch in $(2); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(1) < $$$$patch || exit 1; \
	done
	touch $$@
endef

$(eval $(call patched_source,$(ECO2_SOURCE_DIR),$(ECO2_PATCHES),tests/reset tests/scan))

.PHONY: eco2-source eco2-sim
eco2-source: $(ECO2_SOURCE_DIR)/patched

# Every run of the patched bench on the patched RTL.
eco2-sim: $(ECO2_SOURCE_DIR)/patched
	$(MAKE) sim DESIGN_JSON=$(ECO2_JSON) RESULTS_DIR=$(ECO2_RESULTS_DIR)

# The rules below belong to the top make. Synthesis and the bench of the
# patched copy run in a make of their own with RESULTS_DIR set to the
# level's folder, where the first close's rules serve.
ifneq ($(RESULTS_DIR),$(ECO2_RESULTS_DIR))

# SYNTHESIS OF THE PATCHED RTL
# The patched copy is synthesized as the first close was, with the five cells
# that the kit update drops barred as well, so that none of them comes back
# and every unchanged unit maps as it did.
KIT_DROPPED_CELLS := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_16 sg13g2_inv_16
ECO2_SYNTH_VARS := DESIGN_JSON=$(ECO2_JSON) RESULTS_DIR=$(ECO2_RESULTS_DIR) REPORTS_DIR=$(ECO2_RESULTS_DIR)/reports \
  LOG_DIR=$(ECO2_RESULTS_DIR)/logs DONT_USE_CELLS="$(DONT_USE_CELLS) $(KIT_DROPPED_CELLS)"

$(ECO2_RESULTS_DIR)/1_synth.v: $(ECO2_SOURCE_DIR)/patched FORCE
	$(MAKE) --no-print-directory $@ $(ECO2_SYNTH_VARS)

.PHONY: eco2-synth
eco2-synth: $(ECO2_RESULTS_DIR)/1_synth.v

# CHANGED CONES
# The patched netlist is compared with the one that the released layout was
# built from, register by register, and the changed fan-in cones are written
# out for the ECO.
ECO2_CONES := $(ECO2_RESULTS_DIR)/eco2_cones.tcl

$(ECO2_RESULTS_DIR)/eco2_cones.inputs: $(ECO2_RESULTS_DIR)/1_synth.v FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ scripts/eco_cones.py $(RESULTS_DIR)/1_synth.v $(ECO2_RESULTS_DIR)/1_synth.v \
	  $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES)

$(ECO2_CONES): $(ECO2_RESULTS_DIR)/eco2_cones.inputs
	@mkdir -p $(ECO2_RESULTS_DIR)/reports
	python3 scripts/eco_cones.py --start $(RESULTS_DIR)/1_synth.v --patched $(ECO2_RESULTS_DIR)/1_synth.v \
	  --lef $(SC_LEF) $(addprefix --lef ,$(ADDITIONAL_LEFS)) $(addprefix --lib ,$(SLOW_LIB_FILES)) --out $@ --report $(ECO2_RESULTS_DIR)/reports/eco2_cones.txt

# THE ECO
# The second ECO starts from the released ECO's database, on the updated kit.
ECO2_ENV = SLOW_LIB_FILES="$(ECO_SLOW_LIB_FILES)" FAST_LIB_FILES="$(ECO_FAST_LIB_FILES)" PLATFORM_DIR=$(KIT_UPDATE_DIR) \
  RESULTS_DIR=$(ECO2_RESULTS_DIR) REPORTS_DIR=$(ECO2_RESULTS_DIR)/reports LOG_DIR=$(ECO2_RESULTS_DIR)/logs \
  ECO_START_ODB=$(ECO_RESULTS_DIR)/6_final.odb ECO_CONES_TCL=$(ECO2_CONES)

ECO2_INPUTS := flow/eco2.tcl flow/setup.tcl flow/modes.tcl flow/hold.tcl $(CONSTRAINT_FILES) $(PRE_CLOSE_TCL) $(PRE_ECO2_TCL) \
               $(KIT_UPDATE_FILES) $(FLOW_LIB_FILES)

$(ECO2_RESULTS_DIR)/eco2.inputs: $(KIT_UPDATE_FILES) $(FLOW_LIB_FILES) FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ $(ECO2_INPUTS) -- "$(PNR_VERSION)"

$(ECO2_RESULTS_DIR)/6_final.odb $(ECO2_RESULTS_DIR)/6_final.def $(ECO2_RESULTS_DIR)/6_final.v &: \
    $(ECO_RESULTS_DIR)/6_final.odb $(ECO2_CONES) $(ECO2_RESULTS_DIR)/eco2.inputs
	@mkdir -p $(ECO2_RESULTS_DIR)/logs $(ECO2_RESULTS_DIR)/reports
	@rm -f $(ECO2_RESULTS_DIR)/6_final.odb $(ECO2_RESULTS_DIR)/6_final.def $(ECO2_RESULTS_DIR)/6_final.v
	$(ECO2_ENV) $(PNR) flow/eco2.tcl > $(ECO2_RESULTS_DIR)/logs/6_eco2.log 2>&1 \
	  || { tail -20 $(ECO2_RESULTS_DIR)/logs/6_eco2.log; exit 1; }
	@grep -h "^Functional change\|^Clock gate\|^Scan\|^Changed instances\|^Electrical violations" $(ECO2_RESULTS_DIR)/logs/6_eco2.log

$(ECO2_RESULTS_DIR)/6_final.gds.inputs: $(KIT_UPDATE_FILES) FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ $(ECO_GDS_INPUTS) -- "$(KLAYOUT_VERSION)"

$(ECO2_RESULTS_DIR)/6_final.gds: $(ECO2_RESULTS_DIR)/6_final.def $(ECO2_RESULTS_DIR)/6_final.gds.inputs
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --map $(LAYER_MAP) --top $(DESIGN_NAME) --out $@ \
	  $(addprefix --lef ,$(TECH_LEF) $(KIT_UPDATE_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)) $(addprefix --gds ,$(GDS_FILES)) \
	  > $(ECO2_RESULTS_DIR)/logs/6_final_gds.log 2>&1 || { tail -5 $(ECO2_RESULTS_DIR)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(ECO2_RESULTS_DIR)/logs/6_final_gds.log

.PHONY: eco2
eco2: $(ECO2_RESULTS_DIR)/6_final.gds

# CHANGED INSTANCES
# eco/changed_instances_eco2.txt is generated by this rule from the second
# ECO's list and committed with the hand-off.
.PHONY: eco2-list
eco2-list: $(ECO2_RESULTS_DIR)/6_final.def
	@mkdir -p eco
	{ echo "# Generated by make eco2-list (flow/eco2.tcl) from the functional ECO on the released ECO."; \
	  echo "# change instance master"; cat $(ECO2_RESULTS_DIR)/changed_instances.txt; } > eco/changed_instances_eco2.txt
	@grep -h "^Changed instances" $(ECO2_RESULTS_DIR)/logs/6_eco2.log

# ECO CHECKS
# The layout checks of the first ECO on the second one's layout, its own
# change check, the macro comparison with the released ECO, and the scan
# flush and four-state reset run on its netlist with the patched benches.
ECO2_LAYOUT_CHECKS := $(addprefix eco2-,$(LAYOUT_CHECKS))

.PHONY: eco2-checks eco2-changes eco2-floorplan eco2-register-skew $(ECO2_LAYOUT_CHECKS)
eco2-checks: $(ECO2_LAYOUT_CHECKS) eco2-changes eco2-floorplan eco2-register-skew
	$(MAKE) scan-flush four-state-reset NETLIST_CHECK_DIR=$(ECO2_RESULTS_DIR) NETLIST_TEST_DIR=$(ECO2_SOURCE_DIR)/tests

# Every cell of the change must be added as synthesized, and nothing else
# may be added, removed or moved but repair cells, the new clock leaves and
# the dead cones. ECO2_CHANGES can name another list, such as
# tests/cases/eco2_changes_bad.txt.
ECO2_CHANGES ?= $(ECO2_RESULTS_DIR)/changed_instances.txt

eco2-changes: $(ECO2_RESULTS_DIR)/6_final.def
	python3 scripts/check_eco2_changes.py $(ECO2_CHANGES) --cones $(ECO2_CONES) \
	  --start-count $$(sed -n 's/^Changed instances: [0-9]* of \([0-9]*\) .*/\1/p' $(ECO2_RESULTS_DIR)/logs/6_eco2.log)

ECO2_FLOORPLAN_DEF ?= $(ECO2_RESULTS_DIR)/6_final.def

eco2-floorplan: $(ECO2_FLOORPLAN_DEF) $(ECO_RESULTS_DIR)/6_final.def
	@mkdir -p $(ECO2_RESULTS_DIR)/reports
	CHECK_DEF=$< START_DEF=$(ECO_RESULTS_DIR)/6_final.def $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(ECO2_RESULTS_DIR)/reports/6_final_floorplan.rpt 2>&1 || { grep "^Check\|^  \|^Floorplan" $(ECO2_RESULTS_DIR)/reports/6_final_floorplan.rpt; exit 1; }
	@grep "^Macros compared\|^Floorplan check" $(ECO2_RESULTS_DIR)/reports/6_final_floorplan.rpt

# The new registers' clock arrival against the rest of the register file,
# and the slack on their paths, at both corners.
eco2-register-skew: $(ECO2_RESULTS_DIR)/6_final.def
	@mkdir -p $(ECO2_RESULTS_DIR)/reports
	$(ECO_CHECK_ENV) CHECK_DEF=$< ADDED_REGISTERS="u_ring.u_registers.*floor*" ADDED_UNIT=u_ring.u_registers \
	  $(OPENROAD) scripts/register_skew.tcl > $(ECO2_RESULTS_DIR)/reports/6_final_register_skew.rpt 2>&1 \
	  || { grep "^ERROR\|^Mean\|^Worst" $(ECO2_RESULTS_DIR)/reports/6_final_register_skew.rpt; exit 1; }
	@grep "^slow\|^fast\|^Mean\|^Worst\|^Register skew" $(ECO2_RESULTS_DIR)/reports/6_final_register_skew.rpt

$(ECO2_LAYOUT_CHECKS): eco2-%: $(ECO2_RESULTS_DIR)/6_final.def $(ECO2_RESULTS_DIR)/6_final.gds
	@mkdir -p $(ECO2_RESULTS_DIR)/reports
	$(ECO_CHECK_ENV) CHECK_DEF=$(ECO2_RESULTS_DIR)/6_final.def CHECK_LAYOUT=$(ECO2_RESULTS_DIR)/6_final.def \
	  CHECK_GDS=$(ECO2_RESULTS_DIR)/6_final.gds $(OPENROAD) scripts/$*.tcl > $(ECO2_RESULTS_DIR)/reports/6_final_$*.rpt 2>&1 \
	  || { grep -v "^\[\|^  sg13g2\|^  RM_" $(ECO2_RESULTS_DIR)/reports/6_final_$*.rpt | tail -20; exit 1; }
	@tail -1 $(ECO2_RESULTS_DIR)/reports/6_final_$*.rpt

# VIEWS
# The second ECO's hand-off views, written as the first ECO's are, with the
# updated kit's cells and rules.
ECO2_VIEWS_DIR := $(ECO2_RESULTS_DIR)/views
ECO2_VIEW_FILES := $(addprefix $(ECO2_VIEWS_DIR)/$(DESIGN_NAME), .lef .v .gds _func.sdc _shift.sdc \
                     $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

define eco2_view_session
	@mkdir -p $(ECO2_RESULTS_DIR)/logs $(ECO2_VIEWS_DIR)
	@rm -f $(2)
	$(ECO2_ENV) VIEWS_DIR=$(ECO2_VIEWS_DIR) VIEW_SESSION=$(1) VIEW_LIB_FILES="$(ECO_VIEW_LIBS_$(1))" \
	  $(PNR) flow/views.tcl > $(ECO2_RESULTS_DIR)/logs/views_$(1).log 2>&1 \
	  || { tail -20 $(ECO2_RESULTS_DIR)/logs/views_$(1).log; exit 1; }
endef

.PHONY: eco2-views
eco2-views: $(ECO2_VIEW_FILES)

$(ECO2_VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(ECO2_VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(ECO2_RESULTS_DIR)/6_final.odb $(VIEW_INPUTS) \
    $(KIT_UPDATE_FILES) $(ECO_VIEW_LIBS_typ)
	$(call eco2_view_session,$*,$(ECO2_VIEWS_DIR)/$(DESIGN_NAME)_$*.lib $(ECO2_VIEWS_DIR)/$(DESIGN_NAME)_$*.spef)
	@grep -h "^Clock insertion" $(ECO2_RESULTS_DIR)/logs/views_$*.log

ECO2_BLOCK_VIEWS := $(addprefix $(ECO2_VIEWS_DIR)/$(DESIGN_NAME), .lef _func.sdc _shift.sdc)

$(ECO2_BLOCK_VIEWS) &: $(ECO2_RESULTS_DIR)/6_final.odb $(ECO2_VIEWS_DIR)/$(DESIGN_NAME)_slow.spef $(VIEW_INPUTS)
	$(call eco2_view_session,block,$(ECO2_BLOCK_VIEWS))
	@! grep -q "LAYER TopMetal2" $(ECO2_VIEWS_DIR)/$(DESIGN_NAME).lef \
	  || { rm -f $(ECO2_BLOCK_VIEWS); echo "the abstract holds TopMetal2, which belongs to the chip"; exit 1; }

$(ECO2_VIEWS_DIR)/$(DESIGN_NAME).v: $(ECO2_RESULTS_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_VIEWS_DIR)/$(DESIGN_NAME).gds: $(ECO2_RESULTS_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# VIEW CHECKS
ECO2_VIEW_CHECK_DIR := $(ECO2_RESULTS_DIR)/reports/views
ECO2_VIEW_CHECK_LEF ?= $(ECO2_VIEWS_DIR)/$(DESIGN_NAME).lef
ECO2_VIEW_CHECK_NETLIST ?= $(ECO2_VIEWS_DIR)/$(DESIGN_NAME).v
ECO2_VIEW_CHECK_LIB_slow ?= $(ECO2_VIEWS_DIR)/$(DESIGN_NAME)_slow.lib
ECO2_VIEW_CHECK_LIB_typ ?= $(ECO2_VIEWS_DIR)/$(DESIGN_NAME)_typ.lib
ECO2_VIEW_CHECK_LIB_fast ?= $(ECO2_VIEWS_DIR)/$(DESIGN_NAME)_fast.lib

ECO2_VIEW_CHECK_FILES = CHECK_CELL_LEF=$(KIT_UPDATE_DIR)/lef/sg13g2_stdcell.lef CHECK_LEF=$(ECO2_VIEW_CHECK_LEF) \
  CHECK_NETLIST=$(ECO2_VIEW_CHECK_NETLIST)
ECO2_VIEW_CHECKS := $(addprefix eco2-views-check-,netlist abstract $(VIEW_CORNERS))

.PHONY: eco2-views-check $(ECO2_VIEW_CHECKS)
eco2-views-check: $(ECO2_VIEW_CHECKS)

eco2-views-check-netlist: $(ECO2_VIEW_FILES)
	$(call view_check,netlist,,$(ECO2_VIEW_CHECK_DIR),$(ECO2_VIEW_CHECK_FILES) CHECK_LIBS="$(ECO_VIEW_LIBS_slow)")

eco2-views-check-abstract: eco2-views-check-netlist
	$(call view_check,abstract,,$(ECO2_VIEW_CHECK_DIR),$(ECO2_VIEW_CHECK_FILES))

$(addprefix eco2-views-check-,$(VIEW_CORNERS)): eco2-views-check-%: eco2-views-check-netlist
	$(call view_check,flat,$*,$(ECO2_VIEW_CHECK_DIR),$(ECO2_VIEW_CHECK_FILES) CHECK_LIBS="$(ECO_VIEW_LIBS_$*)" \
	  CHECK_SPEF=$(ECO2_VIEWS_DIR)/$(DESIGN_NAME)_$*.spef)
	$(call view_check,liberty,$*,$(ECO2_VIEW_CHECK_DIR),$(ECO2_VIEW_CHECK_FILES) CHECK_LIB=$(ECO2_VIEW_CHECK_LIB_$*) \
	  CHECK_CELL_LIB=$(firstword $(ECO_VIEW_LIBS_$*)))

endif
