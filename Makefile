BUILD ?= build
CONFIG := signoff/yreka_sfr.toml
SHELL := /bin/bash

.PHONY: all ci bench early layout-check model signoff signoff-100mhz views picture ir-maps prescale-proof \
	table-read-proof scan-enable-query clean

all: place

include tools/flow.mk
include tools/backend.mk
include tools/equivalence.mk
include tools/checks.mk
include tools/grade.mk

# CONTINUOUS INTEGRATION
ci: bench route-bench place early layout-check equivalence grade-ci

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

early: place
	signoff run $(CONFIG) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff/early

layout-check: place
	set -o pipefail; DEF=$(BUILD)/place/$(TOP).def LEFS="$(LEFS)" \
	  openroad -exit -no_init -no_splash -threads 4 $(LAYOUT_CHECK) | tee $(BUILD)/place/check_layout.log

# README PICTURE
# Generated: a reduced copy of the 100 MHz layout's own image
picture: $(BUILD)/final/$(TOP).png
	convert $< -resize 600x600 -strip doc/images/$(TOP).png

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
# The 100 MHz part, its hand-off views and then the 111 MHz grade, each in its own folder. The
# sign-off command runs ahead of the project's checks of each layout, since the supply and IR checks
# read its current files and figures. All of them always run, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which CI cannot do.
SIGNOFF_FLAGS ?=
signoff:
	status=0; \
	$(MAKE) signoff-100mhz || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) signoff-grade || status=1; \
	exit $$status

# The 100 MHz part, with the grade's clock rules
signoff-100mhz: final
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/yreka_sfr || status=1; \
	$(MAKE) -k checks prescale-proof table-read-proof scan-enable-query CLOCK_CHECK_ENV="$(GRADE_CLOCK_RULES)" \
	  || status=1; \
	exit $$status

# HAND-OFF VIEWS
views: grade-views
	@$(MAKE) view-files VIEWS=$(BUILD)/views VIEW_SOURCE=$(BUILD)/final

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
scan-enable-query:
	SCAN_GATE_DIR=$(BUILD)/checks/scan_enable_gate checks/scan_enable_gate/run.sh

clean:
	rm -rf $(BUILD)/*
