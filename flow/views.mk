# HAND-OFF VIEWS
# One session for each corner writes its Liberty model and SPEF, and one more
# writes the abstract and the constraints of both modes. Each takes the final
# database as it is and changes nothing in it.
VIEWS_DIR := $(RESULTS_DIR)/views
VIEW_CORNERS := slow typ fast

TYP_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
VIEW_LIBS_slow := $(FLOW_SLOW_LIB_FILES)
VIEW_LIBS_typ := $(foreach lib,$(TYP_LIB_FILES),$(call flow_lib,$(lib)))
VIEW_LIBS_fast := $(FLOW_FAST_LIB_FILES)
VIEW_LIBS_block := $(FLOW_SLOW_LIB_FILES)

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME), .lef .v .gds _func.sdc _shift.sdc \
                $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

VIEW_INPUTS := flow/views.tcl $(CONSTRAINT_FILES) $(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: views
views: $(VIEW_FILES)

# Each session logs to its own file and shows the tail when it fails.
define view_session
	@mkdir -p $(LOG_DIR) $(VIEWS_DIR)
	@rm -f $(2)
	$(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_SESSION=$(1) VIEW_LIB_FILES="$(VIEW_LIBS_$(1))" \
	  $(PNR) flow/views.tcl > $(LOG_DIR)/views_$(1).log 2>&1 || { tail -20 $(LOG_DIR)/views_$(1).log; exit 1; }
endef

VIEW_RECORDS := $(foreach session,$(VIEW_CORNERS) block,$(RESULTS_DIR)/views_$(session).inputs)

$(VIEW_RECORDS): $(RESULTS_DIR)/views_%.inputs: $(FLOW_LIB_FILES) $(VIEW_LIBS_typ) FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ $(VIEW_INPUTS) $(VIEW_LIBS_$*) -- "$(PNR_VERSION)" "session $*"

# TIMING AND PARASITICS
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/views_%.inputs
	$(call view_session,$*,$(VIEWS_DIR)/$(DESIGN_NAME)_$*.lib $(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef)
	@grep -h "^Clock insertion" $(LOG_DIR)/views_$*.log

# ABSTRACT AND CONSTRAINTS
BLOCK_VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME), .lef _func.sdc _shift.sdc)

$(BLOCK_VIEWS) &: $(RESULTS_DIR)/6_final.odb $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef $(RESULTS_DIR)/views_block.inputs
	$(call view_session,block,$(BLOCK_VIEWS))
	@! grep -q "LAYER TopMetal2" $(VIEWS_DIR)/$(DESIGN_NAME).lef \
	  || { rm -f $(BLOCK_VIEWS); echo "the abstract holds TopMetal2, which belongs to the chip"; exit 1; }

# NETLIST AND LAYOUT
$(VIEWS_DIR)/$(DESIGN_NAME).v: $(RESULTS_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
