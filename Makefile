# Variant and seed for the flow targets
# The committed seed of each image is the one that the release judges and
# packs, and every flow target takes it unless SEED is given.
VARIANT ?= compute
COMMITTED_SEED_compute := 1
COMMITTED_SEED_service := 1
SEED ?= $(COMMITTED_SEED_$(VARIANT))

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
