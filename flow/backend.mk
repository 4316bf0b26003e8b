# Back end of the ers level, from the placed database to GDS, views and sign-off

SHIFT_SDC ?= constraints/ers_shift.sdc
CTS_DIR = $(BUILD_DIR)/cts
ROUTE_DIR = $(BUILD_DIR)/route
ECO_DIR = $(BUILD_DIR)/eco
FINAL_DIR = $(BUILD_DIR)/final
VIEWS_DIR = $(BUILD_DIR)/views
SIGNOFF_DIR = $(BUILD_DIR)/signoff_full
ROUTE_PICTURE ?= runs/ers_route.png
VIEW_CORNERS = SS TT FF

export SHIFT_SDC

.PHONY: cts route eco final gds views signoff route-picture

BACKEND_INPUTS = $(FUNC_SDC) $(SHIFT_SDC) $(SETUP_FILES) flow/backend.tcl $(call level_settings,$(SETTINGS_DIR),extraction)

# Clock trees, then repair of setup and hold
CTS_INPUTS = $(PLACE_DIR)/ers.odb $(BACKEND_INPUTS) flow/cts.tcl $(call level_settings,$(SETTINGS_DIR),cts) \
  $(wildcard $(LAYOUT_HOOKS)/cts.tcl)

$(CTS_DIR)/inputs.sha256: $(CTS_INPUTS) FORCE
	$(call stamp)

$(CTS_DIR)/ers.odb: $(CTS_DIR)/inputs.sha256
	STAGE_DIR=$(CTS_DIR) PLACE_DB=$(PLACE_DIR)/ers.odb \
	  $(LAYOUT) flow/cts.tcl 2>&1 | tee $(CTS_DIR)/log.txt

cts: $(CTS_DIR)/ers.odb

# Global and detailed routing
ROUTE_INPUTS = $(CTS_DIR)/ers.odb $(BACKEND_INPUTS) flow/route.tcl $(call level_settings,$(SETTINGS_DIR),cts route) \
  $(wildcard $(LAYOUT_HOOKS)/route.tcl)

$(ROUTE_DIR)/inputs.sha256: $(ROUTE_INPUTS) FORCE
	$(call stamp)

$(ROUTE_DIR)/ers.odb: $(ROUTE_DIR)/inputs.sha256
	STAGE_DIR=$(ROUTE_DIR) CTS_DB=$(CTS_DIR)/ers.odb \
	  $(LAYOUT) flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/log.txt

route: $(ROUTE_DIR)/ers.odb

# Routed-database ECO for the last setup and hold misses
ECO_INPUTS = $(ROUTE_DIR)/ers.odb $(BACKEND_INPUTS) flow/eco.tcl $(call level_settings,$(SETTINGS_DIR),cts route eco) \
  $(wildcard $(LAYOUT_HOOKS)/eco.tcl)

$(ECO_DIR)/inputs.sha256: $(ECO_INPUTS) FORCE
	$(call stamp)

$(ECO_DIR)/ers.odb: $(ECO_DIR)/inputs.sha256
	STAGE_DIR=$(ECO_DIR) ROUTE_DB=$(ROUTE_DIR)/ers.odb \
	  $(LAYOUT) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/log.txt

eco: $(ECO_DIR)/ers.odb

# Fill, final database, DEF, netlist, SPEF per corner and GDS
FINAL_INPUTS = $(ECO_DIR)/ers.odb $(BACKEND_INPUTS) flow/finish.tcl $(call level_settings,$(SETTINGS_DIR),finish) \
  $(wildcard $(LAYOUT_HOOKS)/finish.tcl)

$(FINAL_DIR)/inputs.sha256: $(FINAL_INPUTS) FORCE
	$(call stamp)

$(FINAL_DIR)/ers.odb $(FINAL_DIR)/ers.def $(FINAL_DIR)/ers.gds &: $(FINAL_DIR)/inputs.sha256
	STAGE_DIR=$(FINAL_DIR) ECO_DB=$(ECO_DIR)/ers.odb \
	  $(LAYOUT) flow/finish.tcl 2>&1 | tee $(FINAL_DIR)/log.txt

final: $(FINAL_DIR)/ers.def
gds: $(FINAL_DIR)/ers.gds

# Picture of the routed layout
$(ROUTE_PICTURE): $(FINAL_DIR)/ers.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DIR)/ers.def PICTURE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tail -3

route-picture: $(ROUTE_PICTURE)

# Hand-off views and folder: flow/handoff.mk

# Whole sign-off of the levels from their layouts: release 1.0 (ers), its functional ECOs (ers_eco1,
# flow/eco1.mk, and ers_eco2, flow/eco2.mk), the area-recovered level (ers_area, flow/area.mk) and
# revision B (ers_revb, flow/revb.mk), side by side, each followed by the project's own checks on
# its layout, with one verdict. SIGNOFF_FLAGS=--record
# writes runs/signoff.csv. SIGNOFF_JOBS levels run at once, each on THREADS threads: a sign-off run
# takes up to 11 GB, and with three at once on 48 GB one was stopped for want of memory.
SIGNOFF_JOBS ?= 2
SIGNOFF_LEVELS = ers-signoff eco1-signoff area-signoff eco2-signoff revb-signoff

.PHONY: ers-signoff

ers-signoff: $(FINAL_DIR)/ers.def $(FINAL_DIR)/ers.gds handoff
	status=0; \
	signoff run signoff/ers.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=1; \
	if grep -qs '^own-checks:' $(MAKEFILE_LIST); then $(MAKE) --no-print-directory own-checks || status=1; \
	else echo "signoff: FAIL, there is no own-checks target, so the project's own checks cannot run"; status=1; fi; \
	exit $$status

signoff:
	status=0; \
	$(MAKE) --no-print-directory --keep-going --output-sync=line -j $(SIGNOFF_JOBS) $(SIGNOFF_LEVELS) || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL at one level or in the own checks"; else echo "signoff: every level passed"; fi; \
	exit $$status
