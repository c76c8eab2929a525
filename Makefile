# Wexford-MTE build

SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 4

-include mk/*.mk

.PHONY: help lock test-model ci signoff

help:
	@echo "make lock          compare the locked limits with the project's copies"
	@echo "make test-model    unit tests of the reference model"
	@echo "make model         protocol models (rumur, outside CI)"
	@echo "make bench-top     top-level testbench runs"
	@echo "make bench-lane    lane testbench runs"
	@echo "make ci            what CI runs"
	@echo "make signoff       every level from a clean checkout to GDS, then sign-off"

# Compare the locked limits
lock:
	$(SIGNOFF) lock

# Run the reference model's unit tests
test-model:
	$(PYTHON) -m pytest -q tests/model

# Run what CI runs
ci:
	bash .ci/run

# Build every level to GDS and sign it off, then run the project's own checks
SIGNOFF_STEPS = lane-signoff top-signoff flat-timing clock-report gray-report idle-power tm2-spacing antenna-strict utilization \
  reset-sim scan-sim serdes-timing

signoff:
	@MAKE="$(MAKE)" scripts/run_steps.sh signoff $(SIGNOFF_STEPS)
