# Flow of the ers level, from RTL to global placement with scan

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

BUILD_DIR ?= build
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC ?= constraints/ers_func.sdc

include tools/tools.mk

SYNTH_DIR = $(BUILD_DIR)/synth
FLOORPLAN_DIR = $(BUILD_DIR)/floorplan
PLACE_DIR = $(BUILD_DIR)/place
PICTURE ?= runs/ers_place.png

# Every level runs the stage scripts of flow/ on the ers level's settings in flow/settings, and on
# its own where SETTINGS_DIR names one folder of them or more (flow/level.tcl)
export FLOW_DIR = flow
export SETTINGS_DIR = flow/settings
export PLATFORM_DIR THREADS RTL_FILES FUNC_SDC LAYOUT_HOOKS

.PHONY: synth floorplan place picture FORCE

# Write a stamp of the inputs' content, and touch it only when that content changes,
# so a stage reruns for a changed input and not for a newer date
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Settings files that a stage reads: the ers level's of each name, and those of the level's folders
# where they have them
level_settings = $(sort $(wildcard $(foreach name,$(2),flow/settings/$(name).tcl $(addsuffix /$(name).tcl,$(1)))))
SETUP_FILES = flow/setup.tcl flow/level.tcl

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl flow/level.tcl $(call level_settings,$(SETTINGS_DIR),synth)

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(RTL_FILES))

$(SYNTH_DIR)/ers.v: $(SYNTH_DIR)/inputs.sha256
	STAGE_DIR=$(SYNTH_DIR) $(SYNTHESIS) 2>&1 | tee $(SYNTH_DIR)/log.txt

synth: $(SYNTH_DIR)/ers.v

# Floorplan, scan swap, taps, pins and power grid
FLOORPLAN_INPUTS = $(SYNTH_DIR)/ers.v $(FUNC_SDC) $(SETUP_FILES) flow/floorplan.tcl flow/pdn.tcl \
  flow/scan.tcl flow/checks.tcl $(call level_settings,$(SETTINGS_DIR),floorplan pins) \
  $(wildcard $(LAYOUT_HOOKS)/floorplan.tcl)

$(FLOORPLAN_DIR)/inputs.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp)

$(FLOORPLAN_DIR)/ers.odb: $(FLOORPLAN_DIR)/inputs.sha256
	STAGE_DIR=$(FLOORPLAN_DIR) SYNTH_NETLIST=$(SYNTH_DIR)/ers.v \
	  $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/log.txt

floorplan: $(FLOORPLAN_DIR)/ers.odb

# Global placement and scan chains
PLACE_INPUTS = $(FLOORPLAN_DIR)/ers.odb $(FUNC_SDC) $(SETUP_FILES) flow/place.tcl flow/scan.tcl \
  flow/checks.tcl $(call level_settings,$(SETTINGS_DIR),place) $(wildcard $(LAYOUT_HOOKS)/place.tcl)

$(PLACE_DIR)/inputs.sha256: $(PLACE_INPUTS) FORCE
	$(call stamp)

$(PLACE_DIR)/ers.odb: $(PLACE_DIR)/inputs.sha256
	STAGE_DIR=$(PLACE_DIR) FLOORPLAN_DB=$(FLOORPLAN_DIR)/ers.odb \
	  $(LAYOUT) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/log.txt

# Picture of the placed layout
$(PICTURE): $(PLACE_DIR)/ers.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACE_DIR)/ers.def PICTURE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tail -3

picture: $(PICTURE)

place: $(PLACE_DIR)/ers.odb $(PICTURE)
