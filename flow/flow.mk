# RUN-TIME LIBRARIES
# The SRAM views give A_DOUT a capacitance limit of 6.4e-14 in a library whose
# unit is the picofarad, a limit that no wire meets. The flow reads copies
# with the limit as 64 fF, its value read as farads.
FLOW_LIB_DIR := $(RESULTS_DIR)/lib
flow_lib = $(if $(findstring $(SRAM_MASTER),$(1)),$(FLOW_LIB_DIR)/$(notdir $(1)),$(1))
FLOW_SLOW_LIB_FILES := $(foreach lib,$(SLOW_LIB_FILES),$(call flow_lib,$(lib)))
FLOW_FAST_LIB_FILES := $(foreach lib,$(FAST_LIB_FILES),$(call flow_lib,$(lib)))
FLOW_LIB_FILES := $(FLOW_SLOW_LIB_FILES) $(FLOW_FAST_LIB_FILES)

$(FLOW_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

FLOW_ENV = SLOW_LIB_FILES="$(FLOW_SLOW_LIB_FILES)" FAST_LIB_FILES="$(FLOW_FAST_LIB_FILES)"
FLOW_COMMON := flow/setup.tcl $(CONSTRAINT_FILES) $(FLOW_LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# Each stage logs to its own file and shows the tail when it fails.
define run_stage
	@mkdir -p $(LOG_DIR)
	@rm -f $(RESULTS_DIR)/$(2).odb $(RESULTS_DIR)/$(2).def $(RESULTS_DIR)/$(2).v
	$(FLOW_ENV) $(PNR) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -20 $(LOG_DIR)/$(2).log; exit 1; }
	@grep -h "^Outline\|^Utilization\|^Scan chain\|^Check" $(LOG_DIR)/$(2).log || true
endef

# FLOORPLAN
export CORE_UTILIZATION := 53
export CORE_ASPECT_RATIO := 0.666667
export CORE_MARGIN := 10
export MACRO_PLACE_HALO := 15.36 7.56

# The outline was frozen with the RTL, from the netlist of the frozen RTL at
# 53% utilization. The floorplan takes it as it is from here on.
export DIE_AREA := 0.00 0.00 2589.60 1735.02
export CORE_AREA := 10.08 11.34 2579.52 1723.68

# Every level built from RTL keeps the released pins, listed from release
# 1.3's layout, which holds release 1.0's.
PIN_PLACES ?= flow/pins_release13.txt
export PIN_PLACES
FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(POST_FLOORPLAN_TCL) $(PIN_PLACES)

$(RESULTS_DIR)/2_floorplan.inputs: $(FLOW_LIB_FILES) FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ $(FLOORPLAN_INPUTS) -- "$(PNR_VERSION)" \
	  "outline $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(CORE_MARGIN) $(DIE_AREA) $(CORE_AREA)" \
	  "halo $(MACRO_PLACE_HALO)"

$(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/2_floorplan.def &: $(RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/2_floorplan.inputs
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

# PLACEMENT
export PLACE_DENSITY := 0.60

PLACE_INPUTS := $(FLOW_COMMON) flow/place.tcl flow/place_shift.tcl flow/scan_stitch.tcl flow/reset_tree.tcl $(POST_DETAIL_PLACE_TCL) $(POST_PLACE_SHIFT_TCL)

$(RESULTS_DIR)/3_place.inputs: $(FLOW_LIB_FILES) FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ $(PLACE_INPUTS) -- "$(PNR_VERSION)" "density $(PLACE_DENSITY)"

$(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/3_place.v &: $(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/3_place.inputs
	$(call run_stage,flow/place.tcl,3_place)
	$(FLOW_ENV) $(PNR) flow/place_shift.tcl > $(LOG_DIR)/3_place_shift.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/3_place_shift.log; rm -f $(RESULTS_DIR)/3_place.odb; exit 1; }
	@grep -h "^worst slack" $(LOG_DIR)/3_place_shift.log | sed "s/^/Shift mode at placement: /"

# ROUTING
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5

# CHECKS
# The checks and the picture read the DEF in OpenROAD, which also reads a
# broken layout to the end and reports on it.
OPENROAD := openroad -no_init -exit

.PHONY: floorplan place check-floorplan count-banned picture
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb

check-floorplan: $(RESULTS_DIR)/3_place.def
	CHECK_DEF=$< $(OPENROAD) scripts/check_floorplan.tcl

count-banned: $(RESULTS_DIR)/3_place.def
	CHECK_LAYOUT=$< $(OPENROAD) scripts/count_banned.tcl

picture: $(RESULTS_DIR)/3_place.png

$(RESULTS_DIR)/%.png: $(RESULTS_DIR)/%.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

ci-flow: check-floorplan
