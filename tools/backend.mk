PYTHON_EXE ?= /opt/eda/bin/python
KLAYOUT := klayout
KIT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
BACKEND_INPUT ?= $(BUILD)/place/$(TOP).odb
BACKEND_SCRIPTS := flow/settings.tcl flow/backend_settings.tcl flow/load_corners.tcl flow/clock_tapers.tcl $(GRADE_SCRIPTS)
CORNERS := slow fast
VIEW_CORNERS := slow typ fast

GDS_FILES := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
	$(KIT_FLOW)/gds/bondpad_70x70.gds $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds)

.PHONY: cts route final

# BACK-END STAGES
# As the layout stages, with the corners' Liberty and the kit's folders in the environment. A stage
# names its script and the corners that it loads: repairs load one corner at a time, the slow one for
# design rules, setup and hold, then the fast one for hold alone.
define backend_stage
$(BUILD)/$(1)/inputs.sha: FORCE $(2)
	@$(SIGNATURE) $$@ flow/$(3).tcl $(BACKEND_SCRIPTS) $(2) $(SDC_FILES) -- $(TOOL_VERSIONS) $(THREADS) $(LEFS) $(SLOW_LIBS) $(FAST_LIBS) corners $(4)

$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha
	@mkdir -p $$(@D)
	@start=$$$$(date +%s%N); \
	IN=$(2) OUT=$$(@D) CORNERS="$(4)" SDC_FILE=$(SDC_FILE) LEFS="$(LEFS)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit -log $$(@D)/$(1).log flow/$(3).tcl > /dev/null 2>&1 \
	  || { tail -30 $$(@D)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( ($$$$(date +%s%N) - start) / 1000000 )) ms" | tee $$(@D)/runtime.txt
endef

$(eval $(call backend_stage,cts,$(BACKEND_INPUT),cts,slow fast))
$(eval $(call backend_stage,cts_repair,$(BUILD)/cts/$(TOP).odb,cts_repair,slow))
$(eval $(call backend_stage,cts_hold,$(BUILD)/cts_repair/$(TOP).odb,cts_repair,fast))
$(eval $(call backend_stage,global_route,$(BUILD)/cts_hold/$(TOP).odb,global_route,slow))
$(eval $(call backend_stage,detail_route,$(BUILD)/global_route/$(TOP).odb,detail_route,slow))
$(eval $(call backend_stage,eco,$(BUILD)/detail_route/$(TOP).odb,eco,slow))
$(eval $(call backend_stage,eco_hold,$(BUILD)/eco/$(TOP).odb,eco,fast))
$(eval $(call backend_stage,clock_skew,$(BUILD)/eco_hold/$(TOP).odb,clock_skew,slow))
$(eval $(call backend_stage,final,$(BUILD)/clock_skew/$(TOP).odb,final,slow))

cts: $(BUILD)/cts_hold/$(TOP).odb
route: $(BUILD)/detail_route/$(TOP).png
final: $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).png

# PICTURES
$(BUILD)/%/$(TOP).png: $(BUILD)/%/$(TOP).odb flow/image.tcl
	@IN=$(BUILD)/$*/$(TOP).def LEFS="$(LEFS)" OUT=$@ QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -no_splash -exit flow/image.tcl > $(BUILD)/$*/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/image.log; exit 1; }

# GDS
# Metal fill in tiles and the merge of the kit's layouts run in KLayout, the seal ring from the kit's
# own script.
$(BUILD)/final/sealring.gds: $(BUILD)/final/$(TOP).odb
	@die=$$(cat $(BUILD)/final/die.txt); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_TECH) $(KLAYOUT) -n sg13g2 -zz \
	  -rd width=$${die% *} -rd height=$${die#* } -rd output=$@ \
	  -r $(KIT_TECH)/tech/scripts/sealring.py > $(BUILD)/final/sealring.log 2>&1 \
	  || { tail -20 $(BUILD)/final/sealring.log; exit 1; }

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb $(BUILD)/final/sealring.gds flow/gds_merge.py
	@start=$$(date +%s%N); \
	DEF=$(BUILD)/final/$(TOP).def LEFS="$(LEFS)" GDS_FILES="$(GDS_FILES)" SEAL=$(BUILD)/final/sealring.gds \
	KEEPOUT="$$(cat $(BUILD)/final/keepout.txt)" \
	MAP=$(KIT_TECH)/tech/sg13g2.map TOP=$(TOP) OUT=$@ \
	$(PYTHON_EXE) flow/gds_merge.py > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }; \
	echo "gds $$(( ($$(date +%s%N) - start) / 1000000 )) ms" | tee $(BUILD)/final/runtime_gds.txt

# HAND-OFF VIEWS
# The views of one layout, VIEW_SOURCE, into VIEWS. Each corner's Liberty is written in a session of
# its own, because with several corners loaded the fast view takes the slow clock-to-output. The
# typical view reads the nominal extraction.
VIEWS ?= $(BUILD)/views
VIEW_SOURCE ?= $(BUILD)/final
VIEW_MODES := func scan bist
.PHONY: view-files
view-files: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_physical.v \
	$(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(c).lib $(VIEWS)/$(TOP)_$(c).spef) \
	$(foreach m,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(m).sdc) $(VIEWS)/$(TOP).gds

$(VIEWS)/$(TOP).gds: $(VIEW_SOURCE)/$(TOP).gds
	@mkdir -p $(@D) && cp $< $@

$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: $(VIEW_SOURCE)/$(TOP).odb flow/views.tcl
	@mkdir -p $(@D)
	@IN=$(VIEW_SOURCE)/$(TOP).odb SPEF=$(VIEW_SOURCE)/$(TOP)_$*.spef CORNER=$* VIEW=corner OUT=$(@D) \
	SDC_FILE=$(SDC_FILE) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" TYP_LIBS="$(TYP_LIBS)" \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(@D)/views_$*.log flow/views.tcl > /dev/null 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_physical.v &: $(VIEW_SOURCE)/$(TOP).odb flow/views.tcl
	@mkdir -p $(@D)
	@IN=$(VIEW_SOURCE)/$(TOP).odb VIEW=design OUT=$(@D) SDC_FILE=$(SDC_FILE) SLOW_LIBS="$(SLOW_LIBS)" \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(@D)/views_design.log flow/views.tcl > /dev/null 2>&1 \
	  || { tail -20 $(@D)/views_design.log; exit 1; }

$(VIEWS)/$(TOP)_%.sdc: $(VIEW_SOURCE)/$(TOP).odb flow/views.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	@IN=$(VIEW_SOURCE)/$(TOP).odb VIEW=mode MODE=$* OUT=$(@D) SDC_FILE=$(CONSTRAINT_DIR)/$*.sdc SLOW_LIBS="$(SLOW_LIBS)" \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(@D)/views_$*_sdc.log flow/views.tcl > /dev/null 2>&1 \
	  || { tail -20 $(@D)/views_$*_sdc.log; exit 1; }
