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
