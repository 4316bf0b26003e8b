# Area-recovered level ers_area: release 1.1's patched sources laid out anew from synthesis
#
# The stages are those of the ers level, the same scripts of flow/ with the level's own settings
# in flow/settings/area, which holds only what differs from the ers level's, and its own trim stage.

AREA_DIR = $(BUILD_DIR)/area
AREA_SETTINGS_DIR = flow/settings/area
AREA_SYNTH_DIR = $(AREA_DIR)/synth
AREA_FLOORPLAN_DIR = $(AREA_DIR)/floorplan
AREA_PLACE_DIR = $(AREA_DIR)/place
AREA_CTS_DIR = $(AREA_DIR)/cts
AREA_ROUTE_DIR = $(AREA_DIR)/route
AREA_ECO_DIR = $(AREA_DIR)/eco
AREA_TRIM_DIR = $(AREA_DIR)/trim
AREA_FINAL_DIR = $(AREA_DIR)/final
AREA_PICTURE ?= runs/ers_area_place.png
AREA_ROUTE_PICTURE ?= runs/ers_area_route.png

# Release 1.1's function: its patched sources and its functional constraints
AREA_RTL_FILES = $(ECO1_RTL_FILES)
AREA_FUNC_SDC = $(ECO1_FUNC_SDC)
AREA_BACKEND_INPUTS = $(AREA_FUNC_SDC) $(SHIFT_SDC) $(SETUP_FILES) flow/backend.tcl flow/extract.tcl \
  $(call level_settings,$(AREA_SETTINGS_DIR),extraction)
AREA_ENV = SETTINGS_DIR=$(AREA_SETTINGS_DIR) FUNC_SDC=$(AREA_FUNC_SDC)

.PHONY: area-synth area-floorplan area-place area-cts area-route area-eco area-trim area-final \
  area-picture area-route-picture

# Synthesis with the level's settings
AREA_SYNTH_INPUTS = $(AREA_RTL_FILES) $(AREA_FUNC_SDC) tools/synth.tcl flow/level.tcl \
  $(call level_settings,$(AREA_SETTINGS_DIR),synth)

$(AREA_SYNTH_DIR)/inputs.sha256: $(AREA_SYNTH_INPUTS) FORCE
	$(call stamp,$(AREA_RTL_FILES))

$(AREA_SYNTH_DIR)/ers.v: $(AREA_SYNTH_DIR)/inputs.sha256
	STAGE_DIR=$(AREA_SYNTH_DIR) RTL_FILES="$(AREA_RTL_FILES)" $(AREA_ENV) \
	  $(SYNTHESIS) 2>&1 | tee $(AREA_SYNTH_DIR)/log.txt

area-synth: $(AREA_SYNTH_DIR)/ers.v

# Floorplan, scan swap, taps, pins and power grid
AREA_FLOORPLAN_INPUTS = $(AREA_SYNTH_DIR)/ers.v $(AREA_FUNC_SDC) $(SETUP_FILES) flow/floorplan.tcl flow/pdn.tcl \
  flow/scan.tcl flow/checks.tcl $(call level_settings,$(AREA_SETTINGS_DIR),floorplan pins) \
  $(wildcard $(LAYOUT_HOOKS)/floorplan.tcl)

$(AREA_FLOORPLAN_DIR)/inputs.sha256: $(AREA_FLOORPLAN_INPUTS) FORCE
	$(call stamp)

$(AREA_FLOORPLAN_DIR)/ers.odb: $(AREA_FLOORPLAN_DIR)/inputs.sha256
	STAGE_DIR=$(AREA_FLOORPLAN_DIR) SYNTH_NETLIST=$(AREA_SYNTH_DIR)/ers.v $(AREA_ENV) \
	  $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(AREA_FLOORPLAN_DIR)/log.txt

area-floorplan: $(AREA_FLOORPLAN_DIR)/ers.odb

# Global placement and scan chains
AREA_PLACE_INPUTS = $(AREA_FLOORPLAN_DIR)/ers.odb $(AREA_FUNC_SDC) $(SETUP_FILES) flow/place.tcl flow/scan.tcl \
  flow/checks.tcl $(call level_settings,$(AREA_SETTINGS_DIR),place) $(wildcard $(LAYOUT_HOOKS)/place.tcl)

$(AREA_PLACE_DIR)/inputs.sha256: $(AREA_PLACE_INPUTS) FORCE
	$(call stamp)

$(AREA_PLACE_DIR)/ers.odb: $(AREA_PLACE_DIR)/inputs.sha256
	STAGE_DIR=$(AREA_PLACE_DIR) FLOORPLAN_DB=$(AREA_FLOORPLAN_DIR)/ers.odb $(AREA_ENV) \
	  $(LAYOUT) flow/place.tcl 2>&1 | tee $(AREA_PLACE_DIR)/log.txt

$(AREA_PICTURE): $(AREA_PLACE_DIR)/ers.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(AREA_PLACE_DIR)/ers.def PICTURE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tail -3

area-picture: $(AREA_PICTURE)
area-place: $(AREA_PLACE_DIR)/ers.odb $(AREA_PICTURE)

# Clock trees, setup repair (hold waits for the routes)
AREA_CTS_INPUTS = $(AREA_PLACE_DIR)/ers.odb $(AREA_BACKEND_INPUTS) flow/cts.tcl \
  $(call level_settings,$(AREA_SETTINGS_DIR),cts) $(wildcard $(LAYOUT_HOOKS)/cts.tcl)

$(AREA_CTS_DIR)/inputs.sha256: $(AREA_CTS_INPUTS) FORCE
	$(call stamp)

$(AREA_CTS_DIR)/ers.odb: $(AREA_CTS_DIR)/inputs.sha256
	STAGE_DIR=$(AREA_CTS_DIR) PLACE_DB=$(AREA_PLACE_DIR)/ers.odb $(AREA_ENV) \
	  $(LAYOUT) flow/cts.tcl 2>&1 | tee $(AREA_CTS_DIR)/log.txt

area-cts: $(AREA_CTS_DIR)/ers.odb

# Global and detailed routing, with setup and hold repaired on the global routes
AREA_ROUTE_INPUTS = $(AREA_CTS_DIR)/ers.odb $(AREA_BACKEND_INPUTS) flow/route.tcl \
  $(call level_settings,$(AREA_SETTINGS_DIR),cts route) $(wildcard $(LAYOUT_HOOKS)/route.tcl)

$(AREA_ROUTE_DIR)/inputs.sha256: $(AREA_ROUTE_INPUTS) FORCE
	$(call stamp)

$(AREA_ROUTE_DIR)/ers.odb: $(AREA_ROUTE_DIR)/inputs.sha256
	STAGE_DIR=$(AREA_ROUTE_DIR) CTS_DB=$(AREA_CTS_DIR)/ers.odb $(AREA_ENV) \
	  $(LAYOUT) flow/route.tcl 2>&1 | tee $(AREA_ROUTE_DIR)/log.txt

area-route: $(AREA_ROUTE_DIR)/ers.odb

# Repair on the extracted routes, whose parasitics are the nearest to sign-off's
AREA_ECO_INPUTS = $(AREA_ROUTE_DIR)/ers.odb $(AREA_BACKEND_INPUTS) flow/eco.tcl \
  $(call level_settings,$(AREA_SETTINGS_DIR),cts route eco) $(wildcard $(LAYOUT_HOOKS)/eco.tcl)

$(AREA_ECO_DIR)/inputs.sha256: $(AREA_ECO_INPUTS) FORCE
	$(call stamp)

$(AREA_ECO_DIR)/ers.odb: $(AREA_ECO_DIR)/inputs.sha256
	STAGE_DIR=$(AREA_ECO_DIR) ROUTE_DB=$(AREA_ROUTE_DIR)/ers.odb $(AREA_ENV) \
	  $(LAYOUT) flow/eco.tcl 2>&1 | tee $(AREA_ECO_DIR)/log.txt

area-eco: $(AREA_ECO_DIR)/ers.odb

# Hold buffers that no scene needs come out, and every scene is timed again
AREA_TRIM_INPUTS = $(AREA_ECO_DIR)/ers.odb $(AREA_BACKEND_INPUTS) flow/trim.tcl \
  $(call level_settings,$(AREA_SETTINGS_DIR),cts route eco trim) $(wildcard $(LAYOUT_HOOKS)/trim.tcl)

$(AREA_TRIM_DIR)/inputs.sha256: $(AREA_TRIM_INPUTS) FORCE
	$(call stamp)

$(AREA_TRIM_DIR)/ers.odb: $(AREA_TRIM_DIR)/inputs.sha256
	STAGE_DIR=$(AREA_TRIM_DIR) ECO_DB=$(AREA_ECO_DIR)/ers.odb $(AREA_ENV) \
	  $(LAYOUT) flow/trim.tcl 2>&1 | tee $(AREA_TRIM_DIR)/log.txt

area-trim: $(AREA_TRIM_DIR)/ers.odb

# Fill, database, DEF, netlists, SPEF per corner and GDS, with the released final stage
AREA_FINAL_INPUTS = $(AREA_TRIM_DIR)/ers.odb $(AREA_BACKEND_INPUTS) flow/finish.tcl \
  $(call level_settings,$(AREA_SETTINGS_DIR),finish) flow/abstract.tcl $(wildcard $(LAYOUT_HOOKS)/finish.tcl)

$(AREA_FINAL_DIR)/inputs.sha256: $(AREA_FINAL_INPUTS) FORCE
	$(call stamp)

$(AREA_FINAL_DIR)/ers.odb $(AREA_FINAL_DIR)/ers.def $(AREA_FINAL_DIR)/ers.gds $(AREA_FINAL_DIR)/ers.v \
  $(AREA_FINAL_DIR)/ers_physical.v &: $(AREA_FINAL_DIR)/inputs.sha256
	STAGE_DIR=$(AREA_FINAL_DIR) ECO_DB=$(AREA_TRIM_DIR)/ers.odb $(AREA_ENV) \
	  $(LAYOUT) flow/finish.tcl 2>&1 | tee $(AREA_FINAL_DIR)/log.txt
	STAGE_DIR=$(AREA_FINAL_DIR) FINAL_DB=$(AREA_FINAL_DIR)/ers.odb $(AREA_ENV) \
	  $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(AREA_FINAL_DIR)/log_abstract.txt

area-final: $(AREA_FINAL_DIR)/ers.def $(AREA_FINAL_DIR)/ers.gds $(AREA_FINAL_DIR)/ers_physical.v

$(AREA_ROUTE_PICTURE): $(AREA_FINAL_DIR)/ers.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(AREA_FINAL_DIR)/ers.def PICTURE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tail -3

area-route-picture: $(AREA_ROUTE_PICTURE)

# Hand-off of the area-recovered layout into its own folder, its LEF and Liberty committed in views/area
AREA_HANDOFF_VARS = HANDOFF_SOURCE=$(AREA_FINAL_DIR) HANDOFF_DIR=$(AREA_DIR)/handoff VIEWS_DIR=$(AREA_DIR)/views \
  COMMITTED_VIEWS=views/area HANDOFF_LEVEL=ers_area LEVEL_FUNC_SDC=$(AREA_FUNC_SDC)

.PHONY: area-handoff area-update-views area-own-checks area-signoff area-placed-cells

area-handoff: area-final $(AREA_FUNC_SDC)
	$(MAKE) --no-print-directory handoff $(AREA_HANDOFF_VARS)

# The views are copied once the hand-off folder is built, whatever its view check found: that check
# counts among the level's own checks and is judged there (area-signoff)
area-update-views: area-final $(AREA_FUNC_SDC)
	-$(MAKE) --no-print-directory handoff $(AREA_HANDOFF_VARS)
	cp $(AREA_DIR)/handoff/ers.lef $(foreach corner,$(VIEW_CORNERS),$(AREA_DIR)/handoff/ers_$(corner).lib) views/area/

# The project's own checks on the area-recovered layout. The hold buffer report counts a buffer as
# needed where its path, without the hold buffers on it, would come within the trim stage's margin
# of a miss, and holds the buffers needed in no scene to a tenth.
AREA_HOLD_MARGINS = $(foreach scene,func_SS func_TT func_FF shift_SS shift_TT shift_FF,--margin $(scene)=1)
AREA_CHECK_VARS = CHECKS_SOURCE=$(AREA_FINAL_DIR) CHECKS_DIR=$(AREA_DIR)/checks LEVEL_FUNC_SDC=$(AREA_FUNC_SDC) \
  SIGNOFF_CONFIG=signoff/ers_area.toml HOLD_REPORT_OPTIONS="$(AREA_HOLD_MARGINS) --unneeded-share 0.1"

area-own-checks: area-final $(AREA_FUNC_SDC)
	$(MAKE) --no-print-directory own-checks $(AREA_CHECK_VARS)

area-placed-cells: area-final
	$(MAKE) --no-print-directory placed-cells CELLS_DEF=$(AREA_FINAL_DIR)/ers.def

# Whole sign-off of the area-recovered level, then the own checks on its layout, with one verdict.
# The hand-off's view check counts among the own checks here: sign-off reads the views that it
# leaves, and runs whether the check passed or not.
AREA_SIGNOFF_DIR = $(AREA_DIR)/signoff_full

# The frozen check reads release 1.1's final DEF, so it is built first
area-signoff: area-final $(ECO1_FINAL_DIR)/ers.def
	status=0; \
	$(MAKE) --no-print-directory area-handoff || status=1; \
	signoff run signoff/ers_area.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(AREA_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory own-checks $(AREA_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory area-hold-correlation || status=1; \
	exit $$status

# Placed design against the floorplan and scan targets
.PHONY: area-check-floorplan

area-check-floorplan: $(AREA_PLACE_DIR)/ers.odb
	$(PYTHON) scripts/check_floorplan.py --def $(AREA_PLACE_DIR)/ers.def --floorplan-def $(AREA_FLOORPLAN_DIR)/ers.def

# Hold slack of every endpoint near a miss, the flow's against sign-off's, held to the trim stage's
# margin; it reads the timing of the level's whole sign-off run
.PHONY: area-hold-correlation

area-hold-correlation: area-final
	@mkdir -p $(AREA_DIR)/checks
	SETTINGS_DIR=$(AREA_SETTINGS_DIR) FUNC_SDC=$(AREA_FUNC_SDC) $(PYTHON) scripts/hold_correlation.py \
	  --database $(AREA_FINAL_DIR)/ers.odb --spef $(AREA_FINAL_DIR)/ers_SS.spef --layout-command "$(LAYOUT)" \
	  $(LAYOUT_PASS_END) $(LAYOUT_UNREAD_END) --signoff-config signoff/ers_area.toml --work $(AREA_DIR)/checks \
	  --signoff $(AREA_SIGNOFF_DIR) --margin 1
