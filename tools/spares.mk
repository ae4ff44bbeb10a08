# 100 MHZ LAYOUT WITH SPARE CELLS
# Release 1.2's RTL (the patched copy of $(SCAN_GATE_SRC)) in a layout of its own at 10 ns, through the
# whole flow in $(SPARES) with its settings, stage script and constraints from $(SPARES_DIR). As for
# the grade, the flow runs as a second make of the same stages with its own build folder.
SPARES := $(BUILD)/spares
SPARES_DIR := flow/spares
SPARES_DESIGN := $(SPARES)/design.json
SPARES_CONFIG := signoff/yreka_sfr_spares.toml
SPARES_OUT := $(BUILD)/signoff/yreka_sfr-spares
SPARES_MAKE = $(MAKE) BUILD=$(SPARES) RTL_FILES="$(SCAN_GATE_RTL)" CONSTRAINT_DIR=$(SPARES_DIR)/constraints \
	GRADE_SETTINGS=$(SPARES_DIR)/settings.tcl SPARES_SCRIPT=$(SPARES_DIR)/spares.tcl \
	GRADE_SCRIPTS="$(SPARES_DIR)/settings.tcl $(GRADE_DIR)/clock_groups.tcl" \
	SYNTH_KEEP_CELLS="$(SYNTH_KEEP_CELLS) u_scan_en_gate" CONFIG=$(SPARES_CONFIG)

.PHONY: spares-design spares-synth spares-place spares-route spares-final spares-layout spares-ci signoff-spares

# DESIGN DESCRIPTION
# The patched copy's, with the layout's functional constraints
spares-design: $(SPARES_DESIGN)

$(SPARES_DESIGN): $(SCAN_GATE_SRC)/design.json tools/spares.mk
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; \
	design = json.load(open(sys.argv[1])); \
	design["flow"]["sdc"] = ["$(SPARES_DIR)/constraints/func.sdc"]; \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@.tmp && mv $@.tmp $@

# LAYOUT
spares-synth: $(SCAN_GATE_SRC)/design.json
	@$(SPARES_MAKE) synth
spares-place: $(SCAN_GATE_SRC)/design.json
	@$(SPARES_MAKE) place
spares-route: $(SCAN_GATE_SRC)/design.json
	@$(SPARES_MAKE) route
spares-final: $(SCAN_GATE_SRC)/design.json
	@$(SPARES_MAKE) final
spares-layout: spares-final spares-design

# One stage's database, for experiments: make spares-stage-final
spares-stage-%: $(SCAN_GATE_SRC)/design.json
	@$(SPARES_MAKE) $(SPARES)/$*/$(TOP).odb

# CONTINUOUS INTEGRATION
# The layout's flow through placement, its early sign-off, the patched layout check and the proof of
# its placed netlist
spares-ci: $(SPARES_DESIGN) $(SCAN_GATE_SRC)/design.json
	@$(SPARES_MAKE) place early layout-check equivalence LAYOUT_CHECK=$(SCAN_GATE_SRC)/flow/check_layout.tcl

# SIGN-OFF
# The layout's sign-off and the project's checks of it, with the grade's clock rules
signoff-spares: spares-layout
	status=0; \
	signoff run $(SPARES_CONFIG) $(SIGNOFF_FLAGS) --out $(SPARES_OUT) || status=1; \
	$(MAKE) -k checks scan-enable-query CHECK_STAGE=spares/final SIGNOFF_OUT=$(SPARES_OUT) \
	  CHECKS_OUT=$(SPARES)/checks RESET_RTL="$(SCAN_GATE_RTL)" LAYOUT_CHECK=$(SCAN_GATE_SRC)/flow/check_layout.tcl \
	  CONSTRAINT_DIR=$(SPARES_DIR)/constraints SCAN_CHAINS=$(SPARES)/scan_stitch/scan_chains.txt \
	  CLOCK_CHECK_ENV="$(GRADE_CLOCK_RULES)" || status=1; \
	exit $$status
