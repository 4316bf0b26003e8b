# Functional ECO of release 1.3 on the routed database of release 1.2

ECO2_DIR = $(BUILD_DIR)/eco2
ECO2_SOURCE_DIR = $(ECO2_DIR)/src
ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_LAYOUT_DIR = $(ECO2_DIR)/layout
ECO2_FINAL_DIR = $(ECO2_DIR)/final
ECO2_PATCHES = eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch
ECO2_RTL_FILES = $(addprefix $(ECO2_SOURCE_DIR)/,$(RTL_FILES))

# Release 1.2's constraints and settings, with the ECO's own in eco2.tcl of its folder
ECO2_FUNC_SDC = $(AREA_FUNC_SDC)
ECO2_SETTINGS_DIR = $(AREA_SETTINGS_DIR)
ECO2_ENV = SETTINGS_DIR=$(ECO2_SETTINGS_DIR) FUNC_SDC=$(ECO2_FUNC_SDC)

.PHONY: eco2-sources eco2-transfers eco2-synth eco2-patch eco2-layout eco2-final

# Patched copy of the sources
# Release 1.2's sources are release 1.1's, so the locked patches come first. A hunk that needs
# fuzz counts as failed.
ECO2_SOURCE_INPUTS = $(sort $(wildcard rtl/* tb/*)) $(ECO2_PATCHES)

$(ECO2_SOURCE_DIR)/inputs.sha256: $(ECO2_SOURCE_INPUTS) FORCE
	$(call stamp)

$(ECO2_SOURCE_DIR)/patched.txt: $(ECO2_SOURCE_DIR)/inputs.sha256
	rm -rf $(ECO2_SOURCE_DIR)/rtl $(ECO2_SOURCE_DIR)/tb $@
	cp -r rtl tb $(ECO2_SOURCE_DIR)/
	for patch_file in $(ECO2_PATCHES); do \
	  echo "eco2-sources: applying $$patch_file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    --directory=$(ECO2_SOURCE_DIR) --input=$(CURDIR)/$$patch_file || exit 1; \
	done 2>&1 | tee $(ECO2_SOURCE_DIR)/log.txt
	cd $(ECO2_SOURCE_DIR) && find rtl tb -type f | sort | xargs sha256sum > patched.txt

$(ECO2_RTL_FILES): $(ECO2_SOURCE_DIR)/patched.txt ;

eco2-sources: $(ECO2_SOURCE_DIR)/patched.txt

# Transfers of every run of the bench, in Verilator as sign-off builds it and in the simulator
# The bench check builds Verilator's copy, unless ECO2_TRANSFERS_BENCH names one already built from the same
# sources. A failing run does not stop the comparison, which fails on it in turn.
ECO2_TRANSFERS_DIR = $(ECO2_DIR)/transfers
ECO2_TRANSFERS_BENCH ?=

# Runs that signoff/pending lists as failing: they must still fail, alike in both simulators
ECO2_LISTED_MISSES = test=workload
ECO2_CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

eco2-transfers: eco2-sources
ifeq ($(ECO2_TRANSFERS_BENCH),)
	-signoff run signoff/ers_eco2.toml --only design,bench --out $(ECO2_TRANSFERS_DIR)/signoff
endif
	$(PYTHON) scripts/compare_transfers.py runs --design eco/design2.json --config signoff/ers_eco2.toml \
	  --verilator $(or $(ECO2_TRANSFERS_BENCH),$(ECO2_TRANSFERS_DIR)/signoff/bench/obj/bench) \
	  --simulate "$(SIMULATE)" --cells $(ECO2_CELL_MODELS) --work $(ECO2_TRANSFERS_DIR)/logs \
	  $(foreach run,$(ECO2_LISTED_MISSES),--listed-miss $(run))

# Synthesis of the patched RTL with release 1.2's script and settings
ECO2_SYNTH_INPUTS = $(ECO2_RTL_FILES) $(ECO2_FUNC_SDC) tools/synth.tcl flow/level.tcl \
  $(call level_settings,$(ECO2_SETTINGS_DIR),synth)

$(ECO2_SYNTH_DIR)/inputs.sha256: $(ECO2_SYNTH_INPUTS) FORCE
	$(call stamp,$(ECO2_RTL_FILES))

$(ECO2_SYNTH_DIR)/ers.v: $(ECO2_SYNTH_DIR)/inputs.sha256
	STAGE_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)" $(ECO2_ENV) \
	  $(SYNTHESIS) 2>&1 | tee $(ECO2_SYNTH_DIR)/log.txt

eco2-synth: $(ECO2_SYNTH_DIR)/ers.v

# Patch of the database, against release 1.2's synthesized and final netlists
ECO2_PATCH = $(ECO2_LAYOUT_DIR)/patch.tcl
ECO2_PATCH_INPUTS = $(AREA_SYNTH_DIR)/ers.v $(ECO2_SYNTH_DIR)/ers.v $(AREA_FINAL_DIR)/ers.v scripts/eco_patch.py

$(ECO2_LAYOUT_DIR)/patch.sha256: $(ECO2_PATCH_INPUTS) FORCE
	$(call stamp)

$(ECO2_PATCH): $(ECO2_LAYOUT_DIR)/patch.sha256
	$(PYTHON) scripts/eco_patch.py --old $(AREA_SYNTH_DIR)/ers.v --new $(ECO2_SYNTH_DIR)/ers.v \
	  --database $(AREA_FINAL_DIR)/ers.v --platform $(PLATFORM_DIR) --output $(ECO2_LAYOUT_DIR)/patch.json --tcl $@ \
	  --summary $(ECO2_LAYOUT_DIR)/patch.txt --prefix eco2_ \
	  2>&1 | tee $(ECO2_LAYOUT_DIR)/patch_log.txt

eco2-patch: $(ECO2_PATCH)

# ECO stage on release 1.2's final database, routed and unfilled, with the ECO stage of release 1.1
ECO2_BACKEND_INPUTS = $(ECO2_FUNC_SDC) $(SHIFT_SDC) $(SETUP_FILES) flow/backend.tcl flow/extract.tcl \
  $(call level_settings,$(ECO2_SETTINGS_DIR),extraction)
ECO2_LAYOUT_INPUTS = $(AREA_FINAL_DIR)/ers.odb $(ECO2_PATCH) $(ECO2_BACKEND_INPUTS) flow/eco1.tcl flow/scan.tcl \
  $(call level_settings,$(ECO2_SETTINGS_DIR),place cts route eco2) $(wildcard $(LAYOUT_HOOKS)/eco1.tcl)

$(ECO2_LAYOUT_DIR)/inputs.sha256: $(ECO2_LAYOUT_INPUTS) FORCE
	$(call stamp)

$(ECO2_LAYOUT_DIR)/ers.odb: $(ECO2_LAYOUT_DIR)/inputs.sha256
	STAGE_DIR=$(ECO2_LAYOUT_DIR) START_DB=$(AREA_FINAL_DIR)/ers.odb ECO_PATCH=$(ECO2_PATCH) ECO_SETTINGS=eco2 $(ECO2_ENV) \
	  $(LAYOUT) flow/eco1.tcl 2>&1 | tee $(ECO2_LAYOUT_DIR)/log.txt

eco2-layout: $(ECO2_LAYOUT_DIR)/ers.odb

# Fill, database, DEF, netlists, SPEF per corner and GDS, with release 1.2's final stage
ECO2_FINAL_INPUTS = $(ECO2_LAYOUT_DIR)/ers.odb $(ECO2_BACKEND_INPUTS) flow/finish.tcl \
  $(call level_settings,$(ECO2_SETTINGS_DIR),finish) flow/abstract.tcl $(wildcard $(LAYOUT_HOOKS)/finish.tcl)

$(ECO2_FINAL_DIR)/inputs.sha256: $(ECO2_FINAL_INPUTS) FORCE
	$(call stamp)

$(ECO2_FINAL_DIR)/ers.odb $(ECO2_FINAL_DIR)/ers.def $(ECO2_FINAL_DIR)/ers.gds $(ECO2_FINAL_DIR)/ers.v \
  $(ECO2_FINAL_DIR)/ers_physical.v &: $(ECO2_FINAL_DIR)/inputs.sha256
	STAGE_DIR=$(ECO2_FINAL_DIR) ECO_DB=$(ECO2_LAYOUT_DIR)/ers.odb $(ECO2_ENV) \
	  $(LAYOUT) flow/finish.tcl 2>&1 | tee $(ECO2_FINAL_DIR)/log.txt
	STAGE_DIR=$(ECO2_FINAL_DIR) FINAL_DB=$(ECO2_FINAL_DIR)/ers.odb $(ECO2_ENV) \
	  $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(ECO2_FINAL_DIR)/log_abstract.txt

eco2-final: $(ECO2_FINAL_DIR)/ers.def $(ECO2_FINAL_DIR)/ers.gds $(ECO2_FINAL_DIR)/ers_physical.v

# Equivalence of the patched RTL with its synthesized netlist: tools/equiv.mk

# Hand-off of the ECO layout into its own folder, its LEF and Liberty committed in views/eco2
ECO2_HANDOFF_VARS = HANDOFF_SOURCE=$(ECO2_FINAL_DIR) HANDOFF_DIR=$(ECO2_DIR)/handoff VIEWS_DIR=$(ECO2_DIR)/views \
  COMMITTED_VIEWS=views/eco2 HANDOFF_LEVEL=ers_eco2 LEVEL_FUNC_SDC=$(ECO2_FUNC_SDC)

.PHONY: eco2-handoff eco2-update-views eco2-own-checks eco2-signoff eco2-picture eco2-placed-cells

eco2-handoff: eco2-final $(ECO2_FUNC_SDC)
	$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF_VARS)

eco2-update-views: eco2-final $(ECO2_FUNC_SDC)
	$(MAKE) --no-print-directory update-views $(ECO2_HANDOFF_VARS)

# The project's own checks on the ECO layout, with release 1.2's hold margins
ECO2_CHECK_VARS = CHECKS_SOURCE=$(ECO2_FINAL_DIR) CHECKS_DIR=$(ECO2_DIR)/checks LEVEL_FUNC_SDC=$(ECO2_FUNC_SDC) \
  SIGNOFF_CONFIG=signoff/ers_eco2.toml HOLD_REPORT_OPTIONS="$(AREA_HOLD_MARGINS) --unneeded-share 0.1"

eco2-own-checks: eco2-final $(ECO2_FUNC_SDC)
	$(MAKE) --no-print-directory own-checks $(ECO2_CHECK_VARS)

eco2-placed-cells: eco2-final
	$(MAKE) --no-print-directory placed-cells CELLS_DEF=$(ECO2_FINAL_DIR)/ers.def

# Whole sign-off of the ECO level, then the own checks on its layout, with one verdict
ECO2_SIGNOFF_DIR = $(ECO2_DIR)/signoff_full

eco2-signoff: eco2-final
	status=0; \
	$(MAKE) --no-print-directory eco2-handoff || status=1; \
	signoff run signoff/ers_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO2_CHECK_VARS) || status=1; \
	exit $$status

# Picture of the ECO layout, with the ECO's own cells in red
ECO2_PICTURE ?= runs/ers_eco2_route.png
ECO2_MARKED = eco2_* u_ingress.expect_sop* u_resequencer.batch_entry*

$(ECO2_PICTURE): $(ECO2_FINAL_DIR)/ers.def scripts/eco_picture.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_picture.py --def $< $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) \
	  $(foreach pattern,$(ECO2_MARKED),--mark '$(pattern)') --output $@

eco2-picture: $(ECO2_PICTURE)

# Hold at FF and setup at SS of every path through the ECO's cells, in both modes. The session
# loads all three corners, so a figure at FF can lie a few ps from sign-off's, which judges.
ECO2_PATHS_DIR = $(ECO2_DIR)/paths
ECO2_CELLS = eco2_* u_ingress.expect_sop* u_resequencer.batch_entry*

.PHONY: eco2-paths
eco2-paths: eco2-final
	@mkdir -p $(ECO2_PATHS_DIR)
	for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(ECO2_FUNC_SDC) || echo $(SHIFT_SDC)); \
	  $(ECO2_ENV) ECO_DB=$(ECO2_FINAL_DIR)/ers.odb SPEF=$(ECO2_FINAL_DIR)/ers_SS.spef MODE=$$mode MODE_SDC=$$sdc \
	    ECO_CELLS="$(ECO2_CELLS)" PATHS_FILE=$(ECO2_PATHS_DIR)/$$mode.txt \
	    $(LAYOUT_REPORT) scripts/eco_paths.tcl > $(ECO2_PATHS_DIR)/$$mode.log 2>&1 || exit 1; \
	  grep -q '^eco_paths: written to' $(ECO2_PATHS_DIR)/$$mode.log || exit 1; \
	done
	@grep -h "^== \|slack" $(ECO2_PATHS_DIR)/func.txt $(ECO2_PATHS_DIR)/shift.txt | head -40
