# Functional ECO of release 1.1 on the routed database of release 1.0

ECO1_DIR = $(BUILD_DIR)/eco1
ECO1_SOURCE_DIR = $(ECO1_DIR)/src
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_LAYOUT_DIR = $(ECO1_DIR)/layout
ECO1_FINAL_DIR = $(ECO1_DIR)/final
ECO1_PATCHES = eco/rtl.patch eco/tb.patch
ECO1_RTL_FILES = $(addprefix $(ECO1_SOURCE_DIR)/,$(RTL_FILES))

# Functional constraints of release 1.1: the released file, then the ECO's own, which bounds
# the new synchronizers. The scripts read one file, so the two are joined in the build folder.
ECO1_SDC_FILES ?= $(FUNC_SDC) constraints/ers_eco1_func.sdc
ECO1_FUNC_SDC = $(ECO1_DIR)/ers_func.sdc
ECO1_BACKEND_INPUTS = $(ECO1_FUNC_SDC) $(SHIFT_SDC) $(SETUP_FILES) flow/backend.tcl \
  $(call level_settings,$(SETTINGS_DIR),extraction)

$(ECO1_FUNC_SDC): $(ECO1_SDC_FILES)
	@mkdir -p $(@D)
	cat $^ > $@

.PHONY: eco1-sources eco1-synth eco1-patch eco1-layout eco1-final

# Patched copy of the sources
# The released rtl/ and tb/ stay as they are, so make still rebuilds release 1.0. A hunk that
# needs fuzz counts as failed, because the patches are written against these files.
ECO1_SOURCE_INPUTS = $(sort $(wildcard rtl/* tb/*)) $(ECO1_PATCHES)

$(ECO1_SOURCE_DIR)/inputs.sha256: $(ECO1_SOURCE_INPUTS) FORCE
	$(call stamp)

$(ECO1_SOURCE_DIR)/patched.txt: $(ECO1_SOURCE_DIR)/inputs.sha256
	rm -rf $(ECO1_SOURCE_DIR)/rtl $(ECO1_SOURCE_DIR)/tb $@
	cp -r rtl tb $(ECO1_SOURCE_DIR)/
	for patch_file in $(ECO1_PATCHES); do \
	  echo "eco1-sources: applying $$patch_file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    --directory=$(ECO1_SOURCE_DIR) --input=$(CURDIR)/$$patch_file || exit 1; \
	done 2>&1 | tee $(ECO1_SOURCE_DIR)/log.txt
	cd $(ECO1_SOURCE_DIR) && find rtl tb -type f | sort | xargs sha256sum > patched.txt

$(ECO1_RTL_FILES): $(ECO1_SOURCE_DIR)/patched.txt ;

eco1-sources: $(ECO1_SOURCE_DIR)/patched.txt

# Synthesis of the patched RTL with the released script and settings
ECO1_SYNTH_INPUTS = $(ECO1_RTL_FILES) $(ECO1_FUNC_SDC) tools/synth.tcl flow/level.tcl \
  $(call level_settings,$(SETTINGS_DIR),synth)

$(ECO1_SYNTH_DIR)/inputs.sha256: $(ECO1_SYNTH_INPUTS) FORCE
	$(call stamp,$(ECO1_RTL_FILES))

$(ECO1_SYNTH_DIR)/ers.v: $(ECO1_SYNTH_DIR)/inputs.sha256
	STAGE_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL_FILES)" FUNC_SDC=$(ECO1_FUNC_SDC) \
	  $(SYNTHESIS) 2>&1 | tee $(ECO1_SYNTH_DIR)/log.txt

eco1-synth: $(ECO1_SYNTH_DIR)/ers.v

# Patch of the database: new cones, rewired endpoints, added and removed registers. The final
# netlist of release 1.0 is the start database's, whose logic the new cones reuse.
ECO1_PATCH = $(ECO1_LAYOUT_DIR)/patch.tcl
ECO1_PATCH_INPUTS = $(SYNTH_DIR)/ers.v $(ECO1_SYNTH_DIR)/ers.v $(FINAL_DIR)/ers.v scripts/eco_patch.py

$(ECO1_LAYOUT_DIR)/patch.sha256: $(ECO1_PATCH_INPUTS) FORCE
	$(call stamp)

$(ECO1_PATCH): $(ECO1_LAYOUT_DIR)/patch.sha256
	$(PYTHON) scripts/eco_patch.py --old $(SYNTH_DIR)/ers.v --new $(ECO1_SYNTH_DIR)/ers.v \
	  --database $(FINAL_DIR)/ers.v --platform $(PLATFORM_DIR) --output $(ECO1_LAYOUT_DIR)/patch.json --tcl $@ \
	  --summary $(ECO1_LAYOUT_DIR)/patch.txt \
	  2>&1 | tee $(ECO1_LAYOUT_DIR)/patch_log.txt

eco1-patch: $(ECO1_PATCH)

# ECO stage on release 1.0's final database, routed and unfilled
ECO1_LAYOUT_INPUTS = $(FINAL_DIR)/ers.odb $(ECO1_PATCH) $(ECO1_BACKEND_INPUTS) flow/eco1.tcl flow/scan.tcl \
  $(call level_settings,$(SETTINGS_DIR),place cts route eco1) $(wildcard $(LAYOUT_HOOKS)/eco1.tcl)

$(ECO1_LAYOUT_DIR)/inputs.sha256: $(ECO1_LAYOUT_INPUTS) FORCE
	$(call stamp)

$(ECO1_LAYOUT_DIR)/ers.odb: $(ECO1_LAYOUT_DIR)/inputs.sha256
	STAGE_DIR=$(ECO1_LAYOUT_DIR) START_DB=$(FINAL_DIR)/ers.odb ECO_PATCH=$(ECO1_PATCH) FUNC_SDC=$(ECO1_FUNC_SDC) \
	  $(LAYOUT) flow/eco1.tcl 2>&1 | tee $(ECO1_LAYOUT_DIR)/log.txt

eco1-layout: $(ECO1_LAYOUT_DIR)/ers.odb

# Fill, database, DEF, netlists, SPEF per corner and GDS, with the released final stage
ECO1_FINAL_INPUTS = $(ECO1_LAYOUT_DIR)/ers.odb $(ECO1_BACKEND_INPUTS) flow/finish.tcl \
  $(call level_settings,$(SETTINGS_DIR),finish) flow/abstract.tcl $(wildcard $(LAYOUT_HOOKS)/finish.tcl)

$(ECO1_FINAL_DIR)/inputs.sha256: $(ECO1_FINAL_INPUTS) FORCE
	$(call stamp)

$(ECO1_FINAL_DIR)/ers.odb $(ECO1_FINAL_DIR)/ers.def $(ECO1_FINAL_DIR)/ers.gds $(ECO1_FINAL_DIR)/ers.v \
  $(ECO1_FINAL_DIR)/ers_physical.v &: $(ECO1_FINAL_DIR)/inputs.sha256
	STAGE_DIR=$(ECO1_FINAL_DIR) ECO_DB=$(ECO1_LAYOUT_DIR)/ers.odb FUNC_SDC=$(ECO1_FUNC_SDC) \
	  $(LAYOUT) flow/finish.tcl 2>&1 | tee $(ECO1_FINAL_DIR)/log.txt
	STAGE_DIR=$(ECO1_FINAL_DIR) FINAL_DB=$(ECO1_FINAL_DIR)/ers.odb \
	  $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(ECO1_FINAL_DIR)/log_abstract.txt

eco1-final: $(ECO1_FINAL_DIR)/ers.def $(ECO1_FINAL_DIR)/ers.gds $(ECO1_FINAL_DIR)/ers_physical.v

# Equivalence of the patched RTL with its netlists: tools/equiv.mk

# Hand-off of the ECO layout into its own folder, its LEF and Liberty committed in views/eco1
ECO1_HANDOFF_VARS = HANDOFF_SOURCE=$(ECO1_FINAL_DIR) HANDOFF_DIR=$(ECO1_DIR)/handoff VIEWS_DIR=$(ECO1_DIR)/views \
  COMMITTED_VIEWS=views/eco1 HANDOFF_LEVEL=ers_eco1 LEVEL_FUNC_SDC=$(ECO1_FUNC_SDC)

.PHONY: eco1-handoff eco1-update-views eco1-own-checks eco1-signoff eco1-picture

eco1-handoff: eco1-final $(ECO1_FUNC_SDC)
	$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF_VARS)

eco1-update-views: eco1-final $(ECO1_FUNC_SDC)
	$(MAKE) --no-print-directory update-views $(ECO1_HANDOFF_VARS)

# The project's own checks on the ECO layout
ECO1_CHECK_VARS = CHECKS_SOURCE=$(ECO1_FINAL_DIR) CHECKS_DIR=$(ECO1_DIR)/checks LEVEL_FUNC_SDC=$(ECO1_FUNC_SDC) \
  SIGNOFF_CONFIG=signoff/ers_eco1.toml

eco1-own-checks: eco1-final $(ECO1_FUNC_SDC)
	$(MAKE) --no-print-directory own-checks $(ECO1_CHECK_VARS)

# Whole sign-off of the ECO level, then the own checks on its layout, with one verdict
ECO1_SIGNOFF_DIR = $(ECO1_DIR)/signoff_full

eco1-signoff: eco1-final eco1-handoff
	status=0; \
	signoff run signoff/ers_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO1_CHECK_VARS) || status=1; \
	exit $$status

# Picture of the ECO layout, with the ECO's own cells in red
ECO1_PICTURE ?= runs/ers_eco1_route.png
ECO1_MARKED = eco1_* u_cfg_reset_to_fab.* u_credit_fifo.next_epoch* u_credit_fifo.u_next_epoch_sync.*
PICTURE_LEFS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

$(ECO1_PICTURE): $(ECO1_FINAL_DIR)/ers.def scripts/eco_picture.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_picture.py --def $< $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) \
	  $(foreach pattern,$(ECO1_MARKED),--mark '$(pattern)') --output $@

eco1-picture: $(ECO1_PICTURE)
