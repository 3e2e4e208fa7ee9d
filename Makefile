# Posadas-CLB build

TOP := posadas_clb

# Sources
# FROM=base builds release 1.1 from the frozen sources, whose final layout is
# the start of the functional ECO. FROM=eco runs the same flow on the sources
# that the patches in eco/ make from them, with every pin from the committed
# list. The release 1.2 layout itself is the ECO (see the ECO section below).
FROM ?= base
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
# FROM=metal reads release 1.4's sources: release 1.2's, with the patches in eco/metal/ on a copy of their own.
# Its synthesis is the reference of the metal ECO's equivalence check, and its bench, coverage and mutants are CI's.
METAL_SRC := build/metal/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
# FROM=bugfix reads release 1.5's sources: release 1.4's, with the patches in eco/bugfix/ on a copy of their
# own, laid out anew on the same outline and pins. FROM=bugfix_grade lays them out at the grade's period.
BUGFIX_SRC := build/bugfix/src
BUGFIX_PATCHES := $(sort $(wildcard eco/bugfix/*.patch))
design_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
BASE_RTL := $(call design_list,d["files"])
BASE_BENCH := $(call design_list,d["bench"]["files"])
# FROM=grade lays the same patched sources out at the 1.2 GHz grade's period,
# with its own constraints and settings, on the same outline and pins.
GRADE := 1200
GRADE_PERIOD_NS := 0.833
GRADE_SETTINGS :=
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
ifeq ($(FROM),eco)
BUILD := build/$(TOP)_eco
RTL := $(addprefix $(ECO_SRC)/,$(BASE_RTL))
SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
PIN_LIST ?= flow/pins.txt
else ifeq ($(FROM),metal)
BUILD := build/$(TOP)_metal
RTL := $(addprefix $(METAL_SRC)/,$(BASE_RTL))
SIGNOFF_CONFIG := signoff/$(TOP)_metal.toml
PIN_LIST ?= flow/pins.txt
else ifeq ($(FROM),metal_grade)
BUILD := build/$(TOP)_metal_$(GRADE)
RTL := $(addprefix $(METAL_SRC)/,$(BASE_RTL))
SIGNOFF_CONFIG := signoff/$(TOP)_metal_$(GRADE).toml
PIN_LIST ?= flow/pins.txt
SDC_FUNC := constraints/$(TOP)_$(GRADE)_func.sdc
SDC_SHIFT := constraints/$(TOP)_$(GRADE)_shift.sdc
GRADE_SETTINGS := flow/grade_$(GRADE).tcl
else ifeq ($(FROM),bugfix)
BUILD := build/$(TOP)_bugfix
RTL := $(addprefix $(BUGFIX_SRC)/,$(BASE_RTL))
SIGNOFF_CONFIG := signoff/$(TOP)_bugfix.toml
PIN_LIST ?= flow/pins.txt
GRADE_SETTINGS := flow/bugfix_1000.tcl
else ifeq ($(FROM),bugfix_grade)
BUILD := build/$(TOP)_bugfix_$(GRADE)
RTL := $(addprefix $(BUGFIX_SRC)/,$(BASE_RTL))
SIGNOFF_CONFIG := signoff/$(TOP)_bugfix_$(GRADE).toml
PIN_LIST ?= flow/pins.txt
SDC_FUNC := constraints/$(TOP)_$(GRADE)_func.sdc
SDC_SHIFT := constraints/$(TOP)_$(GRADE)_shift.sdc
GRADE_SETTINGS := flow/grade_$(GRADE).tcl
else ifeq ($(FROM),grade)
BUILD := build/$(TOP)_$(GRADE)
RTL := $(addprefix $(ECO_SRC)/,$(BASE_RTL))
SIGNOFF_CONFIG := signoff/$(TOP)_$(GRADE).toml
PIN_LIST ?= flow/pins.txt
SDC_FUNC := constraints/$(TOP)_$(GRADE)_func.sdc
SDC_SHIFT := constraints/$(TOP)_$(GRADE)_shift.sdc
GRADE_SETTINGS := flow/grade_$(GRADE).tcl
else
BUILD := build/$(TOP)
RTL := $(BASE_RTL)
SIGNOFF_CONFIG := signoff/$(TOP).toml
PIN_LIST ?=
endif
SDC_FILES := constraints/$(TOP)_common.sdc $(SDC_FUNC) $(SDC_SHIFT)
SYNTH := $(BUILD)/synth
PNR := $(BUILD)/pnr
EQ := $(BUILD)/equiv
VIEWS := $(BUILD)/views

SYNTH_NETLIST := $(SYNTH)/$(TOP).v

# Functional ECO folders
ECO := build/eco
ECO_PNR := $(ECO)/pnr
ECO_VIEWS := $(ECO)/views
BASE_PNR := build/$(TOP)/pnr
BASE_NETLIST := build/$(TOP)/synth/$(TOP).v
ECO_NETLIST := build/$(TOP)_eco/synth/$(TOP).v
START_DEF_SHA256 := 9424c8396e08dbc2ede25e43061465f12774d165b18ba789c1f1eaac1c2dc37a
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_ENV = RESULTS=$(ECO_PNR) NETLIST=$(ECO_NETLIST) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) THREADS=$(THREADS)
ECO_LAYOUT := $(ECO_PNR)/final.def
THREADS ?= 8
LAYOUT_ENV = RESULTS=$(PNR) NETLIST=$(SYNTH_NETLIST) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) THREADS=$(THREADS) \
	$(if $(PIN_LIST),PIN_LIST=$(PIN_LIST)) $(if $(GRADE_SETTINGS),GRADE_SETTINGS=$(GRADE_SETTINGS))

.DELETE_ON_ERROR:
.PHONY: eco-src metal-src bugfix-src synth floorplan place cts route eco fix final views release-views picture equiv bench function early ci-flow \
	check-layout check-targets scan-en-delay check-model check-model-bad signoff test FORCE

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
STAGE_SETTINGS := flow/settings.tcl flow/common.tcl $(GRADE_SETTINGS)

floorplan_inputs = $(SYNTH_NETLIST) flow/floorplan.tcl flow/power.tcl $(STAGE_SETTINGS) $(SDC_FILES) $(PIN_LIST)
floorplan_command = floorplan $(THREADS)$(if $(PIN_LIST), pins $(PIN_LIST))
$(PNR)/floorplan.sha: $(SYNTH_NETLIST)

gpl_inputs = $(PNR)/floorplan.odb flow/place.tcl flow/scan.tcl flow/spares.tcl $(STAGE_SETTINGS) $(SDC_FILES)
gpl_command = place gpl $(THREADS)
$(PNR)/gpl.sha: $(PNR)/floorplan.odb

place_inputs = $(PNR)/floorplan.odb flow/place.tcl flow/scan.tcl flow/spares.tcl flow/reset_branch.tcl $(STAGE_SETTINGS) $(SDC_FILES)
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

# Patched sources
# The frozen sources are copied and every patch in eco/ applied to the copy,
# whose design.json then names the copies. A new file is made only when the
# sources or the patches change.
eco_src_inputs = design.json $(BASE_RTL) $(BASE_BENCH) $(ECO_PATCHES) tests/reset_x/files.f
eco_src_command = patch
build/eco/eco_src.sha: FORCE

$(ECO_SRC)/design.json: build/eco/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents design.json $(BASE_RTL) $(BASE_BENCH) tests/reset_x/files.f $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
		d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
		d["bench"]["inc"] = [p + f for f in d["bench"]["inc"]]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
		$(ECO_SRC)/design.json $(ECO_SRC) build/eco/design.json
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/tests/reset_x/files.f > build/eco/reset_x.f

eco-src: $(ECO_SRC)/design.json
ifneq ($(filter eco grade,$(FROM)),)
$(RTL): $(ECO_SRC)/design.json ;
$(SYNTH)/synth.sha $(EQ)/eq_ref.sha: $(ECO_SRC)/design.json
endif

# Release 1.4 sources, made the same way from release 1.2's copy
metal_src_inputs = $(ECO_SRC)/design.json $(addprefix $(ECO_SRC)/,$(BASE_RTL) $(BASE_BENCH)) $(METAL_PATCHES)
metal_src_command = patch
build/metal/metal_src.sha: $(ECO_SRC)/design.json

$(METAL_SRC)/design.json: build/metal/metal_src.sha
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cd $(ECO_SRC) && cp --parents design.json $(BASE_RTL) $(BASE_BENCH) tests/reset_x/files.f $(CURDIR)/$(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
		d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
		d["bench"]["inc"] = [p + f for f in d["bench"]["inc"]]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
		$(METAL_SRC)/design.json $(METAL_SRC) build/metal/design.json
	sed 's|^rtl/|$(METAL_SRC)/rtl/|' $(METAL_SRC)/tests/reset_x/files.f > build/metal/reset_x.f

metal-src: $(METAL_SRC)/design.json
ifneq ($(filter metal metal_grade,$(FROM)),)
$(RTL): $(METAL_SRC)/design.json ;
$(SYNTH)/synth.sha $(EQ)/eq_ref.sha: $(METAL_SRC)/design.json
endif

# Release 1.5 sources, made the same way from release 1.4's copy
bugfix_src_inputs = $(METAL_SRC)/design.json $(addprefix $(METAL_SRC)/,$(BASE_RTL) $(BASE_BENCH)) $(BUGFIX_PATCHES)
bugfix_src_command = patch
build/bugfix/bugfix_src.sha: $(METAL_SRC)/design.json

$(BUGFIX_SRC)/design.json: build/bugfix/bugfix_src.sha
	rm -rf $(BUGFIX_SRC)
	mkdir -p $(BUGFIX_SRC)
	cd $(METAL_SRC) && cp --parents design.json $(BASE_RTL) $(BASE_BENCH) tests/reset_x/files.f $(CURDIR)/$(BUGFIX_SRC)/
	for patch in $(BUGFIX_PATCHES); do patch -s -p1 -d $(BUGFIX_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
		d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
		d["bench"]["inc"] = [p + f for f in d["bench"]["inc"]]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
		$(BUGFIX_SRC)/design.json $(BUGFIX_SRC) build/bugfix/design.json
	sed 's|^rtl/|$(BUGFIX_SRC)/rtl/|' $(BUGFIX_SRC)/tests/reset_x/files.f > build/bugfix/reset_x.f

bugfix-src: $(BUGFIX_SRC)/design.json
ifneq ($(filter bugfix bugfix_grade,$(FROM)),)
$(RTL): $(BUGFIX_SRC)/design.json ;
$(SYNTH)/synth.sha $(EQ)/eq_ref.sha: $(BUGFIX_SRC)/design.json
endif

# The grade of release 1.5 is judged against its sources at the grade's period.
BUGFIX_GRADE_DESIGN := build/bugfix/design_$(GRADE).json
$(BUGFIX_GRADE_DESIGN): $(BUGFIX_SRC)/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		[c.update(period_ns=float(sys.argv[2]), target_ns=float(sys.argv[2])) for c in d["clocks"] if c["port"] == "clk"]; \
		d["flow"]["sdc"] = [sys.argv[3]]; json.dump(d, open(sys.argv[4], "w"), indent=2)' \
		build/bugfix/design.json $(GRADE_PERIOD_NS) constraints/$(TOP)_$(GRADE)_func.sdc $@

# The grade's design description is the patched sources' with the core clock at its period.
GRADE_DESIGN := build/grade_$(GRADE)/design.json
$(GRADE_DESIGN): $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		[c.update(period_ns=float(sys.argv[2]), target_ns=float(sys.argv[2])) for c in d["clocks"] if c["port"] == "clk"]; \
		d["flow"]["sdc"] = [sys.argv[3]]; json.dump(d, open(sys.argv[4], "w"), indent=2)' \
		build/eco/design.json $(GRADE_PERIOD_NS) constraints/$(TOP)_$(GRADE)_func.sdc $@

# The metal ECO of the grade is judged against release 1.4's sources at the grade's period.
METAL_GRADE_DESIGN := build/metal/design_$(GRADE).json
$(METAL_GRADE_DESIGN): $(METAL_SRC)/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		[c.update(period_ns=float(sys.argv[2]), target_ns=float(sys.argv[2])) for c in d["clocks"] if c["port"] == "clk"]; \
		d["flow"]["sdc"] = [sys.argv[3]]; json.dump(d, open(sys.argv[4], "w"), indent=2)' \
		build/metal/design.json $(GRADE_PERIOD_NS) constraints/$(TOP)_$(GRADE)_func.sdc $@

include tools/flow.mk

# CI flow: synthesis through global placement, with the placed design checked in both modes
ci-flow: $(PNR)/3_gpl.func.run.json $(PNR)/3_gpl.shift.run.json

equiv: $(EQ)/pass

# The ECO's configuration reads the patched sources.
SOURCES_READY := $(if $(filter eco,$(FROM)),$(ECO_SRC)/design.json)$(if $(filter grade,$(FROM)),$(GRADE_DESIGN))$(if \
	$(filter metal,$(FROM)),$(METAL_SRC)/design.json)$(if $(filter metal_grade,$(FROM)),$(METAL_GRADE_DESIGN))$(if \
	$(filter bugfix,$(FROM)),$(BUGFIX_SRC)/design.json)$(if $(filter bugfix_grade,$(FROM)),$(BUGFIX_GRADE_DESIGN))

bench: $(SOURCES_READY)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Bench, coverage and mutants, as CI runs them
function: $(SOURCES_READY)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

early: $(PNR)/3_gpl.def $(SOURCES_READY)
	signoff run $(SIGNOFF_CONFIG) --early $(PNR)/3_gpl.def

check-layout: $(PNR)/3_gpl.def
	$(LAYOUT_ENV) DEF=$(PNR)/3_gpl.def openroad -no_init -no_splash -exit scripts/check_layout.tcl

# Targets that sign-off does not measure, on the final layout
check-targets: $(PNR)/final.def
	$(LAYOUT_ENV) DEF=$(PNR)/final.def SPEF=$(PNR)/final.spef FLOORPLAN_DEF=$(PNR)/floorplan.def \
		openroad -no_init -no_splash -exit scripts/check_targets.tcl

# Delay of the scan_en tree at SS, which both modes leave untimed
scan-en-delay: $(PNR)/final.def
	$(LAYOUT_ENV) DEF=$(PNR)/final.def SPEF=$(PNR)/final.spef openroad -no_init -no_splash -exit scripts/scan_en_delay.tcl

# Committed views
# The abstract and both timing models of the release 1.2 layout are kept in views/, and sign-off compares them
# with each new build. GDS, netlist, SPEF and SDC stay in the build folder.
RELEASE_VIEWS := views
RELEASE_FILES := $(TOP).lef $(TOP)_SS.lib $(TOP)_FF.lib
release-views: $(addprefix $(ECO_VIEWS)/,$(RELEASE_FILES))
	@mkdir -p $(RELEASE_VIEWS)
	cp $^ $(RELEASE_VIEWS)/

# Timing models against the neighbours' side of the port budgets, one session for each corner
MODEL_CHECK ?= $(BUILD)/model_check
MODEL_CHECK_RUN = SDC_FUNC=$(SDC_FUNC) WORK=$(MODEL_CHECK) sta -no_init -no_splash -exit scripts/check_model.tcl
MODEL_VIEWS ?= $(VIEWS)
check-model: $(MODEL_VIEWS)/$(TOP)_SS.lib $(MODEL_VIEWS)/$(TOP)_FF.lib
	@mkdir -p $(MODEL_CHECK)
	@failed=0; \
	for corner in SS FF; do \
		MODEL=$(MODEL_VIEWS)/$(TOP)_$$corner.lib CORNER=$$corner $(MODEL_CHECK_RUN) || failed=1; \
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

# The grade's picture, from its own final layout
GRADE_PNR ?= build/$(TOP)_$(GRADE)/pnr
grade-picture: runs/layout_$(GRADE).png
runs/layout_$(GRADE).png: $(GRADE_PNR)/final.def flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(GRADE_PNR)/final.def IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(GRADE_PNR)/picture.log 2>&1 \
		|| { tail -20 $(GRADE_PNR)/picture.log; exit 1; }
	@ls -l $@

# Functional ECO of release 1.2
# The start is release 1.1's final layout, rebuilt from the frozen sources and
# held to the released DEF. The new netlist comes from the patched sources,
# and the stages after the patch are the full flow's own repair, fix and final
# scripts, run in the ECO's folder.
.PHONY: functional-eco eco-layout eco-views eco-check-targets eco-scan-en-delay eco-scan-shift eco-check-model

functional-eco:
	$(MAKE) --no-print-directory FROM=base final
	@echo "$(START_DEF_SHA256)  $(BASE_PNR)/final.def" | sha256sum --check --status \
		|| { echo "eco: $(BASE_PNR)/final.def is not release 1.1's"; exit 1; }
	@echo "eco: start is release 1.1's final layout"
	$(MAKE) --no-print-directory FROM=eco synth
	$(MAKE) --no-print-directory eco-layout

# Each ECO stage is redone when its inputs' content changes.
$(ECO_PNR)/eco_edits.sha: $(ECO_DIFF)/report.json
$(ECO_PNR)/eco_patch.sha: $(ECO_PNR)/start.odb $(ECO_PNR)/edits.txt
$(ECO_PNR)/eco_repair.sha: $(ECO_PNR)/route.odb
$(ECO_PNR)/eco_fix.sha: $(ECO_PNR)/eco.odb
$(ECO_PNR)/eco_final.sha: $(ECO_PNR)/fix.odb

eco_edits_inputs = $(BASE_NETLIST) $(ECO_NETLIST) $(ECO)/diff/report.json scripts/eco_cones.py
eco_edits_command = cones
$(ECO_PNR)/edits.txt: $(ECO_PNR)/eco_edits.sha
	@mkdir -p $(ECO_PNR)
	python3 scripts/eco_cones.py cones $(BASE_NETLIST) $(ECO_NETLIST) $(ECO)/diff/report.json $(SS_LIBS) \
		--edits $@.new --report $(ECO_PNR)/cones.rpt
	mv $@.new $@

eco_start_inputs = $(BASE_PNR)/final.odb
eco_start_command = copy
$(ECO_PNR)/start.odb: $(ECO_PNR)/eco_start.sha
	@mkdir -p $(ECO_PNR)
	cp $(BASE_PNR)/final.odb $@

eco-layout: $(ECO_LAYOUT)
eco-views: $(ECO_VIEWS)/$(TOP)_SS.lib $(ECO_VIEWS)/$(TOP)_FF.lib $(ECO_VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP).gds \
	$(ECO_VIEWS)/$(TOP).v

eco-check-targets:
	$(ECO_ENV) DEF=$(ECO_PNR)/final.def SPEF=$(ECO_PNR)/final.spef FLOORPLAN_DEF=$(BASE_PNR)/floorplan.def \
		openroad -no_init -no_splash -exit scripts/check_targets.tcl

eco-scan-en-delay:
	$(ECO_ENV) DEF=$(ECO_PNR)/final.def SPEF=$(ECO_PNR)/final.spef openroad -no_init -no_splash -exit scripts/scan_en_delay.tcl

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(ECO)/scan_shift SCAN_NETLIST=$(ECO_PNR)/final.v \
		SCAN_CHAINS=$(ECO_PNR)/scan_chains.txt

eco-check-model:
	$(MAKE) --no-print-directory check-model MODEL_VIEWS=$(ECO_VIEWS) MODEL_CHECK=$(ECO)/model_check

# Whole sign-off of each part, then the project's own checks of what it does not measure
# SIGNOFF_FLAGS=--release applies the release bars, under which nothing may stay open. make signoff signs off
# the two parts of release 1.5; signoff-releases signs off releases 1.2, 1.3 and 1.4.
.PHONY: signoff-eco signoff-grade grade-views grade-release-views grade-picture
SIGNOFF_FLAGS ?=
signoff:
	@failed=0; \
	for part in bugfix bugfix-grade; do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory signoff-$$part || failed=$$((failed + 1)); \
		echo "signoff-$$part took $$(( $$(date +%s) - start )) s"; \
	done; \
	[ $$failed = 0 ]

SIGNOFF_SCRIPTS := check-layout eco-check-targets eco-scan-shift eco-scan-en-delay reset-x eco-check-model \
	check-model-bad crc-distance
signoff-eco: functional-eco
	$(MAKE) --no-print-directory eco-views
	@failed=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	for step in $(SIGNOFF_SCRIPTS); do \
		if $(MAKE) --no-print-directory FROM=eco $$step; then echo "PASS $$step"; \
		else echo "FAIL $$step"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed = 0 ]

# The 1.2 GHz grade, a layout of its own from the same sources
GRADE_CONFIG := signoff/$(TOP)_$(GRADE).toml
GRADE_SCRIPTS := check-layout check-targets scan-shift scan-en-delay reset-x check-model
GRADE_RELEASE_VIEWS := views/$(GRADE)
grade-views:
	$(MAKE) --no-print-directory FROM=grade views $(GRADE_DESIGN)

grade-release-views: grade-views
	@mkdir -p $(GRADE_RELEASE_VIEWS)
	cp $(addprefix build/$(TOP)_$(GRADE)/views/$(TOP)_,SS.lib FF.lib) $(GRADE_RELEASE_VIEWS)/

signoff-grade: functional-eco grade-views
	@failed=0; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	for step in $(GRADE_SCRIPTS); do \
		if $(MAKE) --no-print-directory FROM=grade $$step; then echo "PASS grade $$step"; \
		else echo "FAIL grade $$step"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed = 0 ]

# The crc32 of the pass signature against the distance and patterns that the interface specification gives;
# the same script with another polynomial must fail
.PHONY: crc-distance eco-mutants
crc-distance:
	python3 tests/crc/crc_distance.py
	@mkdir -p $(ECO)
	@if python3 tests/crc/crc_distance.py --poly 1EDC6F41 > $(ECO)/crc_wrong_polynomial.log 2>&1; then \
		echo "crc_distance.py passed a wrong polynomial"; exit 1; fi
	@echo "crc_distance.py fails with a wrong polynomial, as it must"

# Mutants of the release 1.2 logic against the testbench, outside CI (about 15 minutes on four jobs)
ECO_MUTANTS_SRC := $(ECO)/mutants_src
eco-mutants: $(ECO_SRC)/design.json
	rm -rf $(ECO_MUTANTS_SRC)
	mkdir -p $(ECO_MUTANTS_SRC)
	cp -r $(ECO_SRC)/. $(ECO_MUTANTS_SRC)/
	cp --parents -r doc constraints signoff/posadas_clb.limits.toml $(ECO_MUTANTS_SRC)/
	python3 tests/eco_mutants/run_mutants.py --source $(ECO_MUTANTS_SRC) --work $(ECO)/mutants --jobs 4

# Mutants of release 1.4's idle logic and ID against the testbench, outside CI (20 minutes on four jobs in run 36)
.PHONY: metal-mutants
METAL_MUTANTS_SRC := build/metal/mutants_src
metal-mutants: $(METAL_SRC)/design.json
	rm -rf $(METAL_MUTANTS_SRC)
	mkdir -p $(METAL_MUTANTS_SRC)
	cp -r $(METAL_SRC)/. $(METAL_MUTANTS_SRC)/
	cp --parents -r doc constraints signoff/posadas_clb.limits.toml $(METAL_MUTANTS_SRC)/
	python3 tests/eco_mutants/run_mutants.py --source $(METAL_MUTANTS_SRC) --work build/metal/mutants \
		--list tests/metal_mutants/mutants.txt --jobs 4 --cores 1

# Mutants of release 1.5's mended logic against the testbench, outside CI
.PHONY: bugfix-mutants
BUGFIX_MUTANTS_SRC := build/bugfix/mutants_src
bugfix-mutants: $(BUGFIX_SRC)/design.json
	rm -rf $(BUGFIX_MUTANTS_SRC)
	mkdir -p $(BUGFIX_MUTANTS_SRC)
	cp -r $(BUGFIX_SRC)/. $(BUGFIX_MUTANTS_SRC)/
	cp --parents -r doc constraints signoff/posadas_clb.limits.toml $(BUGFIX_MUTANTS_SRC)/
	python3 tests/eco_mutants/run_mutants.py --source $(BUGFIX_MUTANTS_SRC) --work build/bugfix/mutants \
		--list tests/bugfix_mutants/mutants.txt --jobs 4 --cores 1

# Test
# The bench, coverage and mutants run on release 1.5's sources, and the flow of both parts through global
# placement on the same sources. Steps after ci-flow need its placed design, so they are counted as failed
# without a run when it fails.
test:
	@passed=0; failed=0; placed=1; \
	for step in bugfix:function crc-distance bugfix:ci-flow bugfix:early bugfix:equiv bugfix:check-layout \
		bugfix_grade:ci-flow bugfix_grade:early; do \
		from=$${step%%:*}; target=$${step#*:}; \
		[ $$from = $$step ] && from=eco; \
		[ $$target = ci-flow ] && placed=1; \
		if [ $$target != function ] && [ $$target != crc-distance ] && [ $$target != ci-flow ] && [ $$placed = 0 ]; then \
			echo "FAIL $$step (not run: no placed design)"; failed=$$((failed + 1)); continue; \
		fi; \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory FROM=$$from $$target; then \
			echo "PASS $$step"; passed=$$((passed + 1)); \
		else \
			echo "FAIL $$step"; failed=$$((failed + 1)); \
			if [ $$target = ci-flow ]; then placed=0; fi; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# Metal-only ECO of release 1.4
# Each part's start is its released final layout, rebuilt and held to the released DEF before anything is
# wired. The map in eco/metal names the spare cells and the start pins they connect; the ECO routes only the
# changed nets, and the final stage extracts, times and streams the result with the start's fill.
.PHONY: metal-eco metal-eco-grade metal-layout metal-layout-grade metal-views metal-views-grade
METAL := build/metal
METAL_GRADE := build/metal_$(GRADE)
METAL_START_SHA256 := 9a40dbc07d25f148146c177e02d39951796b9c10be73d17c0fb328617650fd10
METAL_GRADE_START_SHA256 := a76af88631c02196ea19144b4faee8ff8226fffbc37e5f057d53a9308ed70a74

$(eval $(call metal_part,$(METAL),$(ECO_PNR),eco/metal/layout_1000.map,$(SDC_FUNC),$(SDC_SHIFT),1000))
GRADE_SDC_FUNC := constraints/$(TOP)_$(GRADE)_func.sdc
GRADE_SDC_SHIFT := constraints/$(TOP)_$(GRADE)_shift.sdc
$(eval $(call metal_part,$(METAL_GRADE),build/$(TOP)_$(GRADE)/pnr,eco/metal/layout_$(GRADE).map,$(GRADE_SDC_FUNC),$(GRADE_SDC_SHIFT),$(GRADE),flow/grade_$(GRADE).tcl))

METAL_VIEW_FILES = $(addprefix $(1)/views/$(TOP),_SS.lib _FF.lib .lef .v _func.sdc _shift.sdc)
metal-layout: $(METAL)/pnr/final.def
metal-layout-grade: $(METAL_GRADE)/pnr/final.def
metal-views: $(call METAL_VIEW_FILES,$(METAL))
metal-views-grade: $(call METAL_VIEW_FILES,$(METAL_GRADE))

# The starts are rebuilt by their own rules and must equal the released DEFs.
metal-eco:
	$(MAKE) --no-print-directory functional-eco
	@echo "$(METAL_START_SHA256)  $(ECO_PNR)/final.def" | sha256sum --check --status \
		|| { echo "metal: $(ECO_PNR)/final.def is not release 1.2's"; exit 1; }
	@echo "metal: start is release 1.2's final layout, sha256 $$(sha256sum $(ECO_PNR)/final.def | cut -c1-64)"
	$(MAKE) --no-print-directory FROM=metal synth
	$(MAKE) --no-print-directory metal-layout

metal-eco-grade:
	$(MAKE) --no-print-directory functional-eco
	$(MAKE) --no-print-directory FROM=grade final $(GRADE_DESIGN)
	@echo "$(METAL_GRADE_START_SHA256)  build/$(TOP)_$(GRADE)/pnr/final.def" | sha256sum --check --status \
		|| { echo "metal: build/$(TOP)_$(GRADE)/pnr/final.def is not release 1.3's"; exit 1; }
	@echo "metal: start is release 1.3's final layout, sha256 $$(sha256sum build/$(TOP)_$(GRADE)/pnr/final.def | cut -c1-64)"
	$(MAKE) --no-print-directory FROM=metal_grade synth
	$(MAKE) --no-print-directory metal-layout-grade

# Project checks of the metal ECO's layouts
METAL_NETLIST := build/$(TOP)_metal/synth/$(TOP).v
.PHONY: metal-check-targets metal-scan-shift metal-scan-en-delay metal-check-model metal-check-model-bad \
	metal-check-targets-grade metal-scan-shift-grade metal-scan-en-delay-grade metal-check-model-grade \
	metal-release-views metal-release-views-grade metal-reset-x signoff-metal signoff-metal-grade \
	signoff-releases

# metal_checks: folder, functional constraints, shift constraints, floorplan, part suffix, synthesized netlist,
# layout settings over flow/settings.tcl
define metal_checks
metal-check-targets$(5):
	RESULTS=$(1)/pnr NETLIST=$(6) SDC_FUNC=$(2) SDC_SHIFT=$(3) THREADS=$(THREADS) DEF=$(1)/pnr/final.def \
		SPEF=$(1)/pnr/final.spef FLOORPLAN_DEF=$(4) $(if $(7),GRADE_SETTINGS=$(7)) \
		openroad -no_init -no_splash -exit scripts/check_targets.tcl

metal-scan-en-delay$(5):
	DEF=$(1)/pnr/final.def SPEF=$(1)/pnr/final.spef SDC_FUNC=$(2) openroad -no_init -no_splash -exit scripts/scan_en_delay.tcl

metal-scan-shift$(5):
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(1)/scan_shift SCAN_NETLIST=$(1)/pnr/final.v \
		SCAN_CHAINS=$(1)/pnr/scan_chains.txt

metal-check-model$(5):
	$(MAKE) --no-print-directory check-model MODEL_VIEWS=$(1)/views MODEL_CHECK=$(1)/model_check SDC_FUNC=$(2)
endef
METAL_GRADE_NETLIST := build/$(TOP)_metal_$(GRADE)/synth/$(TOP).v
$(eval $(call metal_checks,$(METAL),$(SDC_FUNC),$(SDC_SHIFT),$(BASE_PNR)/floorplan.def,,$(METAL_NETLIST),))
$(eval $(call metal_checks,$(METAL_GRADE),$(GRADE_SDC_FUNC),$(GRADE_SDC_SHIFT),build/$(TOP)_$(GRADE)/pnr/floorplan.def,-grade,$(METAL_GRADE_NETLIST),flow/grade_$(GRADE).tcl))

metal-check-model-bad:
	$(MAKE) --no-print-directory check-model-bad RELEASE_VIEWS=views/metal MODEL_CHECK=$(METAL)/model_check

metal-reset-x:
	$(MAKE) --no-print-directory FROM=metal reset-x

# check-targets must count a spare flop whose scan mux takes its scan input from the tie as a plain flop
.PHONY: metal-scan-mux-bad
metal-scan-mux-bad: $(METAL)/pnr/final.def
	python3 tests/cases/scan_mux_tied.py $(METAL)/pnr/final.def spare_c53_ao22 $(METAL)/scan_mux_tied.def
	@if RESULTS=$(METAL)/pnr NETLIST=$(METAL_NETLIST) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) THREADS=$(THREADS) \
		DEF=$(METAL)/scan_mux_tied.def SPEF=$(METAL)/pnr/final.spef FLOORPLAN_DEF=$(BASE_PNR)/floorplan.def \
		openroad -no_init -no_splash -exit scripts/check_targets.tcl > $(METAL)/scan_mux_tied.log 2>&1; then \
		echo "check_targets.tcl passed a scan mux fed from the tie"; exit 1; fi
	@grep "scan_flops" $(METAL)/scan_mux_tied.log
	@grep -q "^FAIL scan_flops .*elsewhere: spare_c53_dff" $(METAL)/scan_mux_tied.log \
		|| { echo "check_targets.tcl failed on the tied scan mux for another reason"; exit 1; }
	@echo "check_targets.tcl counts a spare behind a tied scan mux as a plain flop, as it must"

# The models of both parts are committed; the abstract stays release 1.2's.
metal-release-views: metal-views
	@mkdir -p views/metal
	cp $(addprefix $(METAL)/views/$(TOP)_,SS.lib FF.lib) views/metal/

metal-release-views-grade: metal-views-grade
	@mkdir -p views/metal/$(GRADE)
	cp $(addprefix $(METAL_GRADE)/views/$(TOP)_,SS.lib FF.lib) views/metal/$(GRADE)/

# Whole sign-off of both release 1.4 parts, each with the project's own checks
METAL_SCRIPTS := metal-check-targets metal-scan-shift metal-scan-en-delay metal-reset-x metal-check-model \
	metal-check-model-bad metal-map-bad metal-scan-mux-bad crc-distance
METAL_GRADE_SCRIPTS := metal-check-targets-grade metal-scan-shift-grade metal-scan-en-delay-grade metal-check-model-grade
signoff-metal: metal-eco
	$(MAKE) --no-print-directory metal-views
	@failed=0; \
	signoff run signoff/$(TOP)_metal.toml $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	for step in $(METAL_SCRIPTS); do \
		if $(MAKE) --no-print-directory $$step; then echo "PASS $$step"; \
		else echo "FAIL $$step"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed = 0 ]

signoff-metal-grade: metal-eco-grade
	$(MAKE) --no-print-directory metal-views-grade $(METAL_GRADE_DESIGN)
	@failed=0; \
	signoff run signoff/$(TOP)_metal_$(GRADE).toml $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	for step in $(METAL_GRADE_SCRIPTS); do \
		if $(MAKE) --no-print-directory $$step; then echo "PASS $$step"; \
		else echo "FAIL $$step"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed = 0 ]

# Releases 1.2, 1.3 and 1.4, each with its own sign-off
signoff-releases:
	@failed=0; \
	for part in eco grade metal metal-grade; do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory signoff-$$part || failed=$$((failed + 1)); \
		echo "signoff-$$part took $$(( $$(date +%s) - start )) s"; \
	done; \
	[ $$failed = 0 ]

# DRC windows of the rerouted wires against the draws on record: the part's whole sign-off and its seeds
# (signoff run ... --only drc --seed N --out build/signoff/metal_drc_seedN). Fails while a window that holds
# a changed wire is undrawn.
.PHONY: metal-drc-windows metal-drc-windows-grade
METAL_DRC_RUNS ?= build/signoff/$(TOP)_metal $(sort $(wildcard build/signoff/metal_drc_seed*))
METAL_GRADE_DRC_RUNS ?= build/signoff/$(TOP)_metal_$(GRADE) $(sort $(wildcard build/signoff/metal_$(GRADE)_drc_seed*))
metal-drc-windows:
	python3 scripts/drc_windows.py --wires $(METAL)/pnr/metal_changes.txt --start $(ECO_PNR)/final.def $(METAL)/pnr/final.def \
		$(METAL_DRC_RUNS) > $(METAL)/drc_windows.txt; \
		status=$$?; grep -A1 '^windows with changed wires' $(METAL)/drc_windows.txt; exit $$status

metal-drc-windows-grade:
	python3 scripts/drc_windows.py --wires $(METAL_GRADE)/pnr/metal_changes.txt --start build/$(TOP)_$(GRADE)/pnr/final.def \
		$(METAL_GRADE)/pnr/final.def \
		$(METAL_GRADE_DRC_RUNS) > $(METAL_GRADE)/drc_windows.txt; \
		status=$$?; grep -A1 '^windows with changed wires' $(METAL_GRADE)/drc_windows.txt; exit $$status

# Release 1.5
# The mended sources are laid out anew for both parts by the full flow, on release 1.2's outline, pins and grid.
# Sign-off holds the pins and outline to release 1.2's final layout, so that layout is built first.
.PHONY: bugfix-layout bugfix-layout-grade bugfix-views bugfix-views-grade bugfix-release-views \
	bugfix-release-views-grade bugfix-check-model-bad bugfix-picture signoff-bugfix signoff-bugfix-grade
BUGFIX := build/$(TOP)_bugfix
BUGFIX_GRADE := build/$(TOP)_bugfix_$(GRADE)

bugfix-layout:
	$(MAKE) --no-print-directory FROM=bugfix final

bugfix-layout-grade:
	$(MAKE) --no-print-directory FROM=bugfix_grade final

bugfix-views:
	$(MAKE) --no-print-directory FROM=bugfix views $(BUGFIX_SRC)/design.json

bugfix-views-grade:
	$(MAKE) --no-print-directory FROM=bugfix_grade views $(BUGFIX_GRADE_DESIGN)

bugfix-release-views: bugfix-views
	@mkdir -p views/bugfix
	cp $(addprefix $(BUGFIX)/views/$(TOP)_,SS.lib FF.lib) views/bugfix/

bugfix-release-views-grade: bugfix-views-grade
	@mkdir -p views/bugfix/$(GRADE)
	cp $(addprefix $(BUGFIX_GRADE)/views/$(TOP)_,SS.lib FF.lib) views/bugfix/$(GRADE)/

bugfix-check-model-bad:
	$(MAKE) --no-print-directory FROM=bugfix check-model-bad RELEASE_VIEWS=views/bugfix

bugfix-picture:
	$(MAKE) --no-print-directory FROM=bugfix picture
	$(MAKE) --no-print-directory grade-picture GRADE_PNR=$(BUGFIX_GRADE)/pnr

BUGFIX_SCRIPTS := bugfix:check-layout bugfix:check-targets bugfix:scan-shift bugfix:scan-en-delay bugfix:reset-x \
	bugfix:check-model base:bugfix-check-model-bad base:crc-distance
BUGFIX_GRADE_SCRIPTS := bugfix_grade:check-layout bugfix_grade:check-targets bugfix_grade:scan-shift \
	bugfix_grade:scan-en-delay bugfix_grade:reset-x bugfix_grade:check-model

define bugfix_signoff
	$(MAKE) --no-print-directory functional-eco
	$(MAKE) --no-print-directory $(1)
	@failed=0; \
	signoff run $(2) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	for step in $(3); do \
		if $(MAKE) --no-print-directory FROM=$${step%%:*} $${step#*:}; then echo "PASS $$step"; \
		else echo "FAIL $$step"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed = 0 ]
endef

signoff-bugfix:
	$(call bugfix_signoff,bugfix-views,signoff/$(TOP)_bugfix.toml,$(BUGFIX_SCRIPTS))

signoff-bugfix-grade:
	$(call bugfix_signoff,bugfix-views-grade,signoff/$(TOP)_bugfix_$(GRADE).toml,$(BUGFIX_GRADE_SCRIPTS))
