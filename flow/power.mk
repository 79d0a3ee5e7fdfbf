# POWER OVER THE WINDOW
# Sign-off's power is taken over two whole slots of the workload, the window
# in each level's configuration. It books an SRAM access by the product of
# the pins' duties, so each level's SRAM accesses are counted on the
# workload run, priced at the macro's typical energies, and what sign-off
# leaves out is added as its generated signoff/power/<level>.toml. The
# breakdown by group and unit goes beside the run.
POWER_LEVELS := $(DESIGN_NAME) $(DESIGN_NAME)_eco $(LP_DESIGN)
POWER_DIR := build/power

# Each level's design description, with the patched copy that it names.
POWER_JSON_$(DESIGN_NAME) := design.json
POWER_JSON_$(DESIGN_NAME)_eco := design.json
POWER_JSON_$(LP_DESIGN) := $(LP_JSON)
POWER_SOURCE_$(LP_DESIGN) := lp-source
POWER_FILES = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(*d["files"], *d["bench"]["files"])')

.PHONY: $(addprefix power-,$(POWER_LEVELS)) power
power: $(addprefix power-,$(POWER_LEVELS))

# tests/cases/sram_access_*.sed make counts that the script must refuse.
$(addprefix power-,$(POWER_LEVELS)): power-%:
	$(if $(POWER_SOURCE_$*),$(MAKE) --no-print-directory $(POWER_SOURCE_$*))
	$(MAKE) --no-print-directory power-count-$*
	signoff run signoff/$*.toml --only power --out $(POWER_DIR)/$*/signoff
	python3 scripts/sram_access.py --config signoff/$*.toml --counts $(POWER_DIR)/$*/sram_access.log \
	  --signoff $(POWER_DIR)/$*/signoff --output signoff/power/$*.toml --table signoff/power/$*_access.txt
	python3 scripts/power_breakdown.py --signoff $(POWER_DIR)/$*/signoff --access signoff/power/$*_access.txt \
	  --title "Power of $* over the window" --output $(POWER_DIR)/$*/breakdown.rst
	@tail -4 signoff/power/$*.toml
