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

# VIEW CHECKS
# scripts/check_views.tcl reads each view back once as the chip reads it: the
# netlist with the kit's cells and the SRAM, the abstract over the kit's LEF,
# and each corner's Liberty model in a small top, timed with the block's own
# constraints and compared with flat timing of the netlist and that corner's
# SPEF. VIEW_CHECK_LEF, VIEW_CHECK_NETLIST and VIEW_CHECK_LIB_<corner> can name
# another file, such as a copy made by one of tests/cases/views_*.
VIEW_CHECK_DIR := $(REPORTS_DIR)/views
VIEW_CHECK_LEF ?= $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEW_CHECK_NETLIST ?= $(VIEWS_DIR)/$(DESIGN_NAME).v
VIEW_CHECK_LIB_slow ?= $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib
VIEW_CHECK_LIB_typ ?= $(VIEWS_DIR)/$(DESIGN_NAME)_typ.lib
VIEW_CHECK_LIB_fast ?= $(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib

# Each session writes its report, of which make shows the figures, the
# problems and the verdict. $(1) is the session, $(2) the corner, $(3) the
# report folder and $(4) the files that it reads.
view_summary = sed -n '/^port /,/^Compared/p' $(1); grep "^Netlist:\|^Outline:\|^Pins:\|^Supply:\|^Obstructions:\|^Reference\|^View check\|^  \|^\[ERROR" $(1) | grep -v "^  sg13g2\|^  RM_" || tail -5 $(1)

define view_check
	@mkdir -p $(3)
	$(4) VIEW_CHECK=$(1) VIEW_CORNER=$(2) CHECK_DIR=$(3) $(OPENROAD) scripts/check_views.tcl \
	  > $(3)/$(1)$(if $(2),_$(2)).rpt 2>&1 || { $(call view_summary,$(3)/$(1)$(if $(2),_$(2)).rpt); exit 1; }
	@$(call view_summary,$(3)/$(1)$(if $(2),_$(2)).rpt)
endef

VIEW_CHECK_FILES = CHECK_CELL_LEF=$(SC_LEF) CHECK_LEF=$(VIEW_CHECK_LEF) CHECK_NETLIST=$(VIEW_CHECK_NETLIST)
VIEW_CHECKS := $(addprefix views-check-,netlist abstract $(VIEW_CORNERS))

.PHONY: views-check $(VIEW_CHECKS)
views-check: $(VIEW_CHECKS)

views-check-netlist: $(VIEW_FILES)
	$(call view_check,netlist,,$(VIEW_CHECK_DIR),$(VIEW_CHECK_FILES) CHECK_LIBS="$(VIEW_LIBS_slow)")

views-check-abstract: views-check-netlist
	$(call view_check,abstract,,$(VIEW_CHECK_DIR),$(VIEW_CHECK_FILES))

# The flat session leaves its figures for the Liberty session of its corner.
$(addprefix views-check-,$(VIEW_CORNERS)): views-check-%: views-check-netlist
	$(call view_check,flat,$*,$(VIEW_CHECK_DIR),$(VIEW_CHECK_FILES) CHECK_LIBS="$(VIEW_LIBS_$*)" \
	  CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef)
	$(call view_check,liberty,$*,$(VIEW_CHECK_DIR),$(VIEW_CHECK_FILES) CHECK_LIB=$(VIEW_CHECK_LIB_$*) \
	  CHECK_CELL_LIB=$(firstword $(VIEW_LIBS_$*)))
