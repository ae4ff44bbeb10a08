BUILD ?= build
CONFIG := signoff/yreka_sfr.toml
SHELL := /bin/bash

.PHONY: all ci bench early layout-check model signoff signoff-release-1.2 signoff-base signoff-scan-gate views \
	views-release-1.2 def-compare picture ir-maps prescale-proof table-read-proof scan-enable-query scan-gate-picture clean

all: place

include tools/flow.mk
include tools/backend.mk
include tools/equivalence.mk
include tools/checks.mk
include tools/scan_gate.mk
include tools/grade.mk
include tools/spares.mk
include tools/quarantine.mk

# CONTINUOUS INTEGRATION
ci: bench scan-gate-bench quarantine-bench place early layout-check equivalence grade-ci spares-ci

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

early: place
	signoff run $(CONFIG) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff/early

layout-check: place
	set -o pipefail; DEF=$(BUILD)/place/$(TOP).def LEFS="$(LEFS)" \
	  openroad -exit -no_init -no_splash -threads 4 $(LAYOUT_CHECK) | tee $(BUILD)/place/check_layout.log

# README PICTURE
# Generated: a reduced copy of the hand-off layout's own image
picture: $(QSTATUS)/final/$(TOP).png
	convert $< -resize 600x600 -strip doc/images/$(TOP).png

# ECO PICTURE
# Generated: the scan-enable gate at the west core edge between its two pads, 110 by 130 um
scan-gate-picture: $(SCAN_GATE)/final/$(TOP).odb
	IN=$(SCAN_GATE)/final/$(TOP).def LEFS="$(LEFS)" OUT=doc/images/scan_gate.png AREA="330 1300 440 1430" RESOLUTION=0.1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(SCAN_GATE)/final/image_gate.log 2>&1

# IR DROP PICTURES
# Generated: one picture of each rail's static drop, from the voltage files of the last whole sign-off
ir-maps:
	for net in VDD VSS; do \
	  python3 flow/ir_map.py $(SIGNOFF_OUT)/ir/$$net.voltage.csv $$net doc/images/ir_$$net.png || exit 1; \
	done

# PROTOCOL MODELS, OUTSIDE CI
model:
	$(MAKE) -C model

# FULL SIGN-OFF, OUTSIDE CI
# Release 1.4: the layout with spare cells is signed off first, since the change reads its sign-off
# parasitics, then the change, whose layout gives the 100 MHz views, and last the 111 MHz grade, each
# with its own folder. The sign-off
# command runs ahead of the project's checks of each layout, since the supply and IR checks read its
# current files and figures. All of them always run, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which CI cannot do.
SIGNOFF_FLAGS ?=
signoff:
	status=0; \
	$(MAKE) signoff-spares || status=1; \
	$(MAKE) signoff-quarantine || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) signoff-grade || status=1; \
	$(MAKE) def-compare || status=1; \
	exit $$status

# Release 1.1 and its ECO (release 1.2), the earlier 100 MHz hand-off, in the same way
signoff-release-1.2:
	status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) signoff-scan-gate || status=1; \
	exit $$status

signoff-base: final
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/yreka_sfr || status=1; \
	$(MAKE) -k checks prescale-proof table-read-proof || status=1; \
	exit $$status

signoff-scan-gate: scan-gate-layout views-release-1.2
	status=0; \
	signoff run $(SCAN_GATE_CONFIG) $(SIGNOFF_FLAGS) --out $(SCAN_GATE_OUT) || status=1; \
	$(MAKE) -k checks scan-enable-query CHECK_STAGE=scan_gate/final SIGNOFF_OUT=$(SCAN_GATE_OUT) \
	  CHECKS_OUT=$(SCAN_GATE)/checks RESET_RTL="$(SCAN_GATE_RTL)" LAYOUT_CHECK=$(SCAN_GATE_SRC)/flow/check_layout.tcl \
	  || status=1; \
	exit $$status

# EARLIER LAYOUTS, BYTE FOR BYTE
# Release 1.1's DEF, the ECO's from release 1.1's sign-off parasitics, and the grade's, against the
# digests of run S11 (runs/s11_def.sha256)
def-compare: final
	signoff run $(CONFIG) --only parasitics --out $(BUILD)/signoff/yreka_sfr
	$(MAKE) $(SCAN_GATE)/final/$(TOP).odb
	$(MAKE) grade-stage-final
	cd $(BUILD) && sha256sum -c $(CURDIR)/runs/s11_def.sha256

# HAND-OFF VIEWS
# The 100 MHz part's from the change's layout, and the grade's
views: grade-views
	@$(MAKE) view-files VIEWS=$(BUILD)/views VIEW_SOURCE=$(QSTATUS)/final CONSTRAINT_DIR=$(SPARES_DIR)/constraints \
	  GRADE_SETTINGS=$(SPARES_DIR)/settings.tcl

# Release 1.2's, the earlier 100 MHz hand-off
views-release-1.2:
	@$(MAKE) view-files VIEWS=$(BUILD)/views_release_1.2 VIEW_SOURCE=$(SCAN_GATE)/final

# MUTANT PROOFS
# Two mutants survive the bench. An inverted bit of a port policer's free-running prescaler is proved
# equal to the design at every output from reset. With the table macro's BIST read enable stuck at 1,
# its output register takes a write-through word after each BIST write, and the proof shows that no
# register reads the output at such a time in functional use.
prescale-proof:
	PRESCALE_DIR=$(BUILD)/checks/prescale_equivalence checks/prescale_equivalence/run.sh

table-read-proof:
	TABLE_READ_DIR=$(BUILD)/checks/table_read_equivalence checks/table_read_equivalence/run.sh

# SCAN ENABLE OF THE CORE
# The core's scan enable must be the AND of the scan_en and test_mode pad outputs, which the
# table-read proof above takes for granted when it holds scan enable low outside test mode.
scan-enable-query: $(SCAN_GATE_SRC)/design.json
	SCAN_GATE_RTL=$(SCAN_GATE_SRC)/rtl SCAN_GATE_DIR=$(SCAN_GATE)/checks/scan_enable_gate checks/scan_enable_gate/run.sh

clean:
	rm -rf $(BUILD)/*
