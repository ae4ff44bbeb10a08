# SCAN ENABLE QUALIFIER, A FUNCTIONAL ECO ON THE ROUTED RELEASE 1.1 DATABASE
# The patches of eco/ are applied to a copy of the sources under $(SCAN_GATE)/src, which is
# synthesized again for sign-off's equivalence. The layout starts from the routed release and sign-off's
# parasitics of it, so the base sign-off must have run first.
SCAN_GATE := $(BUILD)/scan_gate
SCAN_GATE_SRC := $(SCAN_GATE)/src
SCAN_GATE_PATCHES := eco/scan_gate_rtl.patch eco/scan_gate_bench.patch eco/scan_gate_layout_check.patch
SCAN_GATE_RTL := $(addprefix $(SCAN_GATE_SRC)/,$(RTL_FILES))
SCAN_GATE_NETLIST := $(SCAN_GATE)/synth/$(TOP).v
SCAN_GATE_CONFIG := signoff/yreka_sfr_scan_gate.toml
SCAN_GATE_OUT := $(BUILD)/signoff/yreka_sfr-scan_gate
SCAN_GATE_TEST := scan_pulse
SIGNOFF_PARASITICS := $(SIGNOFF_OUT)/parasitics

.PHONY: scan-gate-src scan-gate-synth scan-gate-layout scan-gate-bench

# PATCHED COPY
# The copy's design description lists the patched sources and adds the new bench run.
scan-gate-src: $(SCAN_GATE_SRC)/design.json

$(SCAN_GATE_SRC)/inputs.sha: FORCE
	@$(SIGNATURE) $@ $(SCAN_GATE_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*) $(wildcard flow/*.tcl)

$(SCAN_GATE_SRC)/design.json: $(SCAN_GATE_SRC)/inputs.sha
	@rm -rf $(SCAN_GATE_SRC)/rtl $(SCAN_GATE_SRC)/tb $(SCAN_GATE_SRC)/flow
	@mkdir -p $(SCAN_GATE_SRC)
	@cp -r rtl tb flow $(SCAN_GATE_SRC)/
	@for patch in $(SCAN_GATE_PATCHES); do \
	  patch -s -p1 -d $(SCAN_GATE_SRC) < $$patch || { echo "scan gate: $$patch does not apply"; exit 1; }; \
	done
	@python3 -c 'import json, sys; \
	design = json.load(open("design.json")); src = sys.argv[1]; \
	design["files"] = [src + "/" + name for name in design["files"]]; \
	design["bench"]["files"] = [src + "/" + name for name in design["bench"]["files"]]; \
	design["bench"]["inc"] = [src + "/" + name for name in design["bench"]["inc"]]; \
	design["bench"]["plusargs"].append("+test=$(SCAN_GATE_TEST)"); \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $(SCAN_GATE_SRC) $@.tmp && mv $@.tmp $@

# SYNTHESIS OF THE PATCHED RTL
scan-gate-synth: $(SCAN_GATE_NETLIST)

$(SCAN_GATE)/synth/inputs.sha: FORCE $(SCAN_GATE_SRC)/design.json
	@$(SIGNATURE) $@ tools/synth.tcl flow/config.mk $(SCAN_GATE_RTL) $(SDC_FILES) \
	  -- $(TOOL_VERSIONS) $(SLOW_LIBS) $(TECH_LEF) $(SYNTH_DONT_USE) $(SYNTH_KEEP_CELLS) u_scan_en_gate $(CLOCK_GATE)

$(SCAN_GATE_NETLIST): $(SCAN_GATE)/synth/inputs.sha
	@mkdir -p $(@D)
	@THREADS=$(THREADS) TOP=$(TOP) RTL_FILES="$(SCAN_GATE_RTL)" SDC_FILE=$(SDC_FILE) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_KEEP_CELLS="$(SYNTH_KEEP_CELLS) u_scan_en_gate" CLOCK_GATE=$(CLOCK_GATE) REPORTS=$(@D) NETLIST=$@.tmp \
	$(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@! grep "SDC-002" $(@D)/synth.log || { echo "synthesis: a constraint was not read"; exit 1; }
	@mv $@.tmp $@

# ECO STAGES
# The first session places, joins and routes the gate at the slow corner, the second times hold at
# the fast one. Both leave every other cell where it was.
define scan_gate_stage
$(SCAN_GATE)/$(1)/inputs.sha: FORCE $(2)
	@$$(SIGNATURE) $$@ eco/scan_gate.tcl $(BACKEND_SCRIPTS) $(2) $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
	  $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef $(SDC_FILES) \
	  -- $(TOOL_VERSIONS) $(THREADS) $(LEFS) $(SLOW_LIBS) $(FAST_LIBS) corners $(3)

$(SCAN_GATE)/$(1)/$(TOP).odb: $(SCAN_GATE)/$(1)/inputs.sha
	@mkdir -p $$(@D)
	@start=$$$$(date +%s%N); \
	IN=$(2) OUT=$$(@D) CORNERS="$(3)" SDC_FILE=$(SDC_FILE) LEFS="$(LEFS)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit -log $$(@D)/scan_gate.log eco/scan_gate.tcl > /dev/null 2>&1 \
	  || { tail -30 $$(@D)/scan_gate.log; exit 1; }; \
	echo "scan gate $(1) $$$$(( ($$$$(date +%s%N) - start) / 1000000 )) ms" | tee $$(@D)/runtime.txt
endef

$(eval $(call scan_gate_stage,eco,$(BUILD)/final/$(TOP).odb,slow))
$(eval $(call scan_gate_stage,eco_hold,$(SCAN_GATE)/eco/$(TOP).odb,fast))

# The release's own last stage writes the netlist, parasitics and reports of the changed layout
$(SCAN_GATE)/final/inputs.sha: FORCE $(SCAN_GATE)/eco_hold/$(TOP).odb
	@$(SIGNATURE) $@ flow/final.tcl $(BACKEND_SCRIPTS) $(SCAN_GATE)/eco_hold/$(TOP).odb $(SDC_FILES) \
	  -- $(TOOL_VERSIONS) $(THREADS) $(LEFS) $(SLOW_LIBS) $(FAST_LIBS) corners slow

$(SCAN_GATE)/final/$(TOP).odb: $(SCAN_GATE)/final/inputs.sha
	@mkdir -p $(@D)
	@start=$$(date +%s%N); \
	IN=$(SCAN_GATE)/eco_hold/$(TOP).odb OUT=$(@D) CORNERS=slow SDC_FILE=$(SDC_FILE) LEFS="$(LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
	FAST_LIBS="$(FAST_LIBS)" PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(@D)/final.log flow/final.tcl > /dev/null 2>&1 \
	  || { tail -30 $(@D)/final.log; exit 1; }; \
	echo "scan gate final $$(( ($$(date +%s%N) - start) / 1000000 )) ms" | tee $(@D)/runtime.txt

$(SCAN_GATE)/final/sealring.gds: $(SCAN_GATE)/final/$(TOP).odb
	@die=$$(cat $(SCAN_GATE)/final/die.txt); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_TECH) $(KLAYOUT) -n sg13g2 -zz \
	  -rd width=$${die% *} -rd height=$${die#* } -rd output=$@ \
	  -r $(KIT_TECH)/tech/scripts/sealring.py > $(SCAN_GATE)/final/sealring.log 2>&1 \
	  || { tail -20 $(SCAN_GATE)/final/sealring.log; exit 1; }

$(SCAN_GATE)/final/$(TOP).gds: $(SCAN_GATE)/final/$(TOP).odb $(SCAN_GATE)/final/sealring.gds flow/gds_merge.py
	@start=$$(date +%s%N); \
	DEF=$(SCAN_GATE)/final/$(TOP).def LEFS="$(LEFS)" GDS_FILES="$(GDS_FILES)" SEAL=$(SCAN_GATE)/final/sealring.gds \
	KEEPOUT="$$(cat $(SCAN_GATE)/final/keepout.txt)" \
	MAP=$(KIT_TECH)/tech/sg13g2.map TOP=$(TOP) OUT=$@ \
	$(PYTHON_EXE) flow/gds_merge.py > $(SCAN_GATE)/final/gds.log 2>&1 || { tail -20 $(SCAN_GATE)/final/gds.log; exit 1; }; \
	echo "gds $$(( ($$(date +%s%N) - start) / 1000000 )) ms" | tee $(SCAN_GATE)/final/runtime_gds.txt

scan-gate-layout: $(SCAN_GATE)/final/$(TOP).gds $(SCAN_GATE)/final/$(TOP).png $(SCAN_GATE_NETLIST)

# BENCH OF THE PATCHED COPY, IN CI
scan-gate-bench: $(SCAN_GATE_SRC)/design.json
	signoff run $(SCAN_GATE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/scan_gate_bench
