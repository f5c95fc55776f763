# Variant and seed for the flow targets
VARIANT ?= compute
SEED ?= 1

BUILD := build
PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: test model release lint clean

# CI CHECKS
test:
	$(PYTHON) scripts/run_checks.py tests/ci_checks.txt tests/known_misses.txt $(BUILD)/checks $(CHECK_JOBS)

CHECK_JOBS ?= 6

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
