# Tool commands of the build, included by the Makefile

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(sort $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*) \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib*))) \
	$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib

# Synthesis
# The netlist does not depend on the thread count, so it is pinned here rather than taken from THREADS.
SYNTH_THREADS := 4
synth_inputs = $(RTL) tools/synth.tcl $(SDC_FILES) /opt/signoff/sdc.tcl
synth_command = gatesyn tools/synth.tcl $(SYNTH_THREADS)

$(SYNTH_NETLIST): $(SYNTH)/synth.sha
	@mkdir -p $(SYNTH)
	rm -rf $(SYNTH)/stages
	SYNTH_DIR=$(SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) RTL_FILES="$(RTL)" SDC_FUNC=$(SDC_FUNC) \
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
	PLACED_ODB=$(PNR)/3_gpl.odb CHECK_SDC=constraints/posadas_clb_$*.sdc \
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
reset-x:
	poppy sim -f tests/reset_x/files.f --top posadas_clb_reset_x_tb --seed 1

# Scan shift simulation on the stitched netlist, with both clocks at the shift period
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
		+scan_flops=$$(grep -c '^ *SDFHx[0-9]*_ASAP7' $(SCAN_NETLIST)) > $(SCAN_DIR)/scan_shift.log 2>&1; \
		status=$$?; grep -E '^chain|SCAN SHIFT|rror' $(SCAN_DIR)/scan_shift.log; exit $$status
