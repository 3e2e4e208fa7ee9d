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
FLOW_SCRIPTS := $(wildcard flow/*.tcl)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/$(TOP).toml
THREADS ?= 8
LAYOUT_ENV = RESULTS=$(PNR) NETLIST=$(SYNTH_NETLIST) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) THREADS=$(THREADS)

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route final views equiv bench early ci-flow check-layout signoff test FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(PNR)/floorplan.odb
place: $(PNR)/place.odb
cts: $(PNR)/cts.odb
route: $(PNR)/route.odb
final: $(PNR)/final.odb
views: $(VIEWS)/$(TOP)_SS.lib $(VIEWS)/$(TOP)_FF.lib

# Content stamps
# A stamp is rewritten only when the hash of its inputs or its command changes, so a stage is redone on new
# content and never on a new date alone.
%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$($(notdir $*)_command)'; sha256sum $($(notdir $*)_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

floorplan_inputs = $(SYNTH_NETLIST) $(FLOW_SCRIPTS) $(SDC_FILES)
floorplan_command = floorplan $(THREADS)
$(PNR)/floorplan.sha: $(SYNTH_NETLIST)

gpl_inputs = $(PNR)/floorplan.odb $(FLOW_SCRIPTS) $(SDC_FILES)
gpl_command = place gpl $(THREADS)
$(PNR)/gpl.sha: $(PNR)/floorplan.odb

place_inputs = $(PNR)/floorplan.odb $(FLOW_SCRIPTS) $(SDC_FILES)
place_command = place $(THREADS)
$(PNR)/place.sha: $(PNR)/floorplan.odb

cts_inputs = $(PNR)/place.odb $(FLOW_SCRIPTS) $(SDC_FILES)
cts_command = cts $(THREADS)
$(PNR)/cts.sha: $(PNR)/place.odb

route_inputs = $(PNR)/cts.odb $(FLOW_SCRIPTS) $(SDC_FILES)
route_command = route $(THREADS)
$(PNR)/route.sha: $(PNR)/cts.odb

final_inputs = $(PNR)/route.odb $(FLOW_SCRIPTS) $(SDC_FILES)
final_command = final $(THREADS)
$(PNR)/final.sha: $(PNR)/route.odb

include tools/flow.mk

# CI flow: synthesis through global placement, with the placed design checked in both modes
ci-flow: $(PNR)/3_gpl.func.run.json $(PNR)/3_gpl.shift.run.json

equiv: $(EQ)/pass

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early: $(PNR)/3_gpl.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR)/3_gpl.def

check-layout: $(PNR)/3_gpl.def
	$(LAYOUT_ENV) DEF=$(PNR)/3_gpl.def openroad -no_init -no_splash -exit scripts/check_layout.tcl

signoff: $(PNR)/final.def
	signoff run $(SIGNOFF_CONFIG)

# Test
# Steps after ci-flow need its placed design, so they are counted as failed without a run when it fails.
test:
	@passed=0; failed=0; placed=1; \
	for step in bench ci-flow early equiv check-layout; do \
		if [ $$step != bench ] && [ $$step != ci-flow ] && [ $$placed = 0 ]; then \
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
