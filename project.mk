# Project targets: protocol models, packages, continuous integration

SIGNOFF_CONFIG = signoff/ers.toml
CI_DIR = $(BUILD_DIR)/ci

.PHONY: model room-model setup ci ci-function ci-function-eco1 ci-function-eco2 ci-transfers-eco2 ci-early \
  ci-early-eco1 ci-early-area ci-early-eco2 ci-function-revb ci-early-revb ci-releases ci-area ci-revb test-model \
  test-fifo-reset test-epoch-reset

# Protocol models and the cycle model of the release-queue room, outside CI (about four minutes on four threads)
model: room-model
	protocol/run_models.sh

# Cycle model of the release-queue room: revision B's rule in every configuration, and release 1.3's rule, on
# which it must find the SOP that waits (about ten seconds)
room-model:
	$(PYTHON) model/room_cycles.py --all

# Debian packages that the project's targets use beyond the machine's tools
setup:
	apt-get update -qq
	apt-get install -y -qq rumur

# Reference model against its directed cases
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_room_cycles.py

# Specification checks of the sources and the bench
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# The same checks of release 1.1 on the patched copy, and its constraints on its synthesized
# netlist, since CI does not place the ECO level
ci-function-eco1: eco1-sources
	signoff run signoff/ers_eco1.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function_eco1

# Release 1.3's function checks, then its transfers in both simulators on the bench that they built
ci-function-eco2: eco2-sources
	signoff run signoff/ers_eco2.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function_eco2

ci-transfers-eco2: ci-function-eco2
	$(MAKE) --no-print-directory eco2-transfers ECO2_TRANSFERS_BENCH=$(CI_DIR)/function_eco2/bench/obj/bench

ci-early-eco1: eco1-synth
	signoff run signoff/ers_eco1.toml --early $(ECO1_SYNTH_DIR)/ers.v --out $(CI_DIR)/early_eco1

# Release 1.3's constraints on its synthesized netlist, since CI does not place the ECO level
ci-early-eco2: eco2-synth
	signoff run signoff/ers_eco2.toml --early $(ECO2_SYNTH_DIR)/ers.v --out $(CI_DIR)/early_eco2

# Constraints and taps of the area-recovered level's placed design
ci-early-area: $(AREA_PLACE_DIR)/ers.odb
	signoff run signoff/ers_area.toml --early $(AREA_PLACE_DIR)/ers.def --out $(CI_DIR)/early_area

# Revision B's function checks on its patched copy
ci-function-revb: revb-sources
	signoff run signoff/ers_revb.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function_revb

# Constraints and taps of revision B's placed design
ci-early-revb: $(REVB_PLACE_DIR)/ers.odb
	signoff run signoff/ers_revb.toml --early $(REVB_PLACE_DIR)/ers.def --out $(CI_DIR)/early_revb

# Constraints and taps of the placed design in every mode and corner
ci-early: $(PLACE_DIR)/ers.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/ers.def --out $(CI_DIR)/early

# Credit FIFO reset phases, in the RTL and in the unit's gates with slow-corner delays
FIFO_RESET_DIR = $(BUILD_DIR)/fifo_reset
FIFO_RESET_TB = ers_credit_fifo_reset_tb
FIFO_RESET_UNIT = ers_credit_fifo_unit
FIFO_RESET_RTL = rtl/ers_sync.sv rtl/ers_reset_sync.sv rtl/ers_credit_fifo.sv tb/$(FIFO_RESET_UNIT).sv
FIFO_RESET_LIST = tb/$(FIFO_RESET_TB).f

test-fifo-reset:
	@mkdir -p $(FIFO_RESET_DIR)/synth
	@echo "test-fifo-reset: reset phases in the RTL"
	$(subst {top},$(FIFO_RESET_TB),$(subst {files},$(FIFO_RESET_LIST),$(SIMULATE))) 2>&1 | tee $(FIFO_RESET_DIR)/rtl.log
	grep -q "FIFO RESET PASS" $(FIFO_RESET_DIR)/rtl.log
	@echo "test-fifo-reset: synthesis of the unit"
	STAGE_DIR=$(FIFO_RESET_DIR)/synth SYNTH_TOP=$(FIFO_RESET_UNIT) RTL_FILES="$(FIFO_RESET_RTL)" \
	  FUNC_SDC=tb/$(FIFO_RESET_UNIT).sdc $(SYNTHESIS) > $(FIFO_RESET_DIR)/synth.log 2>&1
	sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $(FIFO_RESET_DIR)/synth/$(FIFO_RESET_UNIT).v > $(FIFO_RESET_DIR)/unit.v
	@echo "test-fifo-reset: cell delays"
	NETLIST=$(FIFO_RESET_DIR)/unit.v TOP=$(FIFO_RESET_UNIT) SDC=tb/$(FIFO_RESET_UNIT).sdc SDF=$(FIFO_RESET_DIR)/unit.sdf \
	  sta -no_init -no_splash -exit scripts/unit_sdf.tcl > $(FIFO_RESET_DIR)/sdf.log 2>&1
	@echo "test-fifo-reset: reset phases in the gates"
	$(subst {top},$(FIFO_RESET_TB),$(subst {files},tb/ers_credit_fifo_reset_gates.f,$(SIMULATE_TIMED))) \
	  $(FIFO_RESET_DIR)/unit.v +sdf=$(FIFO_RESET_DIR)/unit.sdf 2>&1 | tee $(FIFO_RESET_DIR)/gates.log
	grep -q "FIFO RESET PASS" $(FIFO_RESET_DIR)/gates.log
	@echo "test-fifo-reset: PASS"

# Epoch of the next resync under a fab reset at every phase of clk_fab, on revision B's credit FIFO, in the
# RTL and in the unit's gates with slow-corner delays
EPOCH_RESET_DIR = $(abspath $(BUILD_DIR)/epoch_reset)
EPOCH_RESET_TB = ers_epoch_reset_tb
EPOCH_RESET_UNIT = ers_epoch_reset_unit
EPOCH_RESET_RTL = $(addprefix $(REVB_SOURCE_DIR)/,rtl/ers_sync.sv rtl/ers_reset_sync.sv rtl/ers_credit_fifo.sv \
  tb/$(EPOCH_RESET_UNIT).sv)
EPOCH_RESET_SDC = $(REVB_SOURCE_DIR)/tb/$(EPOCH_RESET_UNIT).sdc

test-epoch-reset: revb-sources
	@mkdir -p $(EPOCH_RESET_DIR)/synth
	@echo "test-epoch-reset: fab reset phases in the RTL"
	cd $(REVB_SOURCE_DIR) && $(subst {top},$(EPOCH_RESET_TB),$(subst {files},tb/$(EPOCH_RESET_TB).f,$(SIMULATE))) \
	  2>&1 | tee $(EPOCH_RESET_DIR)/rtl.log
	grep -q "EPOCH RESET PASS" $(EPOCH_RESET_DIR)/rtl.log
	@echo "test-epoch-reset: synthesis of the unit"
	STAGE_DIR=$(EPOCH_RESET_DIR)/synth SYNTH_TOP=$(EPOCH_RESET_UNIT) RTL_FILES="$(EPOCH_RESET_RTL)" \
	  FUNC_SDC=$(EPOCH_RESET_SDC) $(SYNTHESIS) > $(EPOCH_RESET_DIR)/synth.log 2>&1
	sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $(EPOCH_RESET_DIR)/synth/$(EPOCH_RESET_UNIT).v > $(EPOCH_RESET_DIR)/unit.v
	@echo "test-epoch-reset: cell delays"
	NETLIST=$(EPOCH_RESET_DIR)/unit.v TOP=$(EPOCH_RESET_UNIT) SDC=$(EPOCH_RESET_SDC) SDF=$(EPOCH_RESET_DIR)/unit.sdf \
	  sta -no_init -no_splash -exit scripts/unit_sdf.tcl > $(EPOCH_RESET_DIR)/sdf.log 2>&1
	@echo "test-epoch-reset: fab reset phases in the gates"
	cd $(REVB_SOURCE_DIR) && $(subst {top},$(EPOCH_RESET_TB),$(subst {files},tb/ers_epoch_reset_gates.f,$(SIMULATE_TIMED))) \
	  $(EPOCH_RESET_DIR)/unit.v +sdf=$(EPOCH_RESET_DIR)/unit.sdf 2>&1 | tee $(EPOCH_RESET_DIR)/gates.log
	grep -q "EPOCH RESET PASS" $(EPOCH_RESET_DIR)/gates.log
	@echo "test-epoch-reset: PASS"

# Everything that CI runs, in order of cost
ci-releases: test-model test-checks test-fifo-reset ci-function ci-function-eco1 ci-function-eco2 ci-transfers-eco2 \
  place equiv check-floorplan ci-early eco1-equiv ci-early-eco1

# The area-recovered level through global placement, its early check and the proof of its netlist,
# then release 1.3's proof and early check
ci-area: area-place area-check-floorplan ci-early-area area-equiv eco2-equiv ci-early-eco2

# Revision B's function checks, its flow through global placement with the floorplan check, the
# proof of its netlist and its early check
ci-revb: ci-function-revb test-epoch-reset revb-place revb-check-floorplan revb-equiv ci-early-revb

# The three in parallel, each on THREADS threads
ci:
	$(MAKE) --no-print-directory --output-sync=target -j 3 ci-releases ci-area ci-revb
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
