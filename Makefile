BUILD ?= build
CONFIG := signoff/yreka_sfr.toml
SHELL := /bin/bash

.PHONY: all ci bench early layout-check model signoff views picture ir-maps prescale-proof table-read-proof clean

all: place

include tools/flow.mk
include tools/backend.mk
include tools/eqcheck.mk
include tools/checks.mk

# CONTINUOUS INTEGRATION
ci: bench place early layout-check eqcheck

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

early: place
	signoff run $(CONFIG) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff/early

layout-check: place
	set -o pipefail; DEF=$(BUILD)/place/$(TOP).def LEFS="$(LEFS)" \
	  openroad -exit -no_init -no_splash -threads 4 flow/check_layout.tcl | tee $(BUILD)/place/check_layout.log

# README PICTURE
# Generated: a reduced copy of the layout stage's own image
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
# The sign-off command runs first, since the supply and IR checks read its current files and figures.
# Both always run, and the target fails if either did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which CI cannot do.
SIGNOFF_FLAGS ?=
signoff: final views
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/yreka_sfr || status=1; \
	$(MAKE) -k checks prescale-proof table-read-proof || status=1; \
	exit $$status

# MUTANT PROOFS
# Two mutants survive the bench. An inverted bit of a port policer's free-running prescaler is proved
# equal to the design at every output from reset. With the table macro's BIST read enable stuck at 1,
# its output register takes a write-through word after each BIST write, and the proof shows that no
# register reads the output at such a time in functional use.
prescale-proof:
	PRESCALE_DIR=$(BUILD)/checks/prescale_equivalence checks/prescale_equivalence/run.sh

table-read-proof:
	TABLE_READ_DIR=$(BUILD)/checks/table_read_equivalence checks/table_read_equivalence/run.sh

clean:
	rm -rf $(BUILD)/*
