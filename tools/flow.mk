# Tool commands of the build, included by the Makefile

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(sort $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*) \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib*))) \
	$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib

# Synthesis
# The netlist does not depend on the thread count, so it is pinned here rather than taken from THREADS.
SYNTH_THREADS := 4
synth_inputs = $(RTL) tools/synth.tcl $(SDC_FILES) /opt/signoff/sdc.tcl
synth_command = gatesyn tools/synth.tcl $(SYNTH_THREADS)$(if $(SYNTH_PROVABLE), provable)

$(SYNTH_NETLIST): $(SYNTH)/synth.sha
	@mkdir -p $(SYNTH)
	rm -rf $(SYNTH)/stages
	SYNTH_DIR=$(SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) RTL_FILES="$(RTL)" SDC_FUNC=$(SDC_FUNC) SYNTH_PROVABLE=$(SYNTH_PROVABLE) \
		gatesyn --run-record $(SYNTH)/synth.run.json tools/synth.tcl > $(SYNTH)/synth.log 2>&1 \
		|| { tail -40 $(SYNTH)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH)/synth.log
	@cat $(SYNTH)/units.rpt

# Layout
PNR_RUN = $(LAYOUT_ENV) laypnr -threads $(THREADS) -no_splash -exit

define layout_stage
$(PNR)/$(1).odb $(PNR)/$(1).def &: $(PNR)/$(1).sha
	@mkdir -p $(PNR)
	$(PNR_RUN) flow/$(1).tcl > $(PNR)/$(1).log 2>&1 || { tail -40 $(PNR)/$(1).log; exit 1; }
endef
$(foreach stage,floorplan place cts route eco fix final,$(eval $(call layout_stage,$(stage))))

# For CI the place stage stops once global placement is done and the chains are stitched.
$(PNR)/3_gpl.odb $(PNR)/3_gpl.def &: $(PNR)/gpl.sha
	@mkdir -p $(PNR)
	STOP_AFTER=gpl $(PNR_RUN) flow/place.tcl > $(PNR)/gpl.log 2>&1 || { tail -40 $(PNR)/gpl.log; exit 1; }

# Checks on the placed design, once for each mode
# --no-guess stops the run at a name in the constraints that matches nothing, and --run-record makes the exit
# status follow the checks that the hook names.
$(PNR)/3_gpl.%.run.json: $(PNR)/3_gpl.odb tools/placed_check.tcl $(SDC_FILES)
	rm -f $@
	PLACED_ODB=$(PNR)/3_gpl.odb CHECK_SDC=$(if $(filter func,$*),$(SDC_FUNC),$(SDC_SHIFT)) \
		laypnr --no-guess --run-record $@.new -threads $(THREADS) -no_splash -exit tools/placed_check.tcl \
		> $(PNR)/3_gpl.$*.check.log 2>&1 || { grep -E 'ERROR|Check |macro fault|The run ends' $(PNR)/3_gpl.$*.check.log; exit 1; }
	@python3 -c 'import json, sys; [print(" ", c["name"], c["state"], c.get("detail", "")) for c in json.load(open(sys.argv[1]))["checks"]]' $@.new
	mv $@.new $@

# Equivalence of the placed netlist with the RTL
EQ_ODB ?= $(PNR)/3_gpl.odb
EQCHECK_THREADS := 4
EQCHECK_WALL := 1800
comma := ,
EQ_LIBERTY = $(subst ' ','$(comma) ',$(patsubst %,'%',$(SS_LIBS)))
eq_ref_inputs = $(RTL)
eq_ref_command = gatesyn ref $(SS_LIBS)
eq_net_inputs = $(EQ_ODB) tools/eqcheck_netlist.tcl
eq_net_command = laypnr tools/eqcheck_netlist.tcl
eqcheck_inputs = $(EQ)/in/ref.v $(EQ)/in/net.v $(SYNTH_NETLIST) tools/eqcheck.yaml
eqcheck_command = eqcheck $(EQCHECK_THREADS) $(EQCHECK_WALL) $(SS_LIBS)
$(EQ)/eq_net.sha: $(EQ_ODB)
$(EQ)/eqcheck.sha: $(EQ)/in/ref.v $(EQ)/in/net.v $(SYNTH_NETLIST)

$(EQ)/in/ref.v: $(EQ)/eq_ref.sha
	@mkdir -p $(EQ)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
		--findings $(EQ)/in/ref.findings -o $@ $(RTL) > $(EQ)/ref.log 2>&1 || { tail -20 $(EQ)/ref.log; exit 1; }

$(EQ)/in/net.v: $(EQ)/eq_net.sha
	@mkdir -p $(EQ)/in
	PLACED_ODB=$(EQ_ODB) NETLIST_OUT=$@ laypnr -no_splash -exit tools/eqcheck_netlist.tcl > $(EQ)/net.log 2>&1 \
		|| { tail -20 $(EQ)/net.log; exit 1; }

# eqcheck refuses inputs behind a symbolic link or in its working folder, so it runs in the real folder of
# build/ and reads copies one folder below.
$(EQ)/pass: $(EQ)/eqcheck.sha
	rm -f $@
	rm -rf $(EQ)/in/stages
	cp -r $(SYNTH)/stages $(EQ)/in/stages
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" \
		-e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL)|" tools/eqcheck.yaml > $(EQ)/job.yaml
	cd -P $(EQ) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -E 'Verdict|diagnosis' eqcheck.out; exit $$status
	touch $@

# Hand-off views
# Each corner's timing model is written in a session of its own, since a session with both corners loaded gives
# the fast model the slow clock-to-output. A third session writes the abstract, the netlist and the constraints.
VIEWS_RUN = RESULTS=$(PNR) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) VIEWS=$(VIEWS) THREADS=$(THREADS) \
	laypnr -threads $(THREADS) -no_splash -exit flow/views.tcl

$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: $(PNR)/final.odb flow/views.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS)
	CORNER=$* $(VIEWS_RUN) > $(VIEWS)/views_$*.log 2>&1 || { tail -40 $(VIEWS)/views_$*.log; exit 1; }

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc &: $(PNR)/final.odb \
		flow/views.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS)
	CORNER= $(VIEWS_RUN) > $(VIEWS)/views_abstract.log 2>&1 || { tail -40 $(VIEWS)/views_abstract.log; exit 1; }

$(VIEWS)/$(TOP).gds: $(PNR)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Four-state reset simulation
.PHONY: reset-x scan-shift
RESET_X_FILES := $(if $(filter eco grade,$(FROM)),build/eco/reset_x.f,$(if $(filter metal,$(FROM)),build/metal/reset_x.f,$(if \
	$(filter bugfix bugfix_grade,$(FROM)),build/bugfix/reset_x.f,tests/reset_x/files.f)))
reset-x: $(if $(filter eco grade,$(FROM)),$(ECO_SRC)/design.json) $(if $(filter metal,$(FROM)),$(METAL_SRC)/design.json) \
	$(if $(filter bugfix bugfix_grade,$(FROM)),$(BUGFIX_SRC)/design.json)
	poppy sim -f $(RESET_X_FILES) --top posadas_clb_reset_x_tb --seed 1

# Scan shift simulation on the stitched netlist, with both clocks at the shift period
# The flops it must find in the chains are the scan flops and every plain flop that a metal ECO clocked (a
# spare behind a scan mux), the reset synchronizers aside, so a clocked spare left out of the table fails.
# The kit's cell models carry the RVT suffix, so a copy renamed for the LVT and SLVT cells of the netlist
# is written first. Their primitives are guarded by ifdef, so both copies can be read together.
SCAN_DIR ?= $(BUILD)/scan_shift
SCAN_NETLIST ?= $(PNR)/final.v
SCAN_CHAINS ?= $(PNR)/scan_chains.txt
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

$(SCAN_DIR)/cells.v:
	@mkdir -p $(SCAN_DIR)
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v; done > $@.new
	mv $@.new $@

scan-shift: $(SCAN_DIR)/cells.v
	poppy sim -f tests/scan_shift/files.f $(SCAN_DIR)/cells.v $(SCAN_NETLIST) -nospecify --timescale 1ns/1ps \
		--top posadas_clb_scan_shift_tb --seed 1 +chains=$(SCAN_CHAINS) \
		-GPORTS=$$(( $$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;$$/\1/p' $(SCAN_NETLIST)) + 1 )) \
		+scan_flops=$$(python3 scripts/chained_flops.py $(SCAN_NETLIST)) > $(SCAN_DIR)/scan_shift.log 2>&1; \
		status=$$?; grep -E '^chain|SCAN SHIFT|rror' $(SCAN_DIR)/scan_shift.log; exit $$status

# Functional ECO
# The equivalence check of the release 1.1 netlist against the new one, with registers paired by name, lists
# the registers whose next state changed; its exit status 2 (points that differ) is the expected answer, and
# eco_cones.py refuses a report without the list. The old netlist is padded with a flop for each new register.
ECO_DIFF := $(ECO)/diff
eco_diff_inputs = $(BASE_NETLIST) $(ECO_NETLIST) tools/eco_diff.yaml scripts/eco_cones.py
eco_diff_command = eqcheck $(EQCHECK_THREADS) $(SS_LIBS)
$(ECO_DIFF)/report.json: $(ECO_DIFF)/eco_diff.sha
	rm -rf $(ECO_DIFF)/in $(ECO_DIFF)/report.json
	mkdir -p $(ECO_DIFF)/in
	python3 scripts/eco_cones.py pad $(BASE_NETLIST) $(ECO_NETLIST) $(SS_LIBS) --out $(ECO_DIFF)/in/before.v
	cp $(ECO_NETLIST) $(ECO_DIFF)/in/after.v
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" tools/eco_diff.yaml > $(ECO_DIFF)/job.yaml
	cd -P $(ECO_DIFF) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -E 'Verdict' eqcheck.out; [ $$status = 0 ] || [ $$status = 1 ] || [ $$status = 2 ]
	test -s $@

# Patch, then the full flow's repair, fix and final stages in the ECO's folder
ECO_RUN = $(ECO_ENV) FUNCTIONAL_ECO=1 laypnr -threads $(THREADS) -no_splash -exit

eco_patch_inputs = $(ECO_PNR)/start.odb $(ECO_PNR)/edits.txt $(BASE_PNR)/scan_chains.txt flow/eco_patch.tcl \
	$(wildcard flow/spares.tcl) $(STAGE_SETTINGS) $(SDC_FILES)
eco_patch_command = eco_patch $(THREADS)
$(ECO_PNR)/route.odb $(ECO_PNR)/route.def $(ECO_PNR)/scan_chains.txt &: $(ECO_PNR)/eco_patch.sha
	ECO_EDITS=$(ECO_PNR)/edits.txt ECO_CHAINS=$(BASE_PNR)/scan_chains.txt $(ECO_RUN) flow/eco_patch.tcl \
		> $(ECO_PNR)/route.log 2>&1 || { tail -40 $(ECO_PNR)/route.log; exit 1; }

eco_repair_inputs = $(ECO_PNR)/route.odb flow/eco.tcl $(STAGE_SETTINGS) $(SDC_FILES)
eco_repair_command = eco $(THREADS)
$(ECO_PNR)/eco.odb $(ECO_PNR)/eco.def &: $(ECO_PNR)/eco_repair.sha
	$(ECO_RUN) flow/eco.tcl > $(ECO_PNR)/eco.log 2>&1 || { tail -40 $(ECO_PNR)/eco.log; exit 1; }

eco_fix_inputs = $(ECO_PNR)/eco.odb flow/fix.tcl $(STAGE_SETTINGS) $(SDC_FILES)
eco_fix_command = fix $(THREADS)
$(ECO_PNR)/fix.odb $(ECO_PNR)/fix.def &: $(ECO_PNR)/eco_fix.sha
	$(ECO_RUN) flow/fix.tcl > $(ECO_PNR)/fix.log 2>&1 || { tail -40 $(ECO_PNR)/fix.log; exit 1; }

eco_final_inputs = $(ECO_PNR)/fix.odb flow/final.tcl flow/merge_gds.py $(STAGE_SETTINGS) $(SDC_FILES)
eco_final_command = final $(THREADS)
$(ECO_PNR)/final.odb $(ECO_PNR)/final.def &: $(ECO_PNR)/eco_final.sha
	$(ECO_RUN) flow/final.tcl > $(ECO_PNR)/final.log 2>&1 || { tail -40 $(ECO_PNR)/final.log; exit 1; }

# Hand-off views of the ECO layout, each corner in a session of its own
ECO_VIEWS_RUN = RESULTS=$(ECO_PNR) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) VIEWS=$(ECO_VIEWS) THREADS=$(THREADS) \
	laypnr -threads $(THREADS) -no_splash -exit flow/views.tcl

$(ECO_VIEWS)/$(TOP)_%.lib $(ECO_VIEWS)/$(TOP)_%.spef: $(ECO_PNR)/final.odb flow/views.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(ECO_VIEWS)
	CORNER=$* $(ECO_VIEWS_RUN) > $(ECO_VIEWS)/views_$*.log 2>&1 || { tail -40 $(ECO_VIEWS)/views_$*.log; exit 1; }

$(ECO_VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP).v $(ECO_VIEWS)/$(TOP)_func.sdc $(ECO_VIEWS)/$(TOP)_shift.sdc &: \
		$(ECO_PNR)/final.odb flow/views.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(ECO_VIEWS)
	CORNER= $(ECO_VIEWS_RUN) > $(ECO_VIEWS)/views_abstract.log 2>&1 || { tail -40 $(ECO_VIEWS)/views_abstract.log; exit 1; }

$(ECO_VIEWS)/$(TOP).gds: $(ECO_PNR)/final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

# Metal-only ECO of one part: the start's final database is copied, flow/metal_eco.tcl wires the map's spare
# cells and routes the changed nets, and flow/metal_final.tcl writes the final views and GDS. The Makefile
# instantiates it for each part.
# metal_part: folder, start folder, map, functional constraints, shift constraints, part, layout settings
# over flow/settings.tcl
define metal_part
$(1)/pnr/metal_start_$(6).sha: $(2)/final.odb
metal_start_$(6)_inputs = $(2)/final.odb
metal_start_$(6)_command = copy
$(1)/pnr/start.odb: $(1)/pnr/metal_start_$(6).sha
	@mkdir -p $(1)/pnr
	cp $(2)/final.odb $$@

$(1)/pnr/metal_route_$(6).sha: $(1)/pnr/start.odb
metal_route_$(6)_inputs = $(1)/pnr/start.odb $(3) $(2)/scan_chains.txt flow/metal_eco.tcl flow/settings.tcl flow/common.tcl $(4) $(5) $(7)
metal_route_$(6)_command = metal $(THREADS)
$(1)/pnr/route.odb $(1)/pnr/route.def $(1)/pnr/scan_chains.txt &: $(1)/pnr/metal_route_$(6).sha
	RESULTS=$(1)/pnr METAL_MAP=$(3) METAL_CHAINS=$(2)/scan_chains.txt SDC_FUNC=$(4) SDC_SHIFT=$(5) THREADS=$(THREADS) $(if $(7),GRADE_SETTINGS=$(7)) \
		laypnr -threads $(THREADS) -no_splash -exit flow/metal_eco.tcl > $(1)/pnr/route.log 2>&1 \
		|| { tail -40 $(1)/pnr/route.log; exit 1; }

$(1)/pnr/metal_final_$(6).sha: $(1)/pnr/route.odb
metal_final_$(6)_inputs = $(1)/pnr/route.odb flow/metal_final.tcl flow/merge_gds.py flow/settings.tcl flow/common.tcl $(4) $(5) $(7)
metal_final_$(6)_command = final $(THREADS)
$(1)/pnr/final.odb $(1)/pnr/final.def $(1)/pnr/final.v $(1)/pnr/final.spef $(1)/pnr/final.gds &: $(1)/pnr/metal_final_$(6).sha
	RESULTS=$(1)/pnr SDC_FUNC=$(4) SDC_SHIFT=$(5) THREADS=$(THREADS) $(if $(7),GRADE_SETTINGS=$(7)) \
		laypnr -threads $(THREADS) -no_splash -exit flow/metal_final.tcl > $(1)/pnr/final.log 2>&1 \
		|| { tail -40 $(1)/pnr/final.log; exit 1; }

$(1)/views/$(TOP)_%.lib $(1)/views/$(TOP)_%.spef: $(1)/pnr/final.odb flow/views.tcl flow/settings.tcl $(4) $(5) $(7)
	@mkdir -p $(1)/views
	CORNER=$$* RESULTS=$(1)/pnr SDC_FUNC=$(4) SDC_SHIFT=$(5) VIEWS=$(1)/views THREADS=$(THREADS) $(if $(7),GRADE_SETTINGS=$(7)) \
		laypnr -threads $(THREADS) -no_splash -exit flow/views.tcl > $(1)/views/views_$$*.log 2>&1 \
		|| { tail -40 $(1)/views/views_$$*.log; exit 1; }

$(1)/views/$(TOP).lef $(1)/views/$(TOP).v $(1)/views/$(TOP)_func.sdc $(1)/views/$(TOP)_shift.sdc &: \
		$(1)/pnr/final.odb flow/views.tcl flow/settings.tcl $(4) $(5) $(7)
	@mkdir -p $(1)/views
	CORNER= RESULTS=$(1)/pnr SDC_FUNC=$(4) SDC_SHIFT=$(5) VIEWS=$(1)/views THREADS=$(THREADS) $(if $(7),GRADE_SETTINGS=$(7)) \
		laypnr -threads $(THREADS) -no_splash -exit flow/views.tcl > $(1)/views/views_abstract.log 2>&1 \
		|| { tail -40 $(1)/views/views_abstract.log; exit 1; }
endef

# The metal ECO must refuse two bad maps: one names the first line's XOR2 again, the other leaves a new
# net with a driver and no load.
.PHONY: metal-map-bad
METAL_BAD_MAPS := metal_used_spare:spare_c50_xor2.input.A.is.already.in.use \
	metal_unloaded:changed.nets.left.without.a.load:.status_idle_dangling
metal-map-bad: build/metal/pnr/start.odb
	@for case in $(METAL_BAD_MAPS); do \
		map=$${case%%:*}; expected=$$(echo "$${case#*:}" | tr . ' '); folder=build/metal/map_bad/$$map; \
		mkdir -p $$folder; ln -sf ../../pnr/start.odb $$folder/start.odb; \
		if RESULTS=$$folder METAL_MAP=tests/cases/$$map.map METAL_CHAINS=$(ECO_PNR)/scan_chains.txt \
			SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) THREADS=$(THREADS) \
			laypnr -threads $(THREADS) -no_splash -exit flow/metal_eco.tcl > $$folder/route.log 2>&1; then \
			echo "metal ECO took the bad map $$map"; exit 1; fi; \
		grep -q "$$expected" $$folder/route.log \
			|| { tail -5 $$folder/route.log; echo "metal ECO failed on $$map for another reason"; exit 1; }; \
		echo "metal ECO refuses $$map: $$expected"; \
	done
