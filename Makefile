# Straiten-NC build and check targets

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := port_canceller straiten_nc

.PHONY: all ci model-test cases bench mutants early clean
all: ci

include flow/flow.mk

# MODEL AND CASES
model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) tests/gen_cases.py

# SIGN-OFF, FUNCTION GROUP
bench:
	for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml --only mutants --out build/signoff/$$level.mutants || exit 1; \
	done

# CONTINUOUS INTEGRATION
ci: model-test bench

clean:
	rm -rf build/*
