# Equivalence of the netlists with the RTL, run by eqcheck

EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_NETLISTS = synth=$(SYNTH_DIR)/ers.v place=$(PLACE_DIR)/ers.v
EQUIV_BUDGET_S ?= 240

# Scan is compared in functional mode: scan_en held low and scan_out taken off both sides
EQUIV_OPTIONS = --platform $(PLATFORM_DIR) --hints $(SYNTH_DIR)/stages \
  $(foreach netlist,$(EQUIV_NETLISTS),--netlist $(netlist)) \
  --remove-port scan_out --constant scan_en=0 --ignore-cell TAPCELL_ASAP7_75t_R \
  --budget $(EQUIV_BUDGET_S) --threads $(THREADS)

.PHONY: equiv equiv-fault

equiv:
	@$(MAKE) --no-print-directory $(SYNTH_DIR)/ers.v $(PLACE_DIR)/ers.odb
	python3 tools/equiv.py --work $(EQUIV_DIR) $(EQUIV_OPTIONS) --rtl $(RTL_FILES)

# Copies with one gate swapped, which the step must find
equiv-fault:
	@$(MAKE) --no-print-directory $(SYNTH_DIR)/ers.v $(PLACE_DIR)/ers.odb
	python3 tools/equiv.py --work $(EQUIV_DIR)/fault --fault $(EQUIV_OPTIONS) --rtl $(RTL_FILES)

# Equivalence of the patched RTL of release 1.1 with its synthesized netlist (flow/eco1.mk).
# The routed ECO netlist holds the tree's copies of the clock gates and the lockup latches,
# which left the job without a verdict in its budget, as release 1.0's routed netlist does;
# sign-off's equiv check compares it with this synthesized netlist.
ECO1_EQUIV_DIR = $(ECO1_DIR)/equiv
ECO1_EQUIV_NETLISTS ?= synth=$(ECO1_SYNTH_DIR)/ers.v
ECO1_EQUIV_OPTIONS = --platform $(PLATFORM_DIR) --hints $(ECO1_SYNTH_DIR)/stages \
  $(foreach netlist,$(ECO1_EQUIV_NETLISTS),--netlist $(netlist)) \
  --remove-port scan_out --constant scan_en=0 --ignore-cell TAPCELL_ASAP7_75t_R \
  --budget $(EQUIV_BUDGET_S) --threads $(THREADS)

.PHONY: eco1-equiv

eco1-equiv:
	@$(MAKE) --no-print-directory $(ECO1_SYNTH_DIR)/ers.v
	python3 tools/equiv.py --work $(ECO1_EQUIV_DIR) $(ECO1_EQUIV_OPTIONS) --rtl $(ECO1_RTL_FILES)

# Equivalence of release 1.1's patched RTL with the synthesized netlist of the area-recovered
# level (flow/area.mk), whose clock gates of synthesis the job takes as enables
AREA_EQUIV_DIR = $(AREA_DIR)/equiv
AREA_EQUIV_NETLISTS ?= synth=$(AREA_SYNTH_DIR)/ers.v
AREA_EQUIV_OPTIONS = --platform $(PLATFORM_DIR) --hints $(AREA_SYNTH_DIR)/stages \
  $(foreach netlist,$(AREA_EQUIV_NETLISTS),--netlist $(netlist)) \
  --remove-port scan_out --constant scan_en=0 --ignore-cell TAPCELL_ASAP7_75t_R \
  --budget $(EQUIV_BUDGET_S) --threads $(THREADS)

.PHONY: area-equiv area-equiv-fault

area-equiv:
	@$(MAKE) --no-print-directory $(AREA_SYNTH_DIR)/ers.v
	python3 tools/equiv.py --work $(AREA_EQUIV_DIR) $(AREA_EQUIV_OPTIONS) --rtl $(AREA_RTL_FILES)

# A copy with one gate swapped, which the step must find
area-equiv-fault:
	@$(MAKE) --no-print-directory $(AREA_SYNTH_DIR)/ers.v
	python3 tools/equiv.py --work $(AREA_EQUIV_DIR)/fault --fault $(AREA_EQUIV_OPTIONS) --rtl $(AREA_RTL_FILES)

# Equivalence of release 1.3's patched RTL with its synthesized netlist (flow/eco2.mk), with
# the clock gates of synthesis taken as enables as for the area-recovered level
ECO2_EQUIV_DIR = $(ECO2_DIR)/equiv
ECO2_EQUIV_NETLISTS ?= synth=$(ECO2_SYNTH_DIR)/ers.v
ECO2_EQUIV_OPTIONS = --platform $(PLATFORM_DIR) --hints $(ECO2_SYNTH_DIR)/stages \
  $(foreach netlist,$(ECO2_EQUIV_NETLISTS),--netlist $(netlist)) \
  --remove-port scan_out --constant scan_en=0 --ignore-cell TAPCELL_ASAP7_75t_R \
  --budget $(EQUIV_BUDGET_S) --threads $(THREADS)

.PHONY: eco2-equiv

eco2-equiv:
	@$(MAKE) --no-print-directory $(ECO2_SYNTH_DIR)/ers.v
	python3 tools/equiv.py --work $(ECO2_EQUIV_DIR) $(ECO2_EQUIV_OPTIONS) --rtl $(ECO2_RTL_FILES)

# Equivalence of revision B's patched RTL with its synthesized netlist (flow/revb.mk), with the
# clock gates of synthesis taken as enables as for the area-recovered level
REVB_EQUIV_DIR = $(REVB_DIR)/equiv
REVB_EQUIV_NETLISTS ?= synth=$(REVB_SYNTH_DIR)/ers.v
REVB_EQUIV_OPTIONS = --platform $(PLATFORM_DIR) --hints $(REVB_SYNTH_DIR)/stages \
  $(foreach netlist,$(REVB_EQUIV_NETLISTS),--netlist $(netlist)) \
  --remove-port scan_out --constant scan_en=0 --ignore-cell TAPCELL_ASAP7_75t_R \
  --budget $(EQUIV_BUDGET_S) --threads $(THREADS)

.PHONY: revb-equiv

revb-equiv:
	@$(MAKE) --no-print-directory $(REVB_SYNTH_DIR)/ers.v
	python3 tools/equiv.py --work $(REVB_EQUIV_DIR) $(REVB_EQUIV_OPTIONS) --rtl $(REVB_RTL_FILES)
