# Revision B, level ers_revb: release 1.3's function with the drain, the release-queue room and the
# drop queue fixed in the RTL, laid out anew from synthesis on release 1.2's outline and pins

REVB_DIR = $(BUILD_DIR)/revb
REVB_SOURCE_DIR = $(REVB_DIR)/src
# Release 1.3's RTL under revision B's testbench, in the same folder for the bench check:
# make revb-sources REVB_RTL_PATCH=
REVB_RTL_PATCH ?= eco/rtl3.patch eco/rtl4.patch eco/rtl5.patch
REVB_PATCHES = $(ECO2_PATCHES) $(REVB_RTL_PATCH) eco/tb3.patch eco/tb4.patch eco/tb5.patch
REVB_RTL_FILES = $(addprefix $(REVB_SOURCE_DIR)/,$(RTL_FILES))

.PHONY: revb-sources

# Patched copy of the sources
# Revision B's patches apply after the locked patches of releases 1.1 and 1.3. A hunk that needs
# fuzz counts as failed.
REVB_SOURCE_INPUTS = $(sort $(wildcard rtl/* tb/*)) $(REVB_PATCHES)

$(REVB_SOURCE_DIR)/inputs.sha256: $(REVB_SOURCE_INPUTS) FORCE
	$(call stamp)

$(REVB_SOURCE_DIR)/patched.txt: $(REVB_SOURCE_DIR)/inputs.sha256
	rm -rf $(REVB_SOURCE_DIR)/rtl $(REVB_SOURCE_DIR)/tb $@
	cp -r rtl tb $(REVB_SOURCE_DIR)/
	for patch_file in $(REVB_PATCHES); do \
	  echo "revb-sources: applying $$patch_file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    --directory=$(REVB_SOURCE_DIR) --input=$(CURDIR)/$$patch_file || exit 1; \
	done 2>&1 | tee $(REVB_SOURCE_DIR)/log.txt
	cd $(REVB_SOURCE_DIR) && find rtl tb -type f | sort | xargs sha256sum > patched.txt

$(REVB_RTL_FILES): $(REVB_SOURCE_DIR)/patched.txt ;

revb-sources: $(REVB_SOURCE_DIR)/patched.txt

# Bench of the sign-off runs, built once by the bench check, unless REVB_BENCH names one already built from the
# same sources (OUT/bench/obj/bench of a sign-off run's --out folder)
REVB_BENCH ?=
REVB_BENCH_DIR = $(REVB_DIR)/bench_build
REVB_BENCH_BINARY = $(or $(REVB_BENCH),$(REVB_BENCH_DIR)/bench/obj/bench)

.PHONY: revb-bench revb-transfers revb-sweep

revb-bench: revb-sources
ifeq ($(REVB_BENCH),)
	-signoff run signoff/ers_revb.toml --only design,bench -j $(THREADS) --out $(REVB_BENCH_DIR)
endif
	@test -x $(REVB_BENCH_BINARY) || { echo "revb-bench: no bench at $(REVB_BENCH_BINARY)"; exit 1; }

# Transfers of every run of the bench, in Verilator as sign-off builds it and in the simulator
# A failing run does not stop the comparison, which fails on it in turn.
REVB_TRANSFERS_DIR = $(REVB_DIR)/transfers

# Runs that signoff/pending lists as failing: they must still fail, alike in both simulators
REVB_LISTED_MISSES =

revb-transfers: revb-bench
	$(PYTHON) scripts/compare_transfers.py runs --design eco/design3.json --config signoff/ers_revb.toml \
	  --verilator $(REVB_BENCH_BINARY) --simulate "$(SIMULATE)" --cells $(ECO2_CELL_MODELS) \
	  --work $(REVB_TRANSFERS_DIR)/logs $(foreach run,$(REVB_LISTED_MISSES),--listed-miss $(run))

# Seeds 1 to 300 of test=credits and 1 to 100 of test=workload, outside CI (about ten minutes on eight threads)
# The summary lists every failing seed with its first error, and the target fails on a failing or unfinished run.
REVB_SWEEP_DIR = $(REVB_DIR)/sweep
REVB_SWEEPS = credits:1-300 workload:1-100

revb-sweep: revb-bench
	$(PYTHON) scripts/seed_sweep.py --bench $(REVB_BENCH_BINARY) $(foreach sweep,$(REVB_SWEEPS),--sweep $(sweep)) \
	  --jobs $(THREADS) --work $(REVB_SWEEP_DIR)/logs --summary $(REVB_SWEEP_DIR)/summary.txt

# Stages
# Release 1.2's stage scripts and settings (flow/settings/area), with revision B's own values read
# after them from flow/settings/revb
REVB_SETTINGS_DIR = $(AREA_SETTINGS_DIR) flow/settings/revb
REVB_SYNTH_DIR = $(REVB_DIR)/synth
REVB_FLOORPLAN_DIR = $(REVB_DIR)/floorplan
REVB_PLACE_DIR = $(REVB_DIR)/place
REVB_CTS_DIR = $(REVB_DIR)/cts
REVB_ROUTE_DIR = $(REVB_DIR)/route
REVB_ECO_DIR = $(REVB_DIR)/eco
REVB_TRIM_DIR = $(REVB_DIR)/trim
REVB_FIX_DIR = $(REVB_DIR)/fix
REVB_FINAL_DIR = $(REVB_DIR)/final
REVB_PICTURE ?= runs/ers_revb_place.png
REVB_ROUTE_PICTURE ?= runs/ers_revb_route.png

# Release 1.2's functional constraints, which the patched RTL keeps
REVB_FUNC_SDC = $(AREA_FUNC_SDC)
REVB_BACKEND_INPUTS = $(REVB_FUNC_SDC) $(SHIFT_SDC) $(SETUP_FILES) flow/backend.tcl flow/extract.tcl \
  $(call level_settings,$(REVB_SETTINGS_DIR),extraction)
REVB_ENV = SETTINGS_DIR="$(REVB_SETTINGS_DIR)" FUNC_SDC=$(REVB_FUNC_SDC)

.PHONY: revb-synth revb-floorplan revb-place revb-cts revb-route revb-eco revb-trim revb-fix revb-final \
  revb-picture revb-route-picture

# Synthesis
REVB_SYNTH_INPUTS = $(REVB_RTL_FILES) $(REVB_FUNC_SDC) tools/synth.tcl flow/level.tcl \
  $(call level_settings,$(REVB_SETTINGS_DIR),synth)

$(REVB_SYNTH_DIR)/inputs.sha256: $(REVB_SYNTH_INPUTS) FORCE
	$(call stamp,$(REVB_RTL_FILES))

$(REVB_SYNTH_DIR)/ers.v: $(REVB_SYNTH_DIR)/inputs.sha256
	STAGE_DIR=$(REVB_SYNTH_DIR) RTL_FILES="$(REVB_RTL_FILES)" $(REVB_ENV) \
	  $(SYNTHESIS) 2>&1 | tee $(REVB_SYNTH_DIR)/log.txt

revb-synth: $(REVB_SYNTH_DIR)/ers.v

# Floorplan, scan swap, taps, pins and power grid
REVB_FLOORPLAN_INPUTS = $(REVB_SYNTH_DIR)/ers.v $(REVB_FUNC_SDC) $(SETUP_FILES) flow/floorplan.tcl flow/pdn.tcl \
  flow/scan.tcl flow/checks.tcl $(call level_settings,$(REVB_SETTINGS_DIR),floorplan pins) \
  $(wildcard $(LAYOUT_HOOKS)/floorplan.tcl)

$(REVB_FLOORPLAN_DIR)/inputs.sha256: $(REVB_FLOORPLAN_INPUTS) FORCE
	$(call stamp)

$(REVB_FLOORPLAN_DIR)/ers.odb: $(REVB_FLOORPLAN_DIR)/inputs.sha256
	STAGE_DIR=$(REVB_FLOORPLAN_DIR) SYNTH_NETLIST=$(REVB_SYNTH_DIR)/ers.v $(REVB_ENV) \
	  $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(REVB_FLOORPLAN_DIR)/log.txt

revb-floorplan: $(REVB_FLOORPLAN_DIR)/ers.odb

# Global placement and scan chains
REVB_PLACE_INPUTS = $(REVB_FLOORPLAN_DIR)/ers.odb $(REVB_FUNC_SDC) $(SETUP_FILES) flow/place.tcl flow/scan.tcl \
  flow/checks.tcl $(call level_settings,$(REVB_SETTINGS_DIR),place) $(wildcard $(LAYOUT_HOOKS)/place.tcl)

$(REVB_PLACE_DIR)/inputs.sha256: $(REVB_PLACE_INPUTS) FORCE
	$(call stamp)

$(REVB_PLACE_DIR)/ers.odb: $(REVB_PLACE_DIR)/inputs.sha256
	STAGE_DIR=$(REVB_PLACE_DIR) FLOORPLAN_DB=$(REVB_FLOORPLAN_DIR)/ers.odb $(REVB_ENV) \
	  $(LAYOUT) flow/place.tcl 2>&1 | tee $(REVB_PLACE_DIR)/log.txt

$(REVB_PICTURE): $(REVB_PLACE_DIR)/ers.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(REVB_PLACE_DIR)/ers.def PICTURE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tail -3

revb-picture: $(REVB_PICTURE)
revb-place: $(REVB_PLACE_DIR)/ers.odb $(REVB_PICTURE)

# Clock trees and setup repair
REVB_CTS_INPUTS = $(REVB_PLACE_DIR)/ers.odb $(REVB_BACKEND_INPUTS) flow/cts.tcl \
  $(call level_settings,$(REVB_SETTINGS_DIR),cts) $(wildcard $(LAYOUT_HOOKS)/cts.tcl)

$(REVB_CTS_DIR)/inputs.sha256: $(REVB_CTS_INPUTS) FORCE
	$(call stamp)

$(REVB_CTS_DIR)/ers.odb: $(REVB_CTS_DIR)/inputs.sha256
	STAGE_DIR=$(REVB_CTS_DIR) PLACE_DB=$(REVB_PLACE_DIR)/ers.odb $(REVB_ENV) \
	  $(LAYOUT) flow/cts.tcl 2>&1 | tee $(REVB_CTS_DIR)/log.txt

revb-cts: $(REVB_CTS_DIR)/ers.odb

# Global and detailed routing, with setup and hold repaired on the global routes
REVB_ROUTE_INPUTS = $(REVB_CTS_DIR)/ers.odb $(REVB_BACKEND_INPUTS) flow/route.tcl \
  $(call level_settings,$(REVB_SETTINGS_DIR),cts route) $(wildcard $(LAYOUT_HOOKS)/route.tcl)

$(REVB_ROUTE_DIR)/inputs.sha256: $(REVB_ROUTE_INPUTS) FORCE
	$(call stamp)

$(REVB_ROUTE_DIR)/ers.odb: $(REVB_ROUTE_DIR)/inputs.sha256
	STAGE_DIR=$(REVB_ROUTE_DIR) CTS_DB=$(REVB_CTS_DIR)/ers.odb $(REVB_ENV) \
	  $(LAYOUT) flow/route.tcl 2>&1 | tee $(REVB_ROUTE_DIR)/log.txt

revb-route: $(REVB_ROUTE_DIR)/ers.odb

# Repair on the extracted routes
REVB_ECO_INPUTS = $(REVB_ROUTE_DIR)/ers.odb $(REVB_BACKEND_INPUTS) flow/eco.tcl \
  $(call level_settings,$(REVB_SETTINGS_DIR),cts route eco) $(wildcard $(LAYOUT_HOOKS)/eco.tcl)

$(REVB_ECO_DIR)/inputs.sha256: $(REVB_ECO_INPUTS) FORCE
	$(call stamp)

$(REVB_ECO_DIR)/ers.odb: $(REVB_ECO_DIR)/inputs.sha256
	STAGE_DIR=$(REVB_ECO_DIR) ROUTE_DB=$(REVB_ROUTE_DIR)/ers.odb $(REVB_ENV) \
	  $(LAYOUT) flow/eco.tcl 2>&1 | tee $(REVB_ECO_DIR)/log.txt

revb-eco: $(REVB_ECO_DIR)/ers.odb

# Hold buffers that no scene needs come out
REVB_TRIM_INPUTS = $(REVB_ECO_DIR)/ers.odb $(REVB_BACKEND_INPUTS) flow/trim.tcl \
  $(call level_settings,$(REVB_SETTINGS_DIR),cts route eco trim) $(wildcard $(LAYOUT_HOOKS)/trim.tcl)

$(REVB_TRIM_DIR)/inputs.sha256: $(REVB_TRIM_INPUTS) FORCE
	$(call stamp)

$(REVB_TRIM_DIR)/ers.odb: $(REVB_TRIM_DIR)/inputs.sha256
	STAGE_DIR=$(REVB_TRIM_DIR) ECO_DB=$(REVB_ECO_DIR)/ers.odb $(REVB_ENV) \
	  $(LAYOUT) flow/trim.tcl 2>&1 | tee $(REVB_TRIM_DIR)/log.txt

revb-trim: $(REVB_TRIM_DIR)/ers.odb

# The ECO stage once more on the trimmed routes, for the last misses of a scene's margin. The trim
# stage's own repair runs on global routes and left the pass-through inputs 0.5 ps short of the
# margin at FF on the final RTL's first layout, where sign-off read -0.4 ps.
REVB_FIX_INPUTS = $(REVB_TRIM_DIR)/ers.odb $(REVB_BACKEND_INPUTS) flow/eco.tcl \
  $(call level_settings,$(REVB_SETTINGS_DIR),cts route eco fix) $(wildcard $(LAYOUT_HOOKS)/eco.tcl)

$(REVB_FIX_DIR)/inputs.sha256: $(REVB_FIX_INPUTS) FORCE
	$(call stamp)

$(REVB_FIX_DIR)/ers.odb: $(REVB_FIX_DIR)/inputs.sha256
	STAGE_DIR=$(REVB_FIX_DIR) ROUTE_DB=$(REVB_TRIM_DIR)/ers.odb STAGE_SETTINGS=fix $(REVB_ENV) \
	  $(LAYOUT) flow/eco.tcl 2>&1 | tee $(REVB_FIX_DIR)/log.txt

revb-fix: $(REVB_FIX_DIR)/ers.odb

# Fill, database, DEF, netlists, SPEF per corner and GDS
REVB_FINAL_INPUTS = $(REVB_FIX_DIR)/ers.odb $(REVB_BACKEND_INPUTS) flow/finish.tcl \
  $(call level_settings,$(REVB_SETTINGS_DIR),finish) flow/abstract.tcl $(wildcard $(LAYOUT_HOOKS)/finish.tcl)

$(REVB_FINAL_DIR)/inputs.sha256: $(REVB_FINAL_INPUTS) FORCE
	$(call stamp)

$(REVB_FINAL_DIR)/ers.odb $(REVB_FINAL_DIR)/ers.def $(REVB_FINAL_DIR)/ers.gds $(REVB_FINAL_DIR)/ers.v \
  $(REVB_FINAL_DIR)/ers_physical.v &: $(REVB_FINAL_DIR)/inputs.sha256
	STAGE_DIR=$(REVB_FINAL_DIR) ECO_DB=$(REVB_FIX_DIR)/ers.odb $(REVB_ENV) \
	  $(LAYOUT) flow/finish.tcl 2>&1 | tee $(REVB_FINAL_DIR)/log.txt
	STAGE_DIR=$(REVB_FINAL_DIR) FINAL_DB=$(REVB_FINAL_DIR)/ers.odb $(REVB_ENV) \
	  $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(REVB_FINAL_DIR)/log_abstract.txt

revb-final: $(REVB_FINAL_DIR)/ers.def $(REVB_FINAL_DIR)/ers.gds $(REVB_FINAL_DIR)/ers_physical.v

$(REVB_ROUTE_PICTURE): $(REVB_FINAL_DIR)/ers.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(REVB_FINAL_DIR)/ers.def PICTURE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tail -3

revb-route-picture: $(REVB_ROUTE_PICTURE)

# Hand-off into its own folder, its LEF and Liberty committed in views/revb
REVB_HANDOFF_VARS = HANDOFF_SOURCE=$(REVB_FINAL_DIR) HANDOFF_DIR=$(REVB_DIR)/handoff VIEWS_DIR=$(REVB_DIR)/views \
  COMMITTED_VIEWS=views/revb HANDOFF_LEVEL=ers_revb LEVEL_FUNC_SDC=$(REVB_FUNC_SDC)

.PHONY: revb-handoff revb-update-views revb-own-checks revb-signoff revb-placed-cells

revb-handoff: revb-final $(REVB_FUNC_SDC)
	$(MAKE) --no-print-directory handoff $(REVB_HANDOFF_VARS)

# The views are copied whatever the view check found: it counts among the own checks (revb-signoff)
revb-update-views: revb-final $(REVB_FUNC_SDC)
	-$(MAKE) --no-print-directory handoff $(REVB_HANDOFF_VARS)
	cp $(REVB_DIR)/handoff/ers.lef $(foreach corner,$(VIEW_CORNERS),$(REVB_DIR)/handoff/ers_$(corner).lib) views/revb/

# The project's own checks, with release 1.2's hold margins and its share of buffers needed in no scene
REVB_CHECK_VARS = CHECKS_SOURCE=$(REVB_FINAL_DIR) CHECKS_DIR=$(REVB_DIR)/checks LEVEL_FUNC_SDC=$(REVB_FUNC_SDC) \
  SIGNOFF_CONFIG=signoff/ers_revb.toml HOLD_REPORT_OPTIONS="$(AREA_HOLD_MARGINS) --unneeded-share 0.1"

revb-own-checks: revb-final $(REVB_FUNC_SDC)
	$(MAKE) --no-print-directory own-checks $(REVB_CHECK_VARS)

revb-placed-cells: revb-final
	$(MAKE) --no-print-directory placed-cells CELLS_DEF=$(REVB_FINAL_DIR)/ers.def

# Whole sign-off, then the hand-off's view check, the own checks and the hold correlation, with one verdict
REVB_SIGNOFF_DIR = $(REVB_DIR)/signoff_full

# Sign-off holds the outline and the pins to release 1.2's final layout ([frozen]), which the level
# needs built.
revb-signoff: revb-final $(AREA_FINAL_DIR)/ers.def
	status=0; \
	$(MAKE) --no-print-directory revb-handoff || status=1; \
	signoff run signoff/ers_revb.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(REVB_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory own-checks $(REVB_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory revb-hold-correlation || status=1; \
	exit $$status

# Placed design against the floorplan and scan targets, with the die and core of release 1.2's
# floorplan in place of the utilization, which follows revision B's netlist on that outline
.PHONY: revb-check-floorplan revb-hold-correlation

revb-check-floorplan: $(REVB_PLACE_DIR)/ers.odb $(AREA_FLOORPLAN_DIR)/ers.odb
	$(PYTHON) scripts/check_floorplan.py --def $(REVB_PLACE_DIR)/ers.def --floorplan-def $(REVB_FLOORPLAN_DIR)/ers.def \
	  --outline-def $(AREA_FLOORPLAN_DIR)/ers.def

# Hold slack of every endpoint near a miss, the flow's against sign-off's
revb-hold-correlation: revb-final
	@mkdir -p $(REVB_DIR)/checks
	$(REVB_ENV) $(PYTHON) scripts/hold_correlation.py \
	  --database $(REVB_FINAL_DIR)/ers.odb --spef $(REVB_FINAL_DIR)/ers_SS.spef --layout-command "$(LAYOUT)" \
	  $(LAYOUT_PASS_END) $(LAYOUT_UNREAD_END) --signoff-config signoff/ers_revb.toml --work $(REVB_DIR)/checks \
	  --signoff $(REVB_SIGNOFF_DIR) --margin 1
