# Posadas-CLB build

TOP := posadas_clb
BUILD := build/$(TOP)
SYNTH := $(BUILD)/synth
PNR := $(BUILD)/pnr
EQ := $(BUILD)/equiv
VIEWS := $(BUILD)/views

SYNTH_NETLIST := $(SYNTH)/$(TOP).v
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/$(TOP).toml
THREADS ?= 8
LAYOUT_ENV = RESULTS=$(PNR) NETLIST=$(SYNTH_NETLIST) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) THREADS=$(THREADS)

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route eco fix final views release-views picture equiv bench function early ci-flow \
	check-layout check-targets check-model check-model-bad signoff test FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(PNR)/floorplan.odb
place: $(PNR)/place.odb
cts: $(PNR)/cts.odb
route: $(PNR)/route.odb
eco: $(PNR)/eco.odb
fix: $(PNR)/fix.odb
final: $(PNR)/final.odb
views: $(VIEWS)/$(TOP)_SS.lib $(VIEWS)/$(TOP)_FF.lib $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v \
	$(VIEWS)/$(TOP)_SS.spef $(VIEWS)/$(TOP)_FF.spef $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc
picture: runs/layout.png

# Content stamps
# A stamp is rewritten only when the hash of its inputs or its command changes, so a stage is redone on new
# content and never on a new date alone.
%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$($(notdir $*)_command)'; sha256sum $($(notdir $*)_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Each stage follows its own scripts and the shared settings.
STAGE_SETTINGS := flow/settings.tcl flow/common.tcl

floorplan_inputs = $(SYNTH_NETLIST) flow/floorplan.tcl flow/power.tcl $(STAGE_SETTINGS) $(SDC_FILES)
floorplan_command = floorplan $(THREADS)
$(PNR)/floorplan.sha: $(SYNTH_NETLIST)

gpl_inputs = $(PNR)/floorplan.odb flow/place.tcl flow/scan.tcl $(STAGE_SETTINGS) $(SDC_FILES)
gpl_command = place gpl $(THREADS)
$(PNR)/gpl.sha: $(PNR)/floorplan.odb

place_inputs = $(PNR)/floorplan.odb flow/place.tcl flow/scan.tcl $(STAGE_SETTINGS) $(SDC_FILES)
place_command = place $(THREADS)
$(PNR)/place.sha: $(PNR)/floorplan.odb

cts_inputs = $(PNR)/place.odb flow/cts.tcl $(STAGE_SETTINGS) $(SDC_FILES)
cts_command = cts $(THREADS)
$(PNR)/cts.sha: $(PNR)/place.odb

route_inputs = $(PNR)/cts.odb flow/route.tcl $(STAGE_SETTINGS) $(SDC_FILES)
route_command = route $(THREADS)
$(PNR)/route.sha: $(PNR)/cts.odb

# The ECO stage repairs the routed design on extracted wires, and the final
# stage fills and streams what it leaves, so sign-off reads the repaired layout.
eco_inputs = $(PNR)/route.odb flow/eco.tcl $(STAGE_SETTINGS) $(SDC_FILES)
eco_command = eco $(THREADS)
$(PNR)/eco.sha: $(PNR)/route.odb

# Cells at the router's last markers move by a few sites, and their nets are
# routed again.
fix_inputs = $(PNR)/eco.odb flow/fix.tcl $(STAGE_SETTINGS) $(SDC_FILES)
fix_command = fix $(THREADS)
$(PNR)/fix.sha: $(PNR)/eco.odb

final_inputs = $(PNR)/fix.odb flow/final.tcl flow/merge_gds.py $(STAGE_SETTINGS) $(SDC_FILES)
final_command = final $(THREADS)
$(PNR)/final.sha: $(PNR)/fix.odb

include tools/flow.mk

# CI flow: synthesis through global placement, with the placed design checked in both modes
ci-flow: $(PNR)/3_gpl.func.run.json $(PNR)/3_gpl.shift.run.json

equiv: $(EQ)/pass

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Bench, coverage and mutants, as CI runs them
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

early: $(PNR)/3_gpl.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR)/3_gpl.def

check-layout: $(PNR)/3_gpl.def
	$(LAYOUT_ENV) DEF=$(PNR)/3_gpl.def openroad -no_init -no_splash -exit scripts/check_layout.tcl

# Targets that sign-off does not measure, on the final layout
check-targets: $(PNR)/final.def
	$(LAYOUT_ENV) DEF=$(PNR)/final.def SPEF=$(PNR)/final.spef FLOORPLAN_DEF=$(PNR)/floorplan.def \
		openroad -no_init -no_splash -exit scripts/check_targets.tcl

# Committed views
# The abstract and both timing models are kept in views/ for the release, and sign-off compares them with each
# new build. GDS, netlist, SPEF and SDC stay in the build folder.
RELEASE_VIEWS := views
RELEASE_FILES := $(TOP).lef $(TOP)_SS.lib $(TOP)_FF.lib
release-views: $(addprefix $(VIEWS)/,$(RELEASE_FILES))
	@mkdir -p $(RELEASE_VIEWS)
	cp $^ $(RELEASE_VIEWS)/

# Timing models against the neighbours' side of the port budgets, one session for each corner
MODEL_CHECK := $(BUILD)/model_check
MODEL_CHECK_RUN = SDC_FUNC=$(SDC_FUNC) WORK=$(MODEL_CHECK) sta -no_init -no_splash -exit scripts/check_model.tcl
check-model: $(VIEWS)/$(TOP)_SS.lib $(VIEWS)/$(TOP)_FF.lib
	@mkdir -p $(MODEL_CHECK)
	@failed=0; \
	for corner in SS FF; do \
		MODEL=$(VIEWS)/$(TOP)_$$corner.lib CORNER=$$corner $(MODEL_CHECK_RUN) || failed=1; \
	done; \
	[ $$failed = 0 ]

# The committed SS model with the setup arc of pair_ready made 400 ps slower must fail in the pair output group.
SLOW_ARC_MODEL := $(MODEL_CHECK)/slow_arc/$(TOP)_SS.lib
SLOW_ARC_PS := 400
check-model-bad: $(RELEASE_VIEWS)/$(TOP)_SS.lib tests/cases/model_slow_arc.tcl
	@mkdir -p $(dir $(SLOW_ARC_MODEL))
	tclsh tests/cases/model_slow_arc.tcl $< $(SLOW_ARC_MODEL) pair_ready $(SLOW_ARC_PS)
	@MODEL=$(SLOW_ARC_MODEL) CORNER=SS $(MODEL_CHECK_RUN) > $(MODEL_CHECK)/slow_arc/check.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(MODEL_CHECK)/slow_arc/check.log; \
	if [ $$status = 0 ]; then echo "check-model passed the slowed model"; exit 1; fi; \
	grep -q '^FAIL pair out ' $(MODEL_CHECK)/slow_arc/check.log || { echo "check-model failed, but not in pair out"; exit 1; }

# Layout picture for the README, supplies hidden
PICTURE_WIDTH := 600
runs/layout.png: $(PNR)/final.def flow/picture.tcl flow/settings.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen DEF=$(PNR)/final.def IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(PNR)/picture.log 2>&1 || { tail -20 $(PNR)/picture.log; exit 1; }
	@ls -l $@

# Whole sign-off, then the project's own checks of what it does not measure
# SIGNOFF_FLAGS=--release applies the release bars, under which nothing may stay open.
SIGNOFF_SCRIPTS := check-layout check-targets scan-shift reset-x check-model check-model-bad
SIGNOFF_FLAGS ?=
signoff: $(PNR)/final.def views
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	for step in $(SIGNOFF_SCRIPTS); do \
		if $(MAKE) --no-print-directory $$step; then echo "PASS $$step"; \
		else echo "FAIL $$step"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed = 0 ]

# Test
# Steps after ci-flow need its placed design, so they are counted as failed without a run when it fails.
test:
	@passed=0; failed=0; placed=1; \
	for step in function ci-flow early equiv check-layout; do \
		if [ $$step != function ] && [ $$step != ci-flow ] && [ $$placed = 0 ]; then \
			echo "FAIL $$step (not run: no placed design)"; failed=$$((failed + 1)); continue; \
		fi; \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			echo "PASS $$step"; passed=$$((passed + 1)); \
		else \
			echo "FAIL $$step"; failed=$$((failed + 1)); \
			if [ $$step = ci-flow ]; then placed=0; fi; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
