# COMMANDS
SYNTH := gatesyn
PNR_FLAGS := -no_init -no_splash -exit -threads $(NUM_CORES) --no-guess
PNR := laypnr $(PNR_FLAGS)
SIM := poppy
LEC := eqcheck

# Every stage's record holds the version of its tool. For layout it also
# holds the flags and the hooks, so that a change of either redoes the stage.
SYNTH_VERSION := $(shell $(SYNTH) --version)
PNR_VERSION := $(shell laypnr --version) $(PNR_FLAGS) hooks $(shell cat tools/hooks/*.tcl | sha256sum | cut -c1-16)
LEC_VERSION := $(shell $(LEC) --version)

# LAYOUT HOOKS
export POST_DETAIL_PLACE_TCL := tools/hooks/place.tcl
export POST_PLACE_SHIFT_TCL := tools/hooks/place_shift.tcl
export PRE_CTS_TCL := tools/hooks/cts.tcl
export PRE_REPAIR_TCL := tools/hooks/repair.tcl
export PRE_ROUTE_TCL := tools/hooks/route.tcl
export PRE_CLOSE_TCL := tools/hooks/close.tcl
export PRE_FINISH_TCL := tools/hooks/finish.tcl
export PRE_ECO2_TCL := tools/eco2/hook.tcl
export PRE_SPARES_TCL := tools/spares/hook.tcl
export PRE_SPARES_FINAL_TCL := tools/spares/final.tcl
export PRE_ECO3_TCL := tools/eco3/hook.tcl

# SYNTHESIS
SYNTH_INPUTS = tools/synth.tcl $(RTL_FILES) $(CONSTRAINT_FILES) $(SLOW_LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

$(RESULTS_DIR)/1_synth.inputs: FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ $(SYNTH_INPUTS) -- "$(SYNTH_VERSION)" "top $(DESIGN_NAME)" "dont_use $(DONT_USE_CELLS)" "sdc $(SDC_FILE)"

$(RESULTS_DIR)/1_synth.v: $(RESULTS_DIR)/1_synth.inputs
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json lists none" >&2; exit 1; }
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	rm -rf $@ $(RESULTS_DIR)/synth_stages
	$(SYNTH) tools/synth.tcl $(RTL_FILES) > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042" $(LOG_DIR)/1_synth.log || true
	@cat $(REPORTS_DIR)/synth_units.txt

# EQUIVALENCE
# eqcheck refuses inputs reached through a link and inputs in its own folder,
# so each job runs in the real build folder with copies one folder below.
LEC_LIBS = cp -L $(word 1,$(SLOW_LIB_FILES)) $(@D)/in/stdcell.lib && cp -L $(word 2,$(SLOW_LIB_FILES)) $(@D)/in/sram.lib
LEC_RUN = cd $$(realpath $(@D)) && $(LEC) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }

.PHONY: eqcheck-synth eqcheck-place
eqcheck-synth: $(RESULTS_DIR)/lec_synth/passed
eqcheck-place: $(RESULTS_DIR)/lec_place/passed
ci-flow: eqcheck-place

$(RESULTS_DIR)/lec_synth.inputs: FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ tools/eqcheck/synth.yaml -- "$(LEC_VERSION)"

$(RESULTS_DIR)/lec_synth/passed: $(RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/lec_synth.inputs
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp $(RESULTS_DIR)/1_synth.v $(@D)/in/netlist.v
	cp $(RESULTS_DIR)/1_synth_reference.v $(@D)/in/reference.v
	cp $(RESULTS_DIR)/1_synth_reference.v.boxes $(@D)/in/reference.v.boxes
	cp -rL $(RESULTS_DIR)/synth_stages $(@D)/in/stages
	$(LEC_LIBS)
	cp tools/eqcheck/synth.yaml $(@D)/job.yaml
	$(LEC_RUN)
	@tail -1 $(@D)/run.log
	touch $@

# The placed netlist has scan: scan_en is held low, and scan_out, which the
# chains drive, is taken off both sides.
$(RESULTS_DIR)/lec_place.inputs: FORCE
	@mkdir -p $(@D)
	@scripts/stage_inputs.sh $@ tools/eqcheck/place.yaml tools/eqcheck/remove_port.tcl $(RTL_FILES) -- "$(LEC_VERSION)" "$(SYNTH_VERSION)"

$(RESULTS_DIR)/lec_place/passed: $(RESULTS_DIR)/3_place.v $(RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/lec_place.inputs
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTH) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
	  -o $(@D)/in/reference.v $(RTL_FILES) > $(@D)/reference.log 2>&1 || { tail -5 $(@D)/reference.log; exit 1; }
	tclsh tools/eqcheck/remove_port.tcl scan_out $(RESULTS_DIR)/3_place.v $(@D)/in/netlist.v
	cp -rL $(RESULTS_DIR)/synth_stages $(@D)/in/stages
	$(LEC_LIBS)
	cp tools/eqcheck/place.yaml $(@D)/job.yaml
	$(LEC_RUN)
	@tail -1 $(@D)/run.log
	touch $@

# SIMULATION
# Every run of the bench in design.json, with the kit's models and the clock
# period that sign-off appends. A run passes on its exit code and a BENCH PASS
# line with no BENCH FAIL.
sim:
	@test -n "$(BENCH_TOP)" || { echo "design.json names no bench" >&2; exit 1; }
	@mkdir -p $(LOG_DIR)
	@python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"], sep="\n")' | \
	while read -r plusargs; do \
	  log=$(LOG_DIR)/sim_$$(echo $$plusargs | tr -d + | tr -c 'a-zA-Z0-9=\n' '_').log; \
	  $(SIM) sim +define+FUNCTIONAL $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) \
	    $$plusargs +period_ns=$(BENCH_PERIOD) > $$log 2>&1 && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log \
	    || { echo "$$plusargs: failed, see $$log"; exit 1; }; \
	  echo "$$plusargs: BENCH PASS"; \
	done

# UNIT TESTBENCHES
# Each unit testbench is built with the whole RTL and the kit's models, and
# passes on its exit code and a line that starts with PASS.
UNIT_BENCHES := $(sort $(wildcard tests/unit/*_tb.sv))

.PHONY: unit
unit:
	@mkdir -p $(LOG_DIR)/unit
	@for bench in $(UNIT_BENCHES); do \
	  top=$$(basename $$bench .sv); \
	  log=$(LOG_DIR)/unit/$$top.log; \
	  $(SIM) sim +define+FUNCTIONAL $(SIM_MODELS) $(RTL_FILES) $$bench --top $$top --seed 1 --timescale 1ns/1ps > $$log 2>&1 \
	    && grep -q "^PASS" $$log || { echo "$$top: failed, see $$log"; tail -5 $$log; exit 1; }; \
	  echo "$$top: $$(grep -m1 '^PASS' $$log)"; \
	done

# EXTRA BENCHES
# LANES = 3 cannot be set by the sign-off bench, so its case runs here, and so
# does one run of the bench from a random two-state start.
BENCH_SUPPORT := model/prach_model.sv tb/ring_driver.sv tb/detector_tester.sv

.PHONY: lanes3 random-start
lanes3:
	@mkdir -p $(LOG_DIR)
	$(SIM) sim +define+FUNCTIONAL $(SIM_MODELS) $(RTL_FILES) $(BENCH_SUPPORT) tests/lanes3/prach_detector_lanes3_tb.sv \
	  --top prach_detector_lanes3_tb --timescale 1ns/1ps +test=lanes3 +period_ns=$(BENCH_PERIOD) > $(LOG_DIR)/lanes3.log 2>&1 \
	  && grep -qx "BENCH PASS" $(LOG_DIR)/lanes3.log || { tail -5 $(LOG_DIR)/lanes3.log; exit 1; }
	@echo "lanes3: BENCH PASS"

random-start:
	@mkdir -p $(LOG_DIR)
	$(SIM) sim +define+FUNCTIONAL $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps \
	  --two-state=random:1 --two-state-module $(DESIGN_NAME) +test=resets +period_ns=$(BENCH_PERIOD) > $(LOG_DIR)/random_start.log 2>&1 \
	  && grep -qx "BENCH PASS" $(LOG_DIR)/random_start.log || { tail -5 $(LOG_DIR)/random_start.log; exit 1; }
	@echo "random-start: BENCH PASS"

# CANCELLATION ON THE MODEL
# The model test passes on its exit code and a line that starts with PASS, and
# its log keeps the table of each Ec/N0 point. The run with cancellation off
# must fail, and on both of its checks, to show that they can see a preamble
# left in the buffer.
CANCELLATION_TEST = $(SIM) sim model/prach_model.sv tests/model/cancellation_study.sv --top cancellation_study --threads 1

.PHONY: cancellation-test cancellation-test-off
cancellation-test:
	@mkdir -p $(LOG_DIR)
	@$(CANCELLATION_TEST) +cancellation=on > $(LOG_DIR)/cancellation_test.log 2>&1 \
	  && grep -q "^PASS cancellation" $(LOG_DIR)/cancellation_test.log \
	  || { grep "^FAIL\|^ERROR\|^FATAL" $(LOG_DIR)/cancellation_test.log; echo "cancellation-test: failed, see $(LOG_DIR)/cancellation_test.log"; exit 1; }
	@cat $(LOG_DIR)/cancellation_test.log

cancellation-test-off:
	@mkdir -p $(LOG_DIR)
	@! $(CANCELLATION_TEST) +cancellation=off > $(LOG_DIR)/cancellation_test_off.log 2>&1 \
	  && grep -q "^FAIL cancellation" $(LOG_DIR)/cancellation_test_off.log \
	  && ! grep -q "^PASS" $(LOG_DIR)/cancellation_test_off.log \
	  && grep -q "^ERROR: .*pass-2 record on" $(LOG_DIR)/cancellation_test_off.log \
	  && grep -q "^ERROR: .*residual at or above" $(LOG_DIR)/cancellation_test_off.log \
	  || { echo "cancellation-test-off: the test did not fail on both checks, see $(LOG_DIR)/cancellation_test_off.log"; exit 1; }
	@grep "^ERROR\|^FAIL" $(LOG_DIR)/cancellation_test_off.log
	@echo "cancellation-test-off: failed as it must"

# SCAN FLUSH
# Shifts a marker and a random pattern through every chain of the final
# netlist in the simulator. The kit's scan flop models give way to our own
# with a clock-to-output delay, so the kit's model file is filtered of them.
# The testbench also gets the netlist's count of flops and latches outside the
# clock gates, which the chains must hold between them. NETLIST_CHECK_DIR
# names the results folder whose final netlist both runs take, and
# NETLIST_TEST_DIR the tests folder of their benches. Spare flops count only
# when USED_SPARES names a list of used spares (instance, cell and signal
# a line) that holds them, because a used spare keeps its spare_ name.
SCAN_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
NETLIST_CHECK_DIR ?= $(RESULTS_DIR)
SCAN_NETLIST ?= $(NETLIST_CHECK_DIR)/6_final.v
NETLIST_TEST_DIR ?= tests

.PHONY: scan-flush
scan-flush: $(SCAN_NETLIST)
	@mkdir -p $(NETLIST_CHECK_DIR)/scan $(NETLIST_CHECK_DIR)/logs
	awk '/^module sg13g2_sdfrbpq_[12] /{skip=1} skip&&/^endmodule/{skip=0; next} !skip' $(SCAN_CELL_MODELS) \
	  > $(NETLIST_CHECK_DIR)/scan/stdcell_models.v
	awk -v used='$(USED_SPARES)' ' \
	  BEGIN { \
	    while (used != "" && (status = (getline line < used)) > 0) { \
	      if (line ~ /^#/ || line ~ /^[ \t]*$$/) continue; \
	      if (split(line, field) < 3) { print "scan-flush: unparsed line in " used ": " line > "/dev/stderr"; bad = 1 } \
	      listed[field[1]] = field[2]; \
	    } \
	    if (used != "" && status < 0) { print "scan-flush: cannot read " used > "/dev/stderr"; bad = 1 } \
	  } \
	  /^ *sg13g2_(s?df|dl[hl])/ && ($$2 !~ /^spare_/ || $$2 in listed) { flops++; seen[$$2] = $$1 } \
	  END { \
	    for (name in listed) if (listed[name] ~ /^sg13g2_(s?df|dl[hl])/ && seen[name] != listed[name]) { \
	      print "scan-flush: used spare " name " is no " listed[name] " of the netlist" > "/dev/stderr"; bad = 1 } \
	    if (bad) exit 1; \
	    print flops + 0 }' $< > $(NETLIST_CHECK_DIR)/scan/flop_count.txt || { rm -f $(NETLIST_CHECK_DIR)/scan/flop_count.txt; exit 1; }
	$(SIM) sim -nospecify +define+FUNCTIONAL $(filter-out $(SCAN_CELL_MODELS),$(SIM_MODELS)) $(NETLIST_CHECK_DIR)/scan/stdcell_models.v \
	  $(NETLIST_TEST_DIR)/scan/scan_flops.v $< $(NETLIST_TEST_DIR)/scan/scan_flush_tb.sv --top scan_flush_tb --threads 4 --build-threads 4 --seed 1 \
	  +flops=$$(cat $(NETLIST_CHECK_DIR)/scan/flop_count.txt) > $(NETLIST_CHECK_DIR)/logs/scan_flush.log 2>&1 \
	  && grep -qx "SCAN PASS" $(NETLIST_CHECK_DIR)/logs/scan_flush.log || { grep "^chain\|SCAN" $(NETLIST_CHECK_DIR)/logs/scan_flush.log; exit 1; }
	@grep "^chain\|SCAN" $(NETLIST_CHECK_DIR)/logs/scan_flush.log

# FOUR-STATE RESET
# Runs the final netlist from unknown state through one rst_n of the minimum
# length, and fails where a control output is unknown after it. Our scan flop
# models add a clock-to-output delay to the kit's tables, so the kit's model
# file is filtered of them. The clock gate keeps the kit's model, because a
# delay there would move the gated clocks against the others. The reference
# model beside the tests folder is compiled in, so that a bench can take the
# values that it expects from the model at run time.
NETLIST_MODEL ?= $(NETLIST_TEST_DIR)/../model/prach_model.sv

.PHONY: four-state-reset
four-state-reset: $(NETLIST_CHECK_DIR)/6_final.v
	@mkdir -p $(NETLIST_CHECK_DIR)/reset $(NETLIST_CHECK_DIR)/logs
	@unmodelled=$$(grep -oE '^ *sg13g2_(s?df|dl[hl]|s?lgcp)[a-z0-9_]*' $< | sort -u | grep -vwE 'sg13g2_(sdfrbpq_[12]|slgcp_1)'); \
	  test -z "$$unmodelled" || { echo "RESET FAIL: no delayed model for" $$unmodelled | tee $(NETLIST_CHECK_DIR)/logs/four_state_reset.log; exit 1; }
	awk '/^module sg13g2_sdfrbpq_[12] /{skip=1} skip&&/^endmodule/{skip=0; next} !skip' $(SCAN_CELL_MODELS) \
	  > $(NETLIST_CHECK_DIR)/reset/stdcell_models.v
	$(SIM) sim -nospecify +define+FUNCTIONAL $(filter-out $(SCAN_CELL_MODELS),$(SIM_MODELS)) $(NETLIST_CHECK_DIR)/reset/stdcell_models.v \
	  $(NETLIST_TEST_DIR)/reset/reset_flops.v $< $(NETLIST_MODEL) $(NETLIST_TEST_DIR)/reset/four_state_reset_tb.sv --top four_state_reset_tb --threads 4 --build-threads 4 \
	  > $(NETLIST_CHECK_DIR)/logs/four_state_reset.log 2>&1 \
	  && grep -qx "RESET PASS" $(NETLIST_CHECK_DIR)/logs/four_state_reset.log || { grep "^RESET\|rror" $(NETLIST_CHECK_DIR)/logs/four_state_reset.log; exit 1; }
	@grep "^model floors\|^checked\|^RESET" $(NETLIST_CHECK_DIR)/logs/four_state_reset.log

# RELEASE 1.3 BENCHES
# The register file's wrap bench runs on the patched RTL as the unit benches
# do. ECO3_UNIT_SOURCE can name another copy of the patched source, such as
# one whose register file a tests/cases/wrap_*.sed script has edited. Its log
# goes beside that copy.
ECO3_UNIT_SOURCE ?= $(ECO3_SOURCE_DIR)
ECO3_UNIT_LOG = $(dir $(ECO3_UNIT_SOURCE))logs/unit/register_file_wrap_tb.log
ECO3_UNIT_RTL = $(patsubst $(ECO3_SOURCE_DIR)/%,$(ECO3_UNIT_SOURCE)/%, \
  $(shell python3 -c 'import json; print(*json.load(open("$(ECO3_JSON)"))["files"])'))

.PHONY: eco3-unit eco3-gate-wrap
eco3-unit: eco3-source
	@mkdir -p $(dir $(ECO3_UNIT_LOG))
	@$(SIM) sim +define+FUNCTIONAL $(SIM_MODELS) $(ECO3_UNIT_RTL) $(ECO3_UNIT_SOURCE)/tests/unit/register_file_wrap_tb.sv \
	  --top register_file_wrap_tb --seed 1 --timescale 1ns/1ps > $(ECO3_UNIT_LOG) 2>&1 \
	  && grep -q "^PASS" $(ECO3_UNIT_LOG) || { echo "register_file_wrap_tb: failed, see $(ECO3_UNIT_LOG)"; tail -5 $(ECO3_UNIT_LOG); exit 1; }
	@echo "register_file_wrap_tb: $$(grep -m1 '^PASS' $(ECO3_UNIT_LOG))"

# The wrap run of the top bench on a netlist of release 1.3, by default the
# final one. ECO3_GATE_NETLIST can name the synthesized netlist instead, and
# the log goes beside the netlist. The netlist is not built here, so a missing
# one fails. The kit's flop models
# change Q in the same step as the clock, so they are copied with a 0.1 ns
# delay on each output, as the scan flush and the four-state reset do for
# the scan flops, and a latch other than the clock gate has no such copy and
# fails the run. Scan stays off, as the bench holds scan_en and test_mode at 0.
ECO3_GATE_NETLIST ?= $(ECO3_RESULTS_DIR)/6_final.v
ECO3_GATE_LOG = $(dir $(ECO3_GATE_NETLIST))logs/gate_wrap_$(basename $(notdir $(ECO3_GATE_NETLIST))).log
ECO3_BENCH_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(ECO3_JSON)"))["bench"]["files"])')

eco3-gate-wrap: eco3-source
	@test -f "$(ECO3_GATE_NETLIST)" || { echo "eco3-gate-wrap: no netlist $(ECO3_GATE_NETLIST)"; exit 1; }
	@mkdir -p $(ECO3_RESULTS_DIR)/gate $(dir $(ECO3_GATE_LOG))
	@latches=$$(grep -oE '^ *sg13g2_(dl[hl][a-z0-9_]*|lgcp_[0-9])' $(ECO3_GATE_NETLIST) | sort -u); \
	  test -z "$$latches" || { echo "eco3-gate-wrap: no delayed model for" $$latches; exit 1; }
	awk '/^module sg13g2_s?df/ { flop = $$2; delayed = 0 } \
	  flop != "" && sub(/^\tbuf \(Q/, "\tbuf #0.1 (Q") { delayed++ } { print } \
	  /^endmodule/ { if (flop != "" && !delayed) missing = missing " " flop; flop = "" } \
	  END { if (missing != "") { print "eco3-gate-wrap: no output buffer to delay in" missing > "/dev/stderr"; exit 1 } }' \
	  $(SCAN_CELL_MODELS) > $(ECO3_RESULTS_DIR)/gate/stdcell_models.v
	$(SIM) sim -nospecify +define+FUNCTIONAL $(filter-out $(SCAN_CELL_MODELS),$(SIM_MODELS)) $(ECO3_RESULTS_DIR)/gate/stdcell_models.v \
	  $(ECO3_GATE_NETLIST) $(ECO3_BENCH_FILES) --top prach_detector_tb --threads 4 --build-threads 4 \
	  +test=wrap +period_ns=$(BENCH_PERIOD) > $(ECO3_GATE_LOG) 2>&1 \
	  && grep -qx "BENCH PASS" $(ECO3_GATE_LOG) && ! grep -q "BENCH FAIL" $(ECO3_GATE_LOG) \
	  || { grep "^ERROR" $(ECO3_GATE_LOG) | head -5; echo "eco3-gate-wrap: failed, see $(ECO3_GATE_LOG)"; exit 1; }
	@grep "^runs\|BENCH" $(ECO3_GATE_LOG)

# FAULT BENCH
# Every case of the fault bench on the RTL at LANES = 2 and 3, on release
# 1.3's patched copy and on the derivative's source, whose buffer map the
# bench reads with SPLIT_BUFFER. Every run takes the source seed FAULT_SEED,
# and the RTL at LANES = 2 runs every case again at FAULT_SECOND_SEED (none
# when empty). Each log is named by level, case and seed.
# A run passes on its exit code and BENCH PASS. With FAULT_EXPECT=fail a run
# must fail instead, on its fault's own ERROR lines (FAULT_MATCH, or the
# case's usual fault) and on no scenario check. faults-cases asks that of
# copies that tests/cases/faults_unmended.patch and faults_unmended_lp.patch
# take back to the RTL before the two fixes, of the chain with the offset
# fall of tests/cases/latency_chain_fall.txt at LANES = 2, where it must miss
# the latency bound, and of copies with a tests/cases/overrun_*.patch, which
# count OVERRUNS at the wrong time, arm a record's check at its strobe or keep
# the search number through a core reset. These runs take FAULT_SEED only.
FAULT_BENCH := tests/faults/prach_detector_faults_tb.sv
FAULT_CASES := capture_cancel queued_strobes queued_offsets overrun_reset chain
FAULT_LEVELS := base lanes3 r13 lp
FAULT_BASE_RTL ?= $(RTL_FILES)
FAULT_LP_DIR ?= $(LP_SOURCE_DIR)
FAULT_R13_DIR ?= $(ECO3_SOURCE_DIR)
FAULT_LOG_DIR ?= $(LOG_DIR)/faults
FAULT_EXPECT ?= pass
FAULT_MATCH ?=
FAULT_PLUSARGS ?=
FAULT_SEED ?= 7
FAULT_SECOND_SEED ?= 11
FAULT_RUNS = $(addsuffix :$(FAULT_SEED),$(FAULT_LEVELS)) \
  $(if $(FAULT_SECOND_SEED),$(addsuffix :$(FAULT_SECOND_SEED),$(filter base,$(FAULT_LEVELS))))
FAULT_COPIES = $(LOG_DIR)/faults_unmended
FAULT_OVERRUN_COPIES = $(LOG_DIR)/faults_overruns

.PHONY: faults faults-cases
faults: lp-source eco3-source
	@mkdir -p $(FAULT_LOG_DIR)
	@for run in $(FAULT_RUNS); do \
	  level=$${run%:*}; \
	  seed=$${run#*:}; \
	  for name in $(FAULT_CASES); do \
	    log=$(FAULT_LOG_DIR)/$${level}_$${name}_seed$$seed.log; \
	    case $$level in \
	      base)   defines=; sources="$(FAULT_BASE_RTL) model/prach_model.sv tb/ring_driver.sv" ;; \
	      lanes3) defines=+define+LANES3; sources="$(FAULT_BASE_RTL) model/prach_model.sv tb/ring_driver.sv" ;; \
	      r13)    defines=; \
	              sources="$$(ls $(FAULT_R13_DIR)/rtl/*.sv) $(FAULT_R13_DIR)/model/prach_model.sv $(FAULT_R13_DIR)/tb/ring_driver.sv" ;; \
	      lp)     defines=+define+SPLIT_BUFFER; \
	              sources="$$(ls $(FAULT_LP_DIR)/rtl/*.sv) $(FAULT_LP_DIR)/model/prach_model.sv $(FAULT_LP_DIR)/tb/ring_driver.sv" ;; \
	    esac; \
	    fault="$(FAULT_MATCH)"; \
	    if [ -z "$$fault" ]; then \
	      case $$name in \
	        capture_cancel) fault="written by capture at cycle" ;; \
	        chain)          fault="over the latency bound" ;; \
	        *)              fault="carries overrun 0, expected 1" ;; \
	      esac; \
	    fi; \
	    $(SIM) sim +define+FUNCTIONAL $$defines $(SIM_MODELS) $$sources $(FAULT_BENCH) --top prach_detector_faults_tb \
	      --timescale 1ns/1ps --threads 1 +test=$$name +seed=$$seed $(FAULT_PLUSARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    if [ $(FAULT_EXPECT) = fail ]; then \
	      [ $$status -ne 0 ] && grep -qx "BENCH FAIL" $$log && grep -q "^ERROR.*$$fault" $$log && ! grep -q "^ERROR.*scenario:" $$log \
	        || { echo "faults $$level $$name seed $$seed: did not fail on its fault, see $$log"; exit 1; }; \
	      echo "faults $$level $$name seed $$seed: failed as it must: $$(grep -m1 "^ERROR.*$$fault" $$log | cut -c1-150)"; \
	    else \
	      [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log \
	        || { grep -m5 "^ERROR" $$log; echo "faults $$level $$name seed $$seed: failed, see $$log"; exit 1; }; \
	      echo "faults $$level $$name seed $$seed: BENCH PASS"; \
	    fi; \
	  done; \
	done

faults-cases: lp-source
	rm -rf $(FAULT_COPIES)
	mkdir -p $(FAULT_COPIES)/base $(FAULT_COPIES)/lp
	cp -r rtl $(FAULT_COPIES)/base/
	cp -r $(LP_SOURCE_DIR)/rtl $(LP_SOURCE_DIR)/model $(LP_SOURCE_DIR)/tb $(FAULT_COPIES)/lp/
	patch -p1 -s --no-backup-if-mismatch -d $(FAULT_COPIES)/base < tests/cases/faults_unmended.patch
	patch -p1 -s --no-backup-if-mismatch -d $(FAULT_COPIES)/lp < tests/cases/faults_unmended_lp.patch
	@$(MAKE) --no-print-directory faults FAULT_EXPECT=fail FAULT_SECOND_SEED= FAULT_CASES="capture_cancel queued_strobes queued_offsets" FAULT_LEVELS="base lanes3 lp" \
	  FAULT_BASE_RTL="$(addprefix $(FAULT_COPIES)/base/,$(RTL_FILES))" \
	  FAULT_LP_DIR=$(FAULT_COPIES)/lp FAULT_LOG_DIR=$(FAULT_COPIES)/logs
	@$(MAKE) --no-print-directory faults FAULT_EXPECT=fail FAULT_SECOND_SEED= FAULT_CASES=chain FAULT_LEVELS="base lp" \
	  FAULT_PLUSARGS="$$(cat tests/cases/latency_chain_fall.txt)" FAULT_LOG_DIR=$(LOG_DIR)/faults_latency
	rm -rf $(FAULT_OVERRUN_COPIES)
	for patch in overrun_counted_at_check overrun_count_core_reset overrun_armed_at_strobe overrun_reset_search_number; do \
	  mkdir -p $(FAULT_OVERRUN_COPIES)/$$patch/base $(FAULT_OVERRUN_COPIES)/$$patch/lp || exit 1; \
	  cp -r rtl $(FAULT_OVERRUN_COPIES)/$$patch/base/ || exit 1; \
	  cp -r $(LP_SOURCE_DIR)/rtl $(LP_SOURCE_DIR)/model $(LP_SOURCE_DIR)/tb $(FAULT_OVERRUN_COPIES)/$$patch/lp/ || exit 1; \
	  patch -p1 -s --no-backup-if-mismatch -d $(FAULT_OVERRUN_COPIES)/$$patch/base < tests/cases/$$patch.patch || exit 1; \
	  patch -p1 -s --no-backup-if-mismatch -d $(FAULT_OVERRUN_COPIES)/$$patch/lp < tests/cases/$$patch.patch || exit 1; \
	done
	@$(MAKE) --no-print-directory faults FAULT_EXPECT=fail FAULT_SECOND_SEED= FAULT_CASES="queued_offsets overrun_reset" FAULT_LEVELS="base lp" \
	  FAULT_MATCH="OVERRUNS .*reads" \
	  FAULT_BASE_RTL="$(addprefix $(FAULT_OVERRUN_COPIES)/overrun_counted_at_check/base/,$(RTL_FILES))" \
	  FAULT_LP_DIR=$(FAULT_OVERRUN_COPIES)/overrun_counted_at_check/lp \
	  FAULT_LOG_DIR=$(FAULT_OVERRUN_COPIES)/overrun_counted_at_check/logs
	@$(MAKE) --no-print-directory faults FAULT_EXPECT=fail FAULT_SECOND_SEED= FAULT_CASES=overrun_reset FAULT_LEVELS="base lp" \
	  FAULT_MATCH="OVERRUNS .*reads" \
	  FAULT_BASE_RTL="$(addprefix $(FAULT_OVERRUN_COPIES)/overrun_count_core_reset/base/,$(RTL_FILES))" \
	  FAULT_LP_DIR=$(FAULT_OVERRUN_COPIES)/overrun_count_core_reset/lp \
	  FAULT_LOG_DIR=$(FAULT_OVERRUN_COPIES)/overrun_count_core_reset/logs
	@$(MAKE) --no-print-directory faults FAULT_EXPECT=fail FAULT_SECOND_SEED= FAULT_CASES=chain FAULT_LEVELS="base lp" \
	  FAULT_MATCH="no search of the chain may be overrun" \
	  FAULT_BASE_RTL="$(addprefix $(FAULT_OVERRUN_COPIES)/overrun_armed_at_strobe/base/,$(RTL_FILES))" \
	  FAULT_LP_DIR=$(FAULT_OVERRUN_COPIES)/overrun_armed_at_strobe/lp \
	  FAULT_LOG_DIR=$(FAULT_OVERRUN_COPIES)/overrun_armed_at_strobe/logs
	@$(MAKE) --no-print-directory faults FAULT_EXPECT=fail FAULT_SECOND_SEED= FAULT_CASES=overrun_reset FAULT_LEVELS="base lp" \
	  FAULT_MATCH="after the core reset: record" \
	  FAULT_BASE_RTL="$(addprefix $(FAULT_OVERRUN_COPIES)/overrun_reset_search_number/base/,$(RTL_FILES))" \
	  FAULT_LP_DIR=$(FAULT_OVERRUN_COPIES)/overrun_reset_search_number/lp \
	  FAULT_LOG_DIR=$(FAULT_OVERRUN_COPIES)/overrun_reset_search_number/logs

# RELEASE 2.0 BUFFER BENCH
# The derivative's buffer, wrappers and clock gate with the kit's models, on
# the derivative's source or on a copy with one tests/cases/lp_*.patch more,
# on which the bench must fail.
LP_UNIT_RUN = $(SIM) sim +define+FUNCTIONAL $(SIM_MODELS) $(addprefix $(1)/rtl/,clock_gate.sv sram_512x64.sv sample_buffer.sv) \
  tests/unit_lp/sample_buffer_lp_tb.sv --top sample_buffer_lp_tb --seed 1 --timescale 1ns/1ps > $(2) 2>&1
LP_UNIT_LOG = $(LP_RESULTS_DIR)/logs/unit/sample_buffer_lp_tb.log
LP_UNIT_CASES := $(sort $(wildcard tests/cases/lp_*.patch))

.PHONY: lp-unit lp-unit-cases
lp-unit: lp-source
	@mkdir -p $(dir $(LP_UNIT_LOG))
	@$(call LP_UNIT_RUN,$(LP_SOURCE_DIR),$(LP_UNIT_LOG)) && grep -q "^PASS" $(LP_UNIT_LOG) \
	  || { echo "sample_buffer_lp_tb: failed, see $(LP_UNIT_LOG)"; grep -m3 "^ERROR\|^FATAL" $(LP_UNIT_LOG); exit 1; }
	@echo "sample_buffer_lp_tb: $$(grep -m1 '^PASS' $(LP_UNIT_LOG))"

lp-unit-cases: lp-source
	@for case in $(LP_UNIT_CASES); do \
	  copy=$(LP_RESULTS_DIR)/cases/$$(basename $$case .patch); \
	  log=$$copy/sample_buffer_lp_tb.log; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(LP_SOURCE_DIR)/rtl $$copy/ \
	    && patch -p1 -s --no-backup-if-mismatch -d $$copy < $$case || exit 1; \
	  if $(call LP_UNIT_RUN,$$copy,$$log) || grep -q "^PASS" $$log || ! grep -q "FAIL sample_buffer_lp_tb" $$log; then \
	    echo "$$case: the bench did not fail on its checks, see $$log"; exit 1; \
	  fi; \
	  echo "$$case: failed as it must: $$(grep -m1 '^ERROR' $$log)"; \
	done

# SRAM ACCESS COUNT
# The workload run of a level's bench on its RTL, with the access monitor
# bound to every SRAM macro over the level's power window. It passes on its
# exit code and BENCH PASS.
power-count-%:
	@mkdir -p $(POWER_DIR)/$*
	$(SIM) sim +define+FUNCTIONAL $(SIM_MODELS) $(call POWER_FILES,$(POWER_JSON_$*)) tests/power/sram_access_monitor.sv \
	  --top prach_detector_tb --timescale 1ns/1ps --seed 1 +test=workload +period_ns=$(BENCH_PERIOD) \
	  $$(python3 scripts/sram_access.py --config signoff/$*.toml --plusargs) > $(POWER_DIR)/$*/sram_access.log 2>&1 \
	  && grep -qx "BENCH PASS" $(POWER_DIR)/$*/sram_access.log \
	  || { tail -5 $(POWER_DIR)/$*/sram_access.log; echo "power-count-$*: failed, see $(POWER_DIR)/$*/sram_access.log"; exit 1; }
	@grep -c "^SRAM_ACCESS" $(POWER_DIR)/$*/sram_access.log | sed "s/^/SRAM macros counted: /"
