# Functional ECO of release 1.3 on the routed database of release 1.2

ECO2_DIR = $(BUILD_DIR)/eco2
ECO2_SOURCE_DIR = $(ECO2_DIR)/src
ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_LAYOUT_DIR = $(ECO2_DIR)/layout
ECO2_FINAL_DIR = $(ECO2_DIR)/final
ECO2_PATCHES = eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch
ECO2_RTL_FILES = $(addprefix $(ECO2_SOURCE_DIR)/,$(RTL_FILES))

# Release 1.2's constraints, flow library and settings, with the ECO's own stage settings
ECO2_FUNC_SDC = $(AREA_FUNC_SDC)
ECO2_FLOW_DIR = $(AREA_FLOW_DIR)
ECO2_SETTINGS = flow/settings/eco2.tcl
ECO2_ENV = FLOW_DIR=$(ECO2_FLOW_DIR) FUNC_SDC=$(ECO2_FUNC_SDC)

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
ECO2_CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

eco2-transfers: eco2-sources
ifeq ($(ECO2_TRANSFERS_BENCH),)
	-signoff run signoff/ers_eco2.toml --only design,bench --out $(ECO2_TRANSFERS_DIR)/signoff
endif
	$(PYTHON) scripts/compare_transfers.py runs --design eco/design2.json --config signoff/ers_eco2.toml \
	  --verilator $(or $(ECO2_TRANSFERS_BENCH),$(ECO2_TRANSFERS_DIR)/signoff/bench/obj/bench) \
	  --simulate "$(SIMULATE)" --cells $(ECO2_CELL_MODELS) --work $(ECO2_TRANSFERS_DIR)/logs

# Synthesis of the patched RTL with release 1.2's script and settings
ECO2_SYNTH_INPUTS = $(ECO2_RTL_FILES) $(ECO2_FUNC_SDC) tools/synth.tcl $(ECO2_FLOW_DIR)/settings/synth.tcl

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
	  --summary $(ECO2_LAYOUT_DIR)/patch.txt \
	  2>&1 | tee $(ECO2_LAYOUT_DIR)/patch_log.txt

eco2-patch: $(ECO2_PATCH)
