# 111 MHZ SPEED GRADE
# The RTL in a layout of its own, through the whole flow in $(GRADE) with the grade's constraints and
# settings from $(GRADE_DIR) and without spare cells. The flow runs as a second make of the same stages
# with the grade's folder as its build folder, so that the 100 MHz part's stages stay as they are.
GRADE := $(BUILD)/grade_111mhz
GRADE_DIR := flow/grade_111mhz
GRADE_PERIOD := 9
GRADE_DESIGN := $(GRADE)/design.json
GRADE_CONFIG := signoff/yreka_sfr_111mhz.toml
GRADE_OUT := $(BUILD)/signoff/yreka_sfr_111mhz
GRADE_VIEWS := $(BUILD)/views_111mhz
GRADE_MAKE = $(MAKE) BUILD=$(GRADE) CONSTRAINT_DIR=$(GRADE_DIR)/constraints GRADE_SETTINGS=$(GRADE_DIR)/settings.tcl \
	GRADE_SCRIPTS="$(wildcard $(GRADE_DIR)/*.tcl)" SPARES_SCRIPT= CONFIG=$(GRADE_CONFIG)

.PHONY: grade-design grade-synth grade-place grade-route grade-final grade-layout

# DESIGN DESCRIPTION
# The project's, with clk_core at the grade's period, which every bench run then takes, and the
# grade's functional constraints
grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): design.json tools/grade.mk
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; \
	design = json.load(open(sys.argv[1])); \
	clock = [c for c in design["clocks"] if c["port"] == "clk_core_i"][0]; \
	clock["period_ns"] = clock["target_ns"] = $(GRADE_PERIOD); \
	design["flow"]["sdc"] = ["$(GRADE_DIR)/constraints/func.sdc"]; \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@.tmp && mv $@.tmp $@

# LAYOUT
grade-synth:
	@$(GRADE_MAKE) synth
grade-place:
	@$(GRADE_MAKE) place
grade-route:
	@$(GRADE_MAKE) route
grade-final:
	@$(GRADE_MAKE) final
grade-layout: grade-final grade-design

# One stage's database, for experiments: make grade-stage-final
grade-stage-%:
	@$(GRADE_MAKE) $(GRADE)/$*/$(TOP).odb

# CONTINUOUS INTEGRATION
# The grade's flow through placement, its early sign-off, the layout check and the proof of its placed
# netlist
.PHONY: grade-ci grade-views signoff-grade grade-picture
grade-ci: $(GRADE_DESIGN)
	@$(GRADE_MAKE) place early layout-check equivalence

# VIEWS
# The grade's hand-off views, in a folder of their own beside the 100 MHz part's
grade-views: grade-layout
	@$(MAKE) view-files VIEWS=$(GRADE_VIEWS) VIEW_SOURCE=$(GRADE)/final CONSTRAINT_DIR=$(GRADE_DIR)/constraints

# SIGN-OFF
# The grade's sign-off and the project's checks of its layout, at the grade's period, with the
# grade's clock rules: at most 0.2 ns at every macro clock pin at the slow corner, and no leaf net
# round a macro pair
GRADE_CLOCK_RULES := MACRO_CLOCK_SLEW=0.2 LEAVES_BESIDE_MACROS=1
signoff-grade: grade-layout grade-views
	status=0; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out $(GRADE_OUT) || status=1; \
	$(MAKE) -k checks scan-enable-query CHECK_STAGE=grade_111mhz/final SIGNOFF_OUT=$(GRADE_OUT) \
	  CHECKS_OUT=$(GRADE)/checks \
	  CONSTRAINT_DIR=$(GRADE_DIR)/constraints CHECK_PERIOD=$(GRADE_PERIOD) SCAN_CHAINS=$(GRADE)/scan_stitch/scan_chains.txt \
	  CLOCK_CHECK_ENV="$(GRADE_CLOCK_RULES)" || status=1; \
	exit $$status

# PICTURE
# Generated: a reduced copy of the grade's own layout image
grade-picture: grade-layout
	convert $(GRADE)/final/$(TOP).png -resize 600x600 -strip doc/images/$(TOP)_111mhz.png
