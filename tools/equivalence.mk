# EQUIVALENCE
# eqcheck proves the last netlist of the CI flow, placed and scan-stitched, equal to the RTL. It
# refuses paths through symbolic links and inputs in its working folder, so it runs in the real
# folder of $(EQCHECK_DIR) with every input one level below, in in/.
EQCHECK := eqcheck
EQCHECK_DIR := $(BUILD)/eqcheck
EQCHECK_IN := $(EQCHECK_DIR)/in
EQCHECK_BUDGET_S ?= 1800
LAST_LAYOUT := $(BUILD)/place/$(TOP)
comma := ,
space := $(subst ,, )

# The job reads the pads' logic from its own small Liberty in place of the kit's pad library
EQCHECK_LIBS := $(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS)) $(CURDIR)/tools/eqcheck/pads.lib

.PHONY: equivalence

# Stages of the flow's own synthesis guide the proof. They come from a second run of tools/synth.tcl
# with the same inputs, whose netlist must equal the flow's byte for byte.
$(EQCHECK_IN)/stages/ladder.txt: $(NETLIST) tools/eqcheck/stages.tcl
	@rm -rf $(EQCHECK_IN)/stages $(EQCHECK_DIR)/synth
	@mkdir -p $(EQCHECK_IN)/stages $(EQCHECK_DIR)/synth
	@THREADS=$(THREADS) TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FILE) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_KEEP_CELLS="$(SYNTH_KEEP_CELLS)" CLOCK_GATE=$(CLOCK_GATE) REPORTS=$(EQCHECK_DIR)/synth \
	NETLIST=$(EQCHECK_DIR)/synth/$(TOP).v STAGES=$(EQCHECK_IN)/stages \
	$(SYNTHESIS) tools/eqcheck/stages.tcl > $(EQCHECK_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/synth/synth.log; exit 1; }
	@cmp -s $(EQCHECK_DIR)/synth/$(TOP).v $(NETLIST) \
	  || { echo "eqcheck: the run that wrote the stages gave another netlist than $(NETLIST)"; exit 1; }
	@test -s $@ || { echo "eqcheck: synthesis wrote no stages"; exit 1; }

# Reference: the RTL as word-level cells, with the pads, cells and macros that it instantiates
$(EQCHECK_IN)/reference.v: $(RTL_FILES) $(SLOW_LIBS)
	@mkdir -p $(@D)
	@$(SYNTHESIS) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $@.tmp \
	  --findings $(EQCHECK_IN)/findings.txt $(RTL_FILES) > $(EQCHECK_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/reference.log; exit 1; }
	@mv $@.tmp.boxes $@.boxes
	@mv $@.tmp $@

$(EQCHECK_IN)/netlist.v: $(LAST_LAYOUT).odb tools/eqcheck/write_netlist.tcl
	@mkdir -p $(@D)
	@DEF=$(LAST_LAYOUT).def LEFS="$(LEFS)" OUT=$@ \
	$(LAYOUT) -no_splash -exit tools/eqcheck/write_netlist.tcl > $(EQCHECK_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/netlist.log; exit 1; }

$(EQCHECK_DIR)/job.yaml: tools/eqcheck/job.yaml $(EQCHECK_LIBS)
	@mkdir -p $(@D)
	@sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(EQCHECK_LIBS)))|" -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" \
	  -e "s|@THREADS@|$(THREADS)|" $< > $@

# Only exit 0 is a proof: 1 is a difference, and 2 no answer within the budget
equivalence: $(EQCHECK_IN)/stages/ladder.txt $(EQCHECK_IN)/reference.v $(EQCHECK_IN)/netlist.v $(EQCHECK_DIR)/job.yaml
	@cd "$$(realpath $(EQCHECK_DIR))" && rm -f report.json eqcheck.log && \
	$(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; \
	if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi
