# Project targets: protocol models, packages, continuous integration

SIGNOFF_CONFIG = signoff/ers.toml
CI_DIR = $(BUILD_DIR)/ci

.PHONY: model setup ci ci-function ci-early test-model

# Protocol models, outside CI (about four minutes on four threads)
model:
	protocol/run_models.sh

# Debian packages that the project's targets use beyond the machine's tools
setup:
	apt-get update -qq
	apt-get install -y -qq rumur

# Reference model against its directed cases
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# Specification checks of the sources and the bench
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# Constraints and taps of the placed design in every mode and corner
ci-early: $(PLACE_DIR)/ers.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/ers.def --out $(CI_DIR)/early

# Everything that CI runs, in order of cost
ci: test-model test-checks ci-function place equiv check-floorplan ci-early
	@echo "ci: PASS"

# Clock paths of the latest and earliest register of every clock at SS, both modes, on the
# routed design, or on another stage's database with CLOCK_PATHS_DB and no SPEF
CLOCK_PATHS_DB ?= $(FINAL_DIR)/ers.odb
CLOCK_PATHS_SPEF ?= $(if $(filter $(FINAL_DIR)/%,$(CLOCK_PATHS_DB)),$(FINAL_DIR)/ers_SS.spef)
CLOCK_PATHS_DIR ?= $(BUILD_DIR)/clock_paths

.PHONY: clock-paths
clock-paths:
	@mkdir -p $(CLOCK_PATHS_DIR)
	CLOCK_DB=$(CLOCK_PATHS_DB) SPEF=$(CLOCK_PATHS_SPEF) MODE=func MODE_SDC=$(FUNC_SDC) CLOCKS=clk_core,clk_cfg,clk_fab \
	  CLOCK_PATHS=$(CLOCK_PATHS_DIR)/func.txt $(LAYOUT) scripts/clock_paths.tcl > $(CLOCK_PATHS_DIR)/func.log 2>&1
	CLOCK_DB=$(CLOCK_PATHS_DB) SPEF=$(CLOCK_PATHS_SPEF) MODE=shift MODE_SDC=$(SHIFT_SDC) CLOCKS=scan_clk \
	  CLOCK_PATHS=$(CLOCK_PATHS_DIR)/shift.txt $(LAYOUT) scripts/clock_paths.tcl > $(CLOCK_PATHS_DIR)/shift.log 2>&1
	@cat $(CLOCK_PATHS_DIR)/func.txt $(CLOCK_PATHS_DIR)/shift.txt
