# Checks of the project's own

PYTHON ?= python3

# Routed design under check and the checks' work folder. Give another level's layout as
# CHECKS_SOURCE and its own CHECKS_DIR: the checks only read the layout and never build it.
CHECKS_SOURCE = $(FINAL_DIR)
CHECKS_DIR = $(BUILD_DIR)/checks
ROUTED_DB = $(CHECKS_SOURCE)/ers.odb
ROUTED_DEF = $(CHECKS_SOURCE)/ers.def
ROUTED_SPEF = $(CHECKS_SOURCE)/ers_{corner}.spef
FINAL_NETLIST = $(CHECKS_SOURCE)/ers.v
CELLS_DEF = $(ROUTED_DEF)

OWN_CHECKS = clock-report hold-buffer-report vt-share scan-shift-sim xprop-sim

.PHONY: check-floorplan own-checks placed-cells compare-models test-checks $(OWN_CHECKS)

# Placed design against the floorplan and scan targets
check-floorplan: $(PLACE_DIR)/ers.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/ers.def --floorplan-def $(FLOORPLAN_DIR)/ers.def

# Checks of the routed design, each run to its end, with one verdict
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: running $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL ($${failed# })"; exit 1; fi; \
	echo "own-checks: PASS"

clock-report:
	FUNC_SDC=$(LEVEL_FUNC_SDC) $(PYTHON) scripts/clock_report.py --database $(ROUTED_DB) --spef "$(ROUTED_SPEF)" \
	  --layout-command "$(LAYOUT)" $(LAYOUT_UNREAD_END) --signoff-config $(SIGNOFF_CONFIG) \
	  --work $(CHECKS_DIR)/clock --output $(CHECKS_DIR)/clock_report.txt

HOLD_REPORT_OPTIONS ?=

hold-buffer-report:
	FUNC_SDC=$(LEVEL_FUNC_SDC) $(PYTHON) scripts/hold_buffer_report.py $(HOLD_REPORT_OPTIONS) --database $(ROUTED_DB) --spef "$(ROUTED_SPEF)" \
	  --layout-command "$(LAYOUT)" $(LAYOUT_PASS_END) $(LAYOUT_UNREAD_END) --signoff-config $(SIGNOFF_CONFIG) \
	  --work $(CHECKS_DIR)/hold --output $(CHECKS_DIR)/hold_buffer_report.txt

vt-share:
	$(PYTHON) scripts/vt_share.py --def $(ROUTED_DEF)

scan-shift-sim:
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --simulate "$(SIMULATE)" --work $(CHECKS_DIR)/scan_shift

xprop-sim:
	$(PYTHON) scripts/xprop_sim.py --netlist $(FINAL_NETLIST) --simulate "$(SIMULATE)" --work $(CHECKS_DIR)/xprop


# Placed cells against the size plan
placed-cells:
	$(PYTHON) scripts/placed_cells.py --def $(CELLS_DEF)

# Timing models of one release against those of the one before, corner by corner: release 1.1
# against release 1.0, or MODELS_OLD=views/eco1 MODELS_NEW=views/area for release 1.2
MODELS_OLD = views
MODELS_NEW = views/eco1

compare-models:
	@for corner in SS TT FF; do \
	  $(PYTHON) scripts/compare_models.py --old $(MODELS_OLD)/ers_$$corner.lib --new $(MODELS_NEW)/ers_$$corner.lib \
	    --corner $$corner || exit 1; \
	done

# Each check fails on its bad input in tests/cases
test-checks:
	LAYOUT="$(LAYOUT)" LAYOUT_UNREAD_END="$(LAYOUT_UNREAD_END)" LAYOUT_PASS_END="$(LAYOUT_PASS_END)" \
	  SIMULATE="$(SIMULATE)" \
	  $(PYTHON) -m pytest -q tests/test_checks.py
