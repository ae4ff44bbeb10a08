# DESIGN
TOP := yreka_sfr
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The 100 MHz part reads the settings of its layout with spare cells after the flow's own, and the
# grade's procedures for the clock tree. The 111 MHz grade names its own constraint folder, whose
# mode files read the ones of flow/constraints, and its own settings.
CONSTRAINT_DIR ?= flow/constraints
SDC_FILE ?= $(CONSTRAINT_DIR)/func.sdc
SDC_FILES = $(sort $(wildcard flow/constraints/*.sdc $(CONSTRAINT_DIR)/*.sdc))
GRADE_SETTINGS ?= flow/spares/settings.tcl
GRADE_SCRIPTS ?= flow/spares/settings.tcl flow/grade_111mhz/clock_groups.tcl
SPARES_SCRIPT ?= flow/spares/spares.tcl
export GRADE_SETTINGS

# KIT
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_FLOW := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# Layout views are the kit's own, the set that sign-off reads as its platform LEF, so that the
# grid's DEF names via rules that sign-off knows
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_io/lef/sg13g2_io.lef \
	$(KIT_FLOW)/lef/bondpad_70x70.lef \
	$(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)

# The cells come first, since the first Liberty sets the units
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)

# SYNTHESIS
# Pads are placed by the floorplan, scan flops by the scan stage. Flops without Q_N have no scan twin
# with the same pins.
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbpq_* sg13g2_sighold sg13g2_lgcp_1
SYNTH_KEEP_CELLS := u_pad_* *.u_cell u_scan_en_gate
CLOCK_GATE := sg13g2_slgcp_1

# LAYOUT
THREADS ?= 4
