# RELEASE 1.3 SOURCES
# The error counter wrap flag is patched on top of release 1.1's patches, in
# a copy of its own, so that the frozen RTL and the released levels keep
# their sources. eco/prach_detector_eco3.json names the patched copy.
ECO3_DESIGN := $(DESIGN_NAME)_eco3
ECO3_RESULTS_DIR := build/$(ECO3_DESIGN)
ECO3_SOURCE_DIR := $(ECO3_RESULTS_DIR)/source
ECO3_PATCHES := $(ECO2_PATCHES) eco/rtl_wrap.patch eco/bench_wrap.patch
ECO3_JSON := eco/$(ECO3_DESIGN).json

$(eval $(call patched_source,$(ECO3_SOURCE_DIR),$(ECO3_PATCHES),tests/reset tests/scan tests/unit))

.PHONY: eco3-source eco3-sim
eco3-source: $(ECO3_SOURCE_DIR)/patched

# Every run of the patched bench on the patched RTL.
eco3-sim: $(ECO3_SOURCE_DIR)/patched
	$(MAKE) sim DESIGN_JSON=$(ECO3_JSON) RESULTS_DIR=$(ECO3_RESULTS_DIR)

ifneq ($(RESULTS_DIR),$(ECO3_RESULTS_DIR))

# SYNTHESIS OF THE PATCHED RTL
# Only for the netlist that equivalence compares the metal-only change with:
# the layout is never synthesized again. As in release 1.1, the updated kit's
# dropped cells are barred.
ECO3_SYNTH_VARS := DESIGN_JSON=$(ECO3_JSON) RESULTS_DIR=$(ECO3_RESULTS_DIR) REPORTS_DIR=$(ECO3_RESULTS_DIR)/reports \
  LOG_DIR=$(ECO3_RESULTS_DIR)/logs DONT_USE_CELLS="$(DONT_USE_CELLS) $(KIT_DROPPED_CELLS)"

$(ECO3_RESULTS_DIR)/1_synth.v: $(ECO3_SOURCE_DIR)/patched FORCE
	$(MAKE) --no-print-directory $@ $(ECO3_SYNTH_VARS)

.PHONY: eco3-synth
eco3-synth: $(ECO3_RESULTS_DIR)/1_synth.v

# THE METAL-ONLY STAGE
# The connection list is applied to release 1.2's final database. Every
# cell keeps its place, release 1.2's clock nets are held as it held release
# 1.1's, and only the nets whose pins change are routed again, with the
# router free to move signal nets where it must.
ECO3_START_DEF := $(SPARES_RESULTS_DIR)/6_final.def
ECO3_CONNECTIONS := eco/wrap_connections.txt
ECO3_ACCESS_GROUPS := bank c58 c59 c71 c72
ECO3_START_ODB ?= $(SPARES_RESULTS_DIR)/6_final.odb
ECO3_ENV = SLOW_LIB_FILES="$(ECO_SLOW_LIB_FILES)" FAST_LIB_FILES="$(ECO_FAST_LIB_FILES)" PLATFORM_DIR=$(KIT_UPDATE_DIR) \
  RESULTS_DIR=$(ECO3_RESULTS_DIR) REPORTS_DIR=$(ECO3_RESULTS_DIR)/reports LOG_DIR=$(ECO3_RESULTS_DIR)/logs \
  ECO3_START_ODB=$(ECO3_START_ODB) ECO3_CONNECTIONS=$(ECO3_CONNECTIONS) ECO3_ACCESS_GROUPS="$(ECO3_ACCESS_GROUPS)"

ECO3_INPUTS := flow/eco3.tcl flow/spares_final.tcl flow/setup.tcl flow/modes.tcl scripts/splice_nets.py $(ECO3_CONNECTIONS) \
               $(CONSTRAINT_FILES) $(PRE_CLOSE_TCL) $(PRE_ECO3_TCL) $(PRE_SPARES_FINAL_TCL) $(KIT_UPDATE_FILES) $(FLOW_LIB_FILES)

$(ECO3_RESULTS_DIR)/eco3.inputs: $(KIT_UPDATE_FILES) $(FLOW_LIB_FILES) FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ $(ECO3_INPUTS) -- "$(PNR_VERSION)" "access $(ECO3_ACCESS_GROUPS)"

# Pin access of every listed pin and of the spares near the register file,
# with release 1.2's clock nets held, before anything is connected.
.PHONY: eco3-access
eco3-access: $(ECO3_START_ODB)
	@mkdir -p $(ECO3_RESULTS_DIR)/logs $(ECO3_RESULTS_DIR)/reports
	$(ECO3_ENV) ECO3_ACCESS_ONLY=1 $(PNR) flow/eco3.tcl > $(ECO3_RESULTS_DIR)/logs/6_0_eco3_access.log 2>&1 \
	  || { tail -20 $(ECO3_RESULTS_DIR)/logs/6_0_eco3_access.log; exit 1; }
	@grep -h "^Held clock nets\|^Connections\|^Pin access" $(ECO3_RESULTS_DIR)/logs/6_0_eco3_access.log

# Reconnection and routing, then release 1.2's clock wiring spliced back
# and the layout read back for the checks and the database.
$(ECO3_RESULTS_DIR)/6_final.odb $(ECO3_RESULTS_DIR)/6_final.def $(ECO3_RESULTS_DIR)/6_final.v &: \
    $(SPARES_RESULTS_DIR)/6_final.odb $(ECO3_START_DEF) $(ECO3_RESULTS_DIR)/eco3.inputs
	@mkdir -p $(ECO3_RESULTS_DIR)/logs $(ECO3_RESULTS_DIR)/reports
	@rm -f $(addprefix $(ECO3_RESULTS_DIR)/,6_1_eco3.def held_nets.txt 6_final.odb 6_final.def 6_final.v)
	$(ECO3_ENV) $(PNR) flow/eco3.tcl > $(ECO3_RESULTS_DIR)/logs/6_1_eco3.log 2>&1 \
	  || { tail -20 $(ECO3_RESULTS_DIR)/logs/6_1_eco3.log; exit 1; }
	@grep -h "^Held clock nets\|^Connections\|^Pin access\|^Nets with changed\|^Changed instances" $(ECO3_RESULTS_DIR)/logs/6_1_eco3.log
	python3 scripts/splice_nets.py --layout $(ECO3_RESULTS_DIR)/6_1_eco3.def --start $(ECO3_START_DEF) \
	  --held $(ECO3_RESULTS_DIR)/held_nets.txt --new-prefix eco3_ --out $(ECO3_RESULTS_DIR)/6_final.def
	$(ECO3_ENV) CELL_LEFS="$(filter-out $(TECH_LEF),$(SPARES_LEFS))" $(PNR) flow/spares_final.tcl \
	  > $(ECO3_RESULTS_DIR)/logs/6_2_eco3_final.log 2>&1 \
	  || { rm -f $(ECO3_RESULTS_DIR)/6_final.def; tail -20 $(ECO3_RESULTS_DIR)/logs/6_2_eco3_final.log; exit 1; }
	@grep -h "^Electrical violations" $(ECO3_RESULTS_DIR)/logs/6_2_eco3_final.log

$(ECO3_RESULTS_DIR)/6_final.gds.inputs: $(KIT_UPDATE_FILES) FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ $(ECO_GDS_INPUTS) -- "$(KLAYOUT_VERSION)"

$(ECO3_RESULTS_DIR)/6_final.gds: $(ECO3_RESULTS_DIR)/6_final.def $(ECO3_RESULTS_DIR)/6_final.gds.inputs
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --map $(LAYER_MAP) --top $(DESIGN_NAME) --out $@ \
	  $(addprefix --lef ,$(SPARES_LEFS)) $(addprefix --gds ,$(GDS_FILES)) \
	  > $(ECO3_RESULTS_DIR)/logs/6_final_gds.log 2>&1 || { tail -5 $(ECO3_RESULTS_DIR)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(ECO3_RESULTS_DIR)/logs/6_final_gds.log

.PHONY: eco3
eco3: $(ECO3_RESULTS_DIR)/6_final.gds

# USED SPARES, INVENTORY AND HOOKUP LIST
# The list of used spares tells the project's checks which spares are
# design cells now. The inventory and the hookup list are written again from
# the new layout for the next change. All three are committed.
ECO3_USED_SPARES := eco/spare_used.txt

.PHONY: eco3-list
eco3-list: $(ECO3_RESULTS_DIR)/6_final.def
	python3 scripts/spare_used.py --connections $(ECO3_CONNECTIONS) --def $< --out $(ECO3_USED_SPARES)
	python3 scripts/spare_hookup.py --def $< $(addprefix --lef ,$(SPARES_LEFS)) --used $(ECO3_USED_SPARES) --target eco3-list \
	  --inventory eco/spare_inventory.txt --hookup eco/spare_hookup.txt

# doc/eco3.png is generated from the new level's final DEF by this rule and
# committed.
.PHONY: eco3-picture
eco3-picture: $(ECO3_RESULTS_DIR)/6_final.def $(ECO3_START_DEF) $(ECO3_CONNECTIONS) $(ECO3_USED_SPARES) \
    scripts/eco3_picture.py scripts/spare_picture.py scripts/def_reader.py
	@mkdir -p $(ECO3_RESULTS_DIR)/logs
	$(PYTHON_EXE) scripts/eco3_picture.py --def $< --start $(ECO3_START_DEF) --lef $(SPARES_LEFS) \
	  --connections $(ECO3_CONNECTIONS) --used $(ECO3_USED_SPARES) --out doc/eco3.png \
	  > $(ECO3_RESULTS_DIR)/logs/eco3_picture.log 2>&1 || { tail -5 $(ECO3_RESULTS_DIR)/logs/eco3_picture.log; exit 1; }
	@tail -1 $(ECO3_RESULTS_DIR)/logs/eco3_picture.log

# CHECKS
# Release 1.2's layout checks and spare checks on the new layout, with the
# used spares counted as design cells, the wiring comparison with release
# 1.2, and the scan flush and four-state reset run on its netlist.
ECO3_LAYOUT_CHECKS := $(addprefix eco3-,$(LAYOUT_CHECKS))
ECO3_CHECK_DEF ?= $(ECO3_RESULTS_DIR)/6_final.def
ECO3_CHECK_USED ?= $(ECO3_USED_SPARES)

.PHONY: eco3-checks eco3-cover eco3-structure eco3-floorplan eco3-wiring $(ECO3_LAYOUT_CHECKS)
eco3-checks: $(ECO3_LAYOUT_CHECKS) eco3-cover eco3-structure eco3-floorplan eco3-wiring
	$(MAKE) scan-flush four-state-reset NETLIST_CHECK_DIR=$(ECO3_RESULTS_DIR) NETLIST_TEST_DIR=$(ECO3_SOURCE_DIR)/tests \
	  USED_SPARES=$(ECO3_CHECK_USED)

eco3-cover: $(ECO3_CHECK_DEF)
	@mkdir -p $(ECO3_RESULTS_DIR)/reports
	python3 scripts/spare_cover.py check --def $< $(addprefix --lef ,$(SPARES_LEFS)) --reach $(SPARE_REACH) \
	  > $(ECO3_RESULTS_DIR)/reports/spare_cover.rpt 2>&1 || { tail -20 $(ECO3_RESULTS_DIR)/reports/spare_cover.rpt; exit 1; }
	@tail -3 $(ECO3_RESULTS_DIR)/reports/spare_cover.rpt

eco3-structure: $(ECO3_CHECK_DEF)
	@mkdir -p $(ECO3_RESULTS_DIR)/reports
	python3 scripts/check_spares.py --def $< $(addprefix --lef ,$(SPARES_LEFS)) --used $(ECO3_CHECK_USED) \
	  > $(ECO3_RESULTS_DIR)/reports/spare_structure.rpt 2>&1 || { grep "FAIL" $(ECO3_RESULTS_DIR)/reports/spare_structure.rpt; exit 1; }
	@cat $(ECO3_RESULTS_DIR)/reports/spare_structure.rpt

eco3-floorplan: $(ECO3_CHECK_DEF) $(ECO3_START_DEF) $(ECO3_CHECK_USED)
	@mkdir -p $(ECO3_RESULTS_DIR)/reports
	CHECK_DEF=$< START_DEF=$(ECO3_START_DEF) USED_SPARES=$(ECO3_CHECK_USED) $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(ECO3_RESULTS_DIR)/reports/6_final_floorplan.rpt 2>&1 || { grep "^Check\|^  \|^Floorplan" $(ECO3_RESULTS_DIR)/reports/6_final_floorplan.rpt; exit 1; }
	@grep "^Macros compared\|^Used spare\|^Floorplan check" $(ECO3_RESULTS_DIR)/reports/6_final_floorplan.rpt

# Every clock net of release 1.2 but the leaf that gains the flag's flop
# keeps its wiring, and the rerouted signal nets stay within the level's
# bound.
ECO3_CLOCK_GAINED := clknet_leaf_437_clk
ECO3_REROUTED_MAX := 68

eco3-wiring: $(ECO3_CHECK_DEF) $(ECO3_START_DEF)
	@mkdir -p $(ECO3_RESULTS_DIR)/reports
	python3 scripts/compare_wiring.py --start $(ECO3_START_DEF) --final $< --new-prefix eco3_ --hold clock \
	  --allow $(ECO3_CLOCK_GAINED) --max-rerouted $(ECO3_REROUTED_MAX) \
	  > $(ECO3_RESULTS_DIR)/reports/eco3_wiring.rpt 2>&1 || { tail -20 $(ECO3_RESULTS_DIR)/reports/eco3_wiring.rpt; exit 1; }
	@tail -5 $(ECO3_RESULTS_DIR)/reports/eco3_wiring.rpt

$(ECO3_LAYOUT_CHECKS): eco3-%: $(ECO3_RESULTS_DIR)/6_final.def $(ECO3_RESULTS_DIR)/6_final.gds
	@mkdir -p $(ECO3_RESULTS_DIR)/reports
	$(ECO_CHECK_ENV) CHECK_DEF=$(ECO3_RESULTS_DIR)/6_final.def CHECK_LAYOUT=$(ECO3_RESULTS_DIR)/6_final.def \
	  CHECK_GDS=$(ECO3_RESULTS_DIR)/6_final.gds $(OPENROAD) scripts/$*.tcl > $(ECO3_RESULTS_DIR)/reports/6_final_$*.rpt 2>&1 \
	  || { grep -v "^\[\|^  sg13g2\|^  RM_" $(ECO3_RESULTS_DIR)/reports/6_final_$*.rpt | tail -20; exit 1; }
	@tail -1 $(ECO3_RESULTS_DIR)/reports/6_final_$*.rpt

.PHONY: eco3-limit-share
ECO3_SHARE_SIGNOFF ?= build/signoff/$(ECO3_DESIGN)
eco3-limit-share:
	$(call limit_share,$(ECO3_RESULTS_DIR),$(ECO3_SHARE_SIGNOFF))

# VIEWS
# Written as release 1.2's are, one session a corner.
ECO3_VIEWS_DIR := $(ECO3_RESULTS_DIR)/views
ECO3_VIEW_FILES := $(addprefix $(ECO3_VIEWS_DIR)/$(DESIGN_NAME), .lef .v .gds _func.sdc _shift.sdc \
                     $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

define eco3_view_session
	@mkdir -p $(ECO3_RESULTS_DIR)/logs $(ECO3_VIEWS_DIR)
	@rm -f $(2)
	$(ECO3_ENV) VIEWS_DIR=$(ECO3_VIEWS_DIR) VIEW_SESSION=$(1) VIEW_LIB_FILES="$(ECO_VIEW_LIBS_$(1))" \
	  $(PNR) flow/views.tcl > $(ECO3_RESULTS_DIR)/logs/views_$(1).log 2>&1 \
	  || { tail -20 $(ECO3_RESULTS_DIR)/logs/views_$(1).log; exit 1; }
endef

.PHONY: eco3-views eco3-clock
eco3-views: $(ECO3_VIEW_FILES)

$(ECO3_VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(ECO3_VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(ECO3_RESULTS_DIR)/6_final.odb $(VIEW_INPUTS) \
    $(KIT_UPDATE_FILES) $(ECO_VIEW_LIBS_typ)
	$(call eco3_view_session,$*,$(ECO3_VIEWS_DIR)/$(DESIGN_NAME)_$*.lib $(ECO3_VIEWS_DIR)/$(DESIGN_NAME)_$*.spef)
	@grep -h "^Clock insertion" $(ECO3_RESULTS_DIR)/logs/views_$*.log

ECO3_BLOCK_VIEWS := $(addprefix $(ECO3_VIEWS_DIR)/$(DESIGN_NAME), .lef _func.sdc _shift.sdc)

$(ECO3_BLOCK_VIEWS) &: $(ECO3_RESULTS_DIR)/6_final.odb $(ECO3_VIEWS_DIR)/$(DESIGN_NAME)_slow.spef $(VIEW_INPUTS)
	$(call eco3_view_session,block,$(ECO3_BLOCK_VIEWS))
	@! grep -q "LAYER TopMetal2" $(ECO3_VIEWS_DIR)/$(DESIGN_NAME).lef \
	  || { rm -f $(ECO3_BLOCK_VIEWS); echo "the abstract holds TopMetal2, which belongs to the chip"; exit 1; }

$(ECO3_VIEWS_DIR)/$(DESIGN_NAME).v: $(ECO3_RESULTS_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO3_VIEWS_DIR)/$(DESIGN_NAME).gds: $(ECO3_RESULTS_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Each corner's insertion delay from the views' sessions, and the port
# timing of the Liberty views, against release 1.2's. One more sink on a
# leaf and the rerouted neighbours move them by a picosecond or two, which
# the chip's balancing of its three copies does not see.
ECO3_CLOCK_TOLERANCE := 0.005
eco3-clock: $(addprefix $(ECO3_VIEWS_DIR)/$(DESIGN_NAME)_,$(addsuffix .lib,$(VIEW_CORNERS))) \
    $(addprefix $(SPARES_VIEWS_DIR)/$(DESIGN_NAME)_,$(addsuffix .lib,$(VIEW_CORNERS)))
	python3 scripts/compare_insertion.py --tolerance $(ECO3_CLOCK_TOLERANCE) $(foreach corner,$(VIEW_CORNERS),--start $(SPARES_RESULTS_DIR)/logs/views_$(corner).log \
	  --final $(ECO3_RESULTS_DIR)/logs/views_$(corner).log) | tee $(ECO3_RESULTS_DIR)/reports/eco3_insertion.rpt

# Port slacks from the flat view checks of both levels, so both must have
# run (make spares-views-check eco3-views-check).
.PHONY: eco3-port-timing
eco3-port-timing:
	@status=0; for corner in $(VIEW_CORNERS); do \
	  python3 scripts/compare_port_timing.py --corner $$corner --tolerance $(ECO3_CLOCK_TOLERANCE) \
	    --start $(SPARES_VIEW_CHECK_DIR)/flat_$$corner.txt --final $(ECO3_VIEW_CHECK_DIR)/flat_$$corner.txt || status=1; \
	done > $(ECO3_RESULTS_DIR)/reports/eco3_port_timing.rpt; cat $(ECO3_RESULTS_DIR)/reports/eco3_port_timing.rpt; exit $$status

# VIEW CHECKS
ECO3_VIEW_CHECK_DIR := $(ECO3_RESULTS_DIR)/reports/views
ECO3_VIEW_CHECK_FILES = CHECK_CELL_LEF=$(KIT_UPDATE_DIR)/lef/sg13g2_stdcell.lef CHECK_LEF=$(ECO3_VIEWS_DIR)/$(DESIGN_NAME).lef \
  CHECK_NETLIST=$(ECO3_VIEWS_DIR)/$(DESIGN_NAME).v
ECO3_VIEW_CHECKS := $(addprefix eco3-views-check-,netlist abstract $(VIEW_CORNERS))

.PHONY: eco3-views-check $(ECO3_VIEW_CHECKS)
eco3-views-check: $(ECO3_VIEW_CHECKS)

eco3-views-check-netlist: $(ECO3_VIEW_FILES)
	$(call view_check,netlist,,$(ECO3_VIEW_CHECK_DIR),$(ECO3_VIEW_CHECK_FILES) CHECK_LIBS="$(ECO_VIEW_LIBS_slow)")

eco3-views-check-abstract: eco3-views-check-netlist
	$(call view_check,abstract,,$(ECO3_VIEW_CHECK_DIR),$(ECO3_VIEW_CHECK_FILES))

$(addprefix eco3-views-check-,$(VIEW_CORNERS)): eco3-views-check-%: eco3-views-check-netlist
	$(call view_check,flat,$*,$(ECO3_VIEW_CHECK_DIR),$(ECO3_VIEW_CHECK_FILES) CHECK_LIBS="$(ECO_VIEW_LIBS_$*)" \
	  CHECK_SPEF=$(ECO3_VIEWS_DIR)/$(DESIGN_NAME)_$*.spef)
	$(call view_check,liberty,$*,$(ECO3_VIEW_CHECK_DIR),$(ECO3_VIEW_CHECK_FILES) CHECK_LIB=$(ECO3_VIEWS_DIR)/$(DESIGN_NAME)_$*.lib \
	  CHECK_CELL_LIB=$(firstword $(ECO_VIEW_LIBS_$*)))

endif
