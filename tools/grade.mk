# 111 MHZ SPEED GRADE
# Release 1.2's RTL (the patched copy of $(SCAN_GATE_SRC)) in a layout of its own, through the whole
# flow in $(GRADE) with the grade's constraints and settings from $(GRADE_DIR). The flow runs as a
# second make of the same stages with the grade's folder as its build folder, so that release 1.1's
# stages and their inputs stay as they are.
GRADE := $(BUILD)/grade_111mhz
GRADE_DIR := flow/grade_111mhz
GRADE_PERIOD := 9
GRADE_DESIGN := $(GRADE)/design.json
GRADE_CONFIG := signoff/yreka_sfr_111mhz.toml
GRADE_OUT := $(BUILD)/signoff/yreka_sfr_111mhz
GRADE_VIEWS := $(BUILD)/views_111mhz
GRADE_MAKE = $(MAKE) BUILD=$(GRADE) RTL_FILES="$(SCAN_GATE_RTL)" CONSTRAINT_DIR=$(GRADE_DIR)/constraints \
	GRADE_SETTINGS=$(GRADE_DIR)/settings.tcl GRADE_SCRIPTS="$(wildcard $(GRADE_DIR)/*.tcl)" \
	SYNTH_KEEP_CELLS="$(SYNTH_KEEP_CELLS) u_scan_en_gate" CONFIG=$(GRADE_CONFIG)

.PHONY: grade-design grade-synth grade-place grade-route grade-final grade-layout

# DESIGN DESCRIPTION
# The patched copy's, with clk_core at the grade's period, which every bench run then takes, and the
# grade's functional constraints
grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(SCAN_GATE_SRC)/design.json tools/grade.mk
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; \
	design = json.load(open(sys.argv[1])); \
	clock = [c for c in design["clocks"] if c["port"] == "clk_core_i"][0]; \
	clock["period_ns"] = clock["target_ns"] = $(GRADE_PERIOD); \
	design["flow"]["sdc"] = ["$(GRADE_DIR)/constraints/func.sdc"]; \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@.tmp && mv $@.tmp $@

# LAYOUT
grade-synth: $(SCAN_GATE_SRC)/design.json
	@$(GRADE_MAKE) synth
grade-place: $(SCAN_GATE_SRC)/design.json
	@$(GRADE_MAKE) place
grade-route: $(SCAN_GATE_SRC)/design.json
	@$(GRADE_MAKE) route
grade-final: $(SCAN_GATE_SRC)/design.json
	@$(GRADE_MAKE) final
grade-layout: grade-final grade-design
