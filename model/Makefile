BUILD ?= /var/cache/yreka/model
PYTHON ?= python3

.PHONY: all reference default extended counterexamples full

all: reference default

reference:
	$(PYTHON) sfr_ref.py --selftest
	$(PYTHON) sfr_ref.py --syndromes

default:
	./check.sh default $(BUILD)

extended:
	./check.sh extended $(BUILD)

counterexamples:
	./check.sh counter $(BUILD)

full: all extended counterexamples
