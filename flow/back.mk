# STAGE LINES
# Besides the lines of run_stage, each stage shows its clock and timing
# figures, and the count of cells that the kit update removes.
BACK_LINES := ^Macro registers\|^Register tree\|^Clock advance\|^Clock net\|^worst slack\|^tns\|^Design area\|^Slack in\|^clk  *[-0-9]

define count_banned
	@CHECK_LAYOUT=$(RESULTS_DIR)/$(1).def $(OPENROAD) scripts/count_banned.tcl \
	  > $(REPORTS_DIR)/$(1)_banned.rpt 2>&1 || true
	@grep -h "^banned_\|^Banned" $(REPORTS_DIR)/$(1)_banned.rpt
endef

define back_stage
	$(call run_stage,$(1),$(2))
	@grep -h "$(BACK_LINES)" $(LOG_DIR)/$(2).log || true
	@mkdir -p $(REPORTS_DIR)
	$(call count_banned,$(2))
endef

# CLOCK TREE
# A level may set the tree's buffers and the leaf clusters' diameter.
export CTS_BUF_LIST CTS_CLUSTER_DIAMETER CTS_MAX_SKEW
CTS_INPUTS := $(FLOW_COMMON) flow/cts.tcl $(PRE_CTS_TCL)

$(RESULTS_DIR)/4_1_cts.inputs: $(FLOW_LIB_FILES) FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ $(CTS_INPUTS) -- "$(PNR_VERSION)" $(if $(CTS_BUF_LIST),"tree $(CTS_BUF_LIST) $(CTS_CLUSTER_DIAMETER) $(CTS_MAX_SKEW)")

$(RESULTS_DIR)/4_1_cts.odb $(RESULTS_DIR)/4_1_cts.def &: $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/4_1_cts.inputs
	$(call back_stage,flow/cts.tcl,4_1_cts)

# TIMING REPAIR
# Short scan links off the SRAM request nets get a buffer of their own before
# hold repair (flow/hold.tcl), so that the repair never pads a request net
# ahead of its SRAM pin.
HOLD_SCAN_LINKS ?= split
export HOLD_SCAN_LINKS
HOLD_RECORD = $(if $(HOLD_SCAN_LINKS),"hold scan links $(HOLD_SCAN_LINKS)")
REPAIR_INPUTS := $(FLOW_COMMON) flow/repair.tcl flow/modes.tcl flow/hold.tcl $(PRE_REPAIR_TCL)

$(RESULTS_DIR)/4_cts.inputs: $(FLOW_LIB_FILES) FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ $(REPAIR_INPUTS) -- "$(PNR_VERSION)" $(HOLD_RECORD)

$(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/4_cts.def $(RESULTS_DIR)/4_cts.v &: $(RESULTS_DIR)/4_1_cts.odb $(RESULTS_DIR)/4_cts.inputs
	$(call back_stage,flow/repair.tcl,4_cts)

# ROUTING
ROUTE_INPUTS := $(FLOW_COMMON) flow/route.tcl flow/modes.tcl flow/hold.tcl $(PRE_ROUTE_TCL)

$(RESULTS_DIR)/5_route.inputs: $(FLOW_LIB_FILES) FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ $(ROUTE_INPUTS) -- "$(PNR_VERSION)" \
	  "layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)" $(HOLD_RECORD)

$(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.def $(RESULTS_DIR)/5_route.v &: $(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/5_route.inputs
	$(call back_stage,flow/route.tcl,5_route)
	@grep -h "GRT-9011\|GRT-0018\|DRT-0199\|ANT-0002" $(LOG_DIR)/5_route.log | tail -5

# CLOSURE ON THE ROUTES
# A level may size down cells with setup slack on the routes.
export POWER_RECOVERY
CLOSE_INPUTS := $(FLOW_COMMON) flow/close.tcl flow/modes.tcl flow/hold.tcl $(PRE_CLOSE_TCL)

$(RESULTS_DIR)/5_1_close.inputs: $(FLOW_LIB_FILES) FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ $(CLOSE_INPUTS) -- "$(PNR_VERSION)" $(if $(POWER_RECOVERY),"recovery $(POWER_RECOVERY)") $(HOLD_RECORD)

$(RESULTS_DIR)/5_1_close.odb $(RESULTS_DIR)/5_1_close.def $(RESULTS_DIR)/5_1_close.v &: $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_1_close.inputs
	$(call back_stage,flow/close.tcl,5_1_close)
	@grep -h "DRT-0199\|ANT-0002" $(LOG_DIR)/5_1_close.log | tail -3

# FINAL DATABASE
FINISH_INPUTS := $(FLOW_COMMON) flow/finish.tcl flow/modes.tcl $(PRE_FINISH_TCL)

$(RESULTS_DIR)/6_final.inputs: $(FLOW_LIB_FILES) FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ $(FINISH_INPUTS) -- "$(PNR_VERSION)"

$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v &: $(RESULTS_DIR)/5_1_close.odb $(RESULTS_DIR)/6_final.inputs
	$(call back_stage,flow/finish.tcl,6_final)

# GDS
# KLayout streams the final DEF with the cells' and the SRAM's own layouts.
PYTHON_EXE ?= python3
KLAYOUT_VERSION := $(shell $(PYTHON_EXE) -c "import klayout.db; print(klayout.db.__version__)")
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM_MASTER).gds
GDS_INPUTS := scripts/merge_gds.py $(LAYER_MAP) $(GDS_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

$(RESULTS_DIR)/6_final.gds.inputs: FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ $(GDS_INPUTS) -- "$(KLAYOUT_VERSION)"

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.gds.inputs
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --map $(LAYER_MAP) --top $(DESIGN_NAME) --out $@ \
	  $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)) $(addprefix --gds ,$(GDS_FILES)) \
	  > $(LOG_DIR)/6_final_gds.log 2>&1 || { tail -5 $(LOG_DIR)/6_final_gds.log; exit 1; }
	@tail -1 $(LOG_DIR)/6_final_gds.log

# LAYOUT CHECKS
# The project's own checks of the final layout, which the sign-off command
# does not make. Each exits 1 on a miss and writes its report, and the final
# layout holds the kit update's cells to the limits of the first close.
CHECK_ENV = $(FLOW_ENV) CHECK_SDC=$(SDC_FILE) LAYER_MAP=$(LAYER_MAP)
LAYOUT_CHECKS := clock_advance clock_report port_registers read_register_distance check_topmetal2 count_banned

.PHONY: cts repair route final gds layout-checks $(LAYOUT_CHECKS)
cts: $(RESULTS_DIR)/4_1_cts.odb
repair: $(RESULTS_DIR)/4_cts.odb
route: $(RESULTS_DIR)/5_route.odb
final: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds

layout-checks: $(LAYOUT_CHECKS)

$(LAYOUT_CHECKS): $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(REPORTS_DIR)
	$(CHECK_ENV) CHECK_DEF=$(RESULTS_DIR)/6_final.def CHECK_LAYOUT=$(RESULTS_DIR)/6_final.def \
	  CHECK_GDS=$(RESULTS_DIR)/6_final.gds $(OPENROAD) scripts/$@.tcl > $(REPORTS_DIR)/6_final_$@.rpt 2>&1 \
	  || { grep -v "^\[\|^  sg13g2\|^  RM_" $(REPORTS_DIR)/6_final_$@.rpt | tail -20; exit 1; }
	@tail -1 $(REPORTS_DIR)/6_final_$@.rpt

# The clock advance is also judged on the tree, before routing.
.PHONY: clock-advance-cts
clock-advance-cts: $(RESULTS_DIR)/4_cts.def
	$(CHECK_ENV) CHECK_DEF=$< $(OPENROAD) scripts/clock_advance.tcl > $(REPORTS_DIR)/4_cts_clock_advance.rpt 2>&1 \
	  || { tail -12 $(REPORTS_DIR)/4_cts_clock_advance.rpt; exit 1; }
	@grep -h "^u_\|^Clock advance" $(REPORTS_DIR)/4_cts_clock_advance.rpt

# README PICTURE
# doc/layout.png is generated from the final DEF by this rule and committed.
.PHONY: layout-picture
layout-picture: $(RESULTS_DIR)/6_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_RESOLUTION=5.0 PICTURE_LAYERS="Metal2 Metal3 Metal4 Metal5" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(LOG_DIR)/layout_picture.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/layout_picture.log; exit 1; }
