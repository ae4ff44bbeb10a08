# STATUS[11], A METAL-ONLY CHANGE ON THE SPARE-CELL BASE
# The register patch and its bench case are applied, after release 1.2's patches, to a copy of the
# sources under $(QSTATUS_SRC), which is synthesized again for sign-off's equivalence. The layout
# starts from the base's routed database and sign-off's parasitics of it.
QSTATUS := $(BUILD)/quarantine_status
QSTATUS_SRC := $(QSTATUS)/src
QSTATUS_PATCHES := $(SCAN_GATE_PATCHES) eco/quarantine_status_rtl.patch eco/quarantine_status_bench.patch
QSTATUS_RTL := $(addprefix $(QSTATUS_SRC)/,$(RTL_FILES))
QSTATUS_NETLIST := $(QSTATUS)/synth/$(TOP).v
QSTATUS_CONFIG := signoff/yreka_sfr_quarantine_status.toml
QSTATUS_OUT := $(BUILD)/signoff/yreka_sfr-quarantine_status
# The bench takes at most twelve runs: the copy runs the main eleven and the new case, and scan_pulse
# stays with the base's configuration, whose scan logic the change leaves as it is
QSTATUS_TESTS := quarantine_status

.PHONY: quarantine-src quarantine-synth quarantine-bench

# PATCHED COPY
quarantine-src: $(QSTATUS_SRC)/design.json

$(QSTATUS_SRC)/inputs.sha: FORCE
	@$(SIGNATURE) $@ $(QSTATUS_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*) $(wildcard flow/*.tcl)

$(QSTATUS_SRC)/design.json: $(QSTATUS_SRC)/inputs.sha
	@rm -rf $(QSTATUS_SRC)/rtl $(QSTATUS_SRC)/tb $(QSTATUS_SRC)/flow
	@mkdir -p $(QSTATUS_SRC)
	@cp -r rtl tb flow $(QSTATUS_SRC)/
	@for patch in $(QSTATUS_PATCHES); do \
	  patch -s -p1 -d $(QSTATUS_SRC) < $$patch || { echo "quarantine status: $$patch does not apply"; exit 1; }; \
	done
	@python3 -c 'import json, sys; \
	design = json.load(open("design.json")); src = sys.argv[1]; \
	design["files"] = [src + "/" + name for name in design["files"]]; \
	design["bench"]["files"] = [src + "/" + name for name in design["bench"]["files"]]; \
	design["bench"]["inc"] = [src + "/" + name for name in design["bench"]["inc"]]; \
	design["bench"]["plusargs"] += ["+test=" + name for name in sys.argv[3].split()]; \
	design["flow"]["sdc"] = ["$(SPARES_DIR)/constraints/func.sdc"]; \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $(QSTATUS_SRC) $@.tmp "$(QSTATUS_TESTS)" && mv $@.tmp $@

# SYNTHESIS OF THE PATCHED RTL
quarantine-synth: $(QSTATUS_NETLIST)

$(QSTATUS)/synth/inputs.sha: FORCE $(QSTATUS_SRC)/design.json
	@$(SIGNATURE) $@ tools/synth.tcl flow/config.mk $(QSTATUS_RTL) $(SDC_FILES) \
	  -- $(TOOL_VERSIONS) $(SLOW_LIBS) $(TECH_LEF) $(SYNTH_DONT_USE) $(SYNTH_KEEP_CELLS) u_scan_en_gate $(CLOCK_GATE)

$(QSTATUS_NETLIST): $(QSTATUS)/synth/inputs.sha
	@mkdir -p $(@D)
	@THREADS=$(THREADS) TOP=$(TOP) RTL_FILES="$(QSTATUS_RTL)" SDC_FILE=$(SDC_FILE) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_KEEP_CELLS="$(SYNTH_KEEP_CELLS) u_scan_en_gate" CLOCK_GATE=$(CLOCK_GATE) REPORTS=$(@D) NETLIST=$@.tmp \
	$(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@! grep "SDC-002" $(@D)/synth.log || { echo "synthesis: a constraint was not read"; exit 1; }
	@mv $@.tmp $@

# BENCH OF THE PATCHED COPY, IN CI
quarantine-bench: $(QSTATUS_SRC)/design.json
	signoff run $(QSTATUS_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/quarantine_bench

# THE NEW CASE ON A ROUTED NETLIST
# Zero-delay, as the netlist BIST runs. The case must fail on the base's routed netlist, which has
# release 1.2's register unit, and pass on the change's.
QSTATUS_CASE_OUT := $(QSTATUS)/checks
.PHONY: quarantine-case-base quarantine-case-change
quarantine-case-base: $(QSTATUS_SRC)/design.json
	@$(MAKE) -s quarantine-case CASE_NETLIST=$(SPARES)/final/$(TOP).v CASE_EXPECT=FAIL CASE_NAME=base
quarantine-case-change: $(QSTATUS_SRC)/design.json
	@$(MAKE) -s quarantine-case CASE_NETLIST=$(QSTATUS)/final/$(TOP).v CASE_EXPECT=PASS CASE_NAME=change

quarantine-case:
	@mkdir -p $(QSTATUS_CASE_OUT)
	@test -r $(CASE_NETLIST) || { echo "quarantine_status on the $(CASE_NAME) netlist: FAIL, cannot read $(CASE_NETLIST)"; exit 1; }
	@log=$(QSTATUS_CASE_OUT)/case_$(CASE_NAME).log; \
	$(SIMULATOR) $(SIM_FLAGS) $(NETLIST_FLAGS) --two-state=random:1 --two-state-module $(TOP) \
	  --top yreka_sfr_tb +incdir+$(QSTATUS_SRC)/tb $(QSTATUS_SRC)/tb/yreka_sfr_tb.sv $(CASE_NETLIST) \
	  +test=quarantine_status +period_ns=$(CHECK_PERIOD) > $$log 2>&1; \
	verdict=$$(grep -v '^poppy: warning' $$log | grep -E '^BENCH (PASS|FAIL)$$' | tail -1); \
	grep -E "^(test |BENCH)" $$log | head -12; \
	test "$$verdict" = "BENCH $(CASE_EXPECT)" \
	  && echo "quarantine_status on the $(CASE_NAME) netlist: $$verdict, as expected" \
	  || { echo "quarantine_status on the $(CASE_NAME) netlist: FAIL, '$$verdict' where BENCH $(CASE_EXPECT) is expected, see $$log"; exit 1; }

# ECO STAGES
# The first session joins the spare gates and routes the new branches at the slow corner, the second
# times the new paths at the fast one. Both read the base's routed database and sign-off's parasitics.
QSTATUS_PARASITICS := $(SPARES_OUT)/parasitics
QSTATUS_BASE := $(SPARES)/final/$(TOP).odb
QSTATUS_SCRIPTS := eco/quarantine_status.tcl eco/branch_route.tcl
QSTATUS_ENV = CONSTRAINT_DIR=$(SPARES_DIR)/constraints GRADE_SETTINGS=$(SPARES_DIR)/settings.tcl
define quarantine_stage
$(QSTATUS)/$(1)/inputs.sha: FORCE $(2)
	@$$(SIGNATURE) $$@ $(QSTATUS_SCRIPTS) $(BACKEND_SCRIPTS) $(SPARES_DIR)/settings.tcl $(GRADE_DIR)/clock_groups.tcl $(2) \
	  $(QSTATUS_PARASITICS)/slow_1p08V_125C.spef $(QSTATUS_PARASITICS)/fast_1p32V_m40C.spef $(SPARES_DIR)/constraints/func.sdc \
	  $(SDC_FILES) -- $(TOOL_VERSIONS) $(THREADS) $(LEFS) $(SLOW_LIBS) $(FAST_LIBS) corners $(3)

$(QSTATUS)/$(1)/$(TOP).odb: $(QSTATUS)/$(1)/inputs.sha
	@mkdir -p $$(@D)
	@start=$$$$(date +%s%N); \
	IN=$(2) OUT=$$(@D) CORNERS="$(3)" SDC_FILE=$(SPARES_DIR)/constraints/func.sdc LEFS="$(LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
	FAST_LIBS="$(FAST_LIBS)" SIGNOFF_PARASITICS=$(QSTATUS_PARASITICS) BASE=$(QSTATUS_BASE) PDK_ROOT=$(PDK_ROOT) \
	FLOW_HOME=$(FLOW_HOME) $(QSTATUS_ENV) \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit -log $$(@D)/quarantine_status.log eco/quarantine_status.tcl > /dev/null 2>&1 \
	  || { tail -30 $$(@D)/quarantine_status.log; exit 1; }; \
	echo "quarantine status $(1) $$$$(( ($$$$(date +%s%N) - start) / 1000000 )) ms" | tee $$(@D)/runtime.txt
endef

$(eval $(call quarantine_stage,eco,$(QSTATUS_BASE),slow))
$(eval $(call quarantine_stage,eco_hold,$(QSTATUS)/eco/$(TOP).odb,fast))

# The base's own last stage writes the netlist, parasitics and reports of the changed layout
$(QSTATUS)/final/inputs.sha: FORCE $(QSTATUS)/eco_hold/$(TOP).odb
	@$(SIGNATURE) $@ flow/final.tcl $(BACKEND_SCRIPTS) $(SPARES_DIR)/settings.tcl $(QSTATUS)/eco_hold/$(TOP).odb \
	  $(SPARES_DIR)/constraints/func.sdc $(SDC_FILES) -- $(TOOL_VERSIONS) $(THREADS) $(LEFS) $(SLOW_LIBS) $(FAST_LIBS) corners slow

$(QSTATUS)/final/$(TOP).odb: $(QSTATUS)/final/inputs.sha
	@mkdir -p $(@D)
	@start=$$(date +%s%N); \
	IN=$(QSTATUS)/eco_hold/$(TOP).odb OUT=$(@D) CORNERS=slow SDC_FILE=$(SPARES_DIR)/constraints/func.sdc LEFS="$(LEFS)" \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) $(QSTATUS_ENV) \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(@D)/final.log flow/final.tcl > /dev/null 2>&1 \
	  || { tail -30 $(@D)/final.log; exit 1; }; \
	echo "quarantine status final $$(( ($$(date +%s%N) - start) / 1000000 )) ms" | tee $(@D)/runtime.txt

$(QSTATUS)/final/sealring.gds: $(QSTATUS)/final/$(TOP).odb
	@die=$$(cat $(QSTATUS)/final/die.txt); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_TECH) $(KLAYOUT) -n sg13g2 -zz \
	  -rd width=$${die% *} -rd height=$${die#* } -rd output=$@ \
	  -r $(KIT_TECH)/tech/scripts/sealring.py > $(QSTATUS)/final/sealring.log 2>&1 \
	  || { tail -20 $(QSTATUS)/final/sealring.log; exit 1; }

$(QSTATUS)/final/$(TOP).gds: $(QSTATUS)/final/$(TOP).odb $(QSTATUS)/final/sealring.gds flow/gds_merge.py
	@start=$$(date +%s%N); \
	DEF=$(QSTATUS)/final/$(TOP).def LEFS="$(LEFS)" GDS_FILES="$(GDS_FILES)" SEAL=$(QSTATUS)/final/sealring.gds \
	KEEPOUT="$$(cat $(QSTATUS)/final/keepout.txt)" \
	MAP=$(KIT_TECH)/tech/sg13g2.map TOP=$(TOP) OUT=$@ \
	$(PYTHON_EXE) flow/gds_merge.py > $(QSTATUS)/final/gds.log 2>&1 || { tail -20 $(QSTATUS)/final/gds.log; exit 1; }; \
	echo "gds $$(( ($$(date +%s%N) - start) / 1000000 )) ms" | tee $(QSTATUS)/final/runtime_gds.txt

.PHONY: quarantine-layout signoff-quarantine quarantine-masks
quarantine-layout: $(QSTATUS)/final/$(TOP).gds $(QSTATUS)/final/$(TOP).png $(QSTATUS_NETLIST)

# MASKS
# The layers that differ between the base's GDS and the change's, shape by shape
quarantine-masks: $(QSTATUS)/final/$(TOP).gds
	$(PYTHON_EXE) eco/mask_compare.py $(SPARES)/final/$(TOP).gds $(QSTATUS)/final/$(TOP).gds $(KIT_TECH)/tech/sg13g2.lyp \
	  | tee $(QSTATUS)/final/masks.txt

# SIGN-OFF
# The change's sign-off, the project's checks of its layout, the new case on both routed netlists
# and the mask comparison
signoff-quarantine: quarantine-layout quarantine-src
	status=0; \
	signoff run $(QSTATUS_CONFIG) $(SIGNOFF_FLAGS) --out $(QSTATUS_OUT) || status=1; \
	$(MAKE) -k checks scan-enable-query quarantine-case-base quarantine-case-change quarantine-masks \
	  CHECK_STAGE=quarantine_status/final SIGNOFF_OUT=$(QSTATUS_OUT) \
	  CHECKS_OUT=$(QSTATUS)/checks RESET_RTL="$(QSTATUS_RTL)" LAYOUT_CHECK=$(SCAN_GATE_SRC)/flow/check_layout.tcl \
	  CONSTRAINT_DIR=$(SPARES_DIR)/constraints SCAN_CHAINS=$(SPARES)/scan_stitch/scan_chains.txt \
	  CLOCK_CHECK_ENV="$(GRADE_CLOCK_RULES)" || status=1; \
	exit $$status
