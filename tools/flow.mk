BUILD ?= build
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

include flow/config.mk

SYNTHESIS := gatesyn
LAYOUT := laypnr
VIEWER := openroad
SIGNATURE := tools/hooks/signature

LEFS := $(TECH_LEF) $(CELL_LEFS)
NETLIST := $(BUILD)/synth/$(TOP).v
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version | head -1; $(LAYOUT) -version)
LAYOUT_SCRIPTS := flow/settings.tcl flow/pads.tcl flow/load.tcl flow/config.mk $(GRADE_SCRIPTS)

.PHONY: synth floorplan scan_insert pdn place FORCE
FORCE:

# SYNTHESIS
synth: $(NETLIST)

$(BUILD)/synth/inputs.sha: FORCE
	@$(SIGNATURE) $@ tools/synth.tcl flow/config.mk $(RTL_FILES) $(SDC_FILES) \
	  -- $(TOOL_VERSIONS) $(SLOW_LIBS) $(TECH_LEF) $(SYNTH_DONT_USE) $(SYNTH_KEEP_CELLS) $(CLOCK_GATE)

$(NETLIST): $(BUILD)/synth/inputs.sha
	@mkdir -p $(@D)
	@start=$$(date +%s%N); \
	THREADS=$(THREADS) TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FILE) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_KEEP_CELLS="$(SYNTH_KEEP_CELLS)" CLOCK_GATE=$(CLOCK_GATE) REPORTS=$(@D) NETLIST=$@.tmp \
	$(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	! grep "SDC-002" $(@D)/synth.log || { echo "synthesis: a constraint was not read"; exit 1; }; \
	mv $@.tmp $@; \
	echo "synth $$(( ($$(date +%s%N) - start) / 1000000 )) ms" | tee $(@D)/runtime.txt

# LAYOUT STAGES
# Each stage reads the checkpoint of the one before and writes its own database and DEF into a
# folder of its own, and the placed design goes to place/. A stage runs again only when the
# content of its script, settings or input has changed.
define layout_stage
$(BUILD)/$(3)/inputs.sha: FORCE $(2)
	@$(SIGNATURE) $$@ $(or $(4),flow/$(1).tcl) $(LAYOUT_SCRIPTS) $(2) $(SDC_FILES) -- $(TOOL_VERSIONS) $(THREADS) $(LEFS) $(SLOW_LIBS)

$(BUILD)/$(3)/$(TOP).odb: $(BUILD)/$(3)/inputs.sha
	@mkdir -p $$(@D)
	@start=$$$$(date +%s%N); \
	IN=$(2) OUT=$$(@D) NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) LEFS="$(LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit -log $$(@D)/$(1).log $(or $(4),flow/$(1).tcl) > /dev/null 2>&1 \
	  || { tail -30 $$(@D)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( ($$$$(date +%s%N) - start) / 1000000 )) ms" | tee $$(@D)/runtime.txt
endef

$(eval $(call layout_stage,floorplan,$(NETLIST),floorplan))
$(eval $(call layout_stage,scan_insert,$(BUILD)/floorplan/$(TOP).odb,scan_insert))
$(eval $(call layout_stage,pdn,$(BUILD)/scan_insert/$(TOP).odb,pdn))
$(eval $(call layout_stage,place,$(BUILD)/pdn/$(TOP).odb,global_place))
# The 100 MHz part places its spare cells, and builds its reset and scan-enable trees, in a stage of
# its own between global placement and the scan stitch. The grade has no such stage.
ifneq ($(SPARES_SCRIPT),)
$(eval $(call layout_stage,spares,$(BUILD)/global_place/$(TOP).odb,spares,$(SPARES_SCRIPT)))
STITCH_INPUT := $(BUILD)/spares/$(TOP).odb
else
STITCH_INPUT := $(BUILD)/global_place/$(TOP).odb
endif
$(eval $(call layout_stage,scan_stitch,$(STITCH_INPUT),scan_stitch))
$(eval $(call layout_stage,detail_place,$(BUILD)/scan_stitch/$(TOP).odb,place))

floorplan: $(BUILD)/floorplan/$(TOP).odb
scan_insert: $(BUILD)/scan_insert/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).png

# PICTURE
$(BUILD)/place/$(TOP).png: $(BUILD)/place/$(TOP).odb flow/image.tcl
	@IN=$(BUILD)/place/$(TOP).def LEFS="$(LEFS)" OUT=$@ QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -no_splash -exit flow/image.tcl > $(BUILD)/place/image.log 2>&1 \
	  || { tail -20 $(BUILD)/place/image.log; exit 1; }
