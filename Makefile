DESIGN_NAME := prach_detector
RESULTS_DIR := build/$(DESIGN_NAME)
REPORTS_DIR := $(RESULTS_DIR)/reports
LOG_DIR := $(RESULTS_DIR)/logs
NUM_CORES ?= 8

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTER := RM_IHPSG13_1P_512x64_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
PLACE_SITE := CoreSite
SIM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(SRAM_MASTER).v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The platform bars these cells. Its clock gate with a test enable is not
# barred, because the RTL places it behind the clock_gate wrapper.
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# SOURCES
DESIGN_JSON ?= design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
design = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN_JSON)"))$(1); print(*(v if isinstance(v, list) else [v]))')
RTL_FILES := $(call design,["files"])
BENCH_TOP := $(call design,["bench"]["top"])
BENCH_FILES := $(call design,["bench"]["files"])
BENCH_PERIOD := $(call design,["clocks"][0]["period_ns"])
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
SDC_FILE := constraints/func.sdc
SHIFT_SDC_FILE := constraints/shift.sdc
CONSTRAINT_FILES := $(sort $(wildcard constraints/*.sdc))

export DESIGN_NAME RESULTS_DIR REPORTS_DIR LOG_DIR NUM_CORES PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS \
       SLOW_LIB_FILES FAST_LIB_FILES PLACE_SITE DONT_USE_CELLS SDC_FILE SHIFT_SDC_FILE

.PHONY: all synth sim early ci-flow ci function signoff clean FORCE
all: place

include tools/tools.mk
include flow/flow.mk
include flow/back.mk
include flow/views.mk
include flow/eco.mk
include flow/eco2.mk
include flow/spares.mk
include flow/eco3.mk
include flow/lp.mk
include flow/power.mk

# STAGES
synth: $(RESULTS_DIR)/1_synth.v

# CHECKS
early: $(RESULTS_DIR)/3_place.def
	signoff run signoff/$(DESIGN_NAME).toml --early $< --out $(RESULTS_DIR)/signoff_early

ci-flow: $(RESULTS_DIR)/3_place.def

# The first close, the ECO on the late kit update and the low-power
# derivative are signed off one after the other, each followed by the
# project's own checks. Releases 1.1 to 1.3 were ECOs on release 1.0's
# database. Their stages stay in flow/eco2.mk, flow/spares.mk and
# flow/eco3.mk and run at release 2.0's commit, c90f5ca, while the
# derivative still uses their patches and the spare stage.
.PHONY: signoff-first signoff-eco signoff-lp
signoff:
	$(MAKE) -k signoff-first signoff-eco signoff-lp

signoff-first: $(RESULTS_DIR)/6_final.gds
	signoff run signoff/$(DESIGN_NAME).toml
	$(MAKE) -k layout-checks scan-flush four-state-reset

signoff-eco: $(ECO_RESULTS_DIR)/6_final.gds $(KIT_DROPPED_LIBS)
	signoff run signoff/$(DESIGN_NAME)_eco.toml
	$(MAKE) -k eco-checks

signoff-lp: $(LP_RESULTS_DIR)/6_final.gds $(LP_LAYOUT_DIR)/1_synth.v lp-source
	signoff run signoff/$(LP_DESIGN).toml
	$(MAKE) -k lp-checks

# HAND-OFF
# The views of the three levels, each read back as the chip reads it, the
# kit ECO's list of changed instances, and the derivative's spare lists, its
# abstract against the first close's and its clock insertion.
.PHONY: handoff
handoff: views eco-views eco-list lp-views lp-list
	$(MAKE) -k views-check eco-views-check lp-views-check lp-lef lp-insertion

# CONTINUOUS INTEGRATION
# The sign-off command judges the RTL and its testbench, the flow runs through
# global placement with its checks and the equivalence proof, and the early
# sign-off holds the placed design's constraints to the limits.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function:
	signoff run signoff/$(DESIGN_NAME).toml --only $(FUNCTION_CHECKS) --out $(RESULTS_DIR)/signoff_function

# The derivative's copy, with its own mutants and coverage.
.PHONY: function-lp early-eco
function-lp: lp-source $(KIT_UPDATE_FILES)
	signoff run signoff/$(LP_DESIGN).toml --only $(FUNCTION_CHECKS) --out $(LP_RESULTS_DIR)/signoff_function

# The kit ECO's constraints are held to its limits on the first close's
# netlist.
early-eco: $(RESULTS_DIR)/1_synth.v $(KIT_UPDATE_FILES) $(KIT_DROPPED_LIBS)
	signoff run signoff/$(DESIGN_NAME)_eco.toml --early $< --out $(ECO_RESULTS_DIR)/signoff_early

ci: unit cancellation-test cancellation-test-off faults faults-cases function eco3-unit function-lp lp-unit lp-unit-cases \
    ci-flow lp-ci-flow early early-eco lp-early

clean:
	rm -rf $(RESULTS_DIR)

FORCE:
