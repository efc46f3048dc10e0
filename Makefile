# Straiten-NC build and check targets

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := port_canceller straiten_nc

.PHONY: all ci model-test cases bench mutants clean
all: ci

include flow/flow.mk
include $(sort $(wildcard mk/*.mk))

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
# The function checks and the partition's flow run side by side.
CI_THREADS ?= 6
PARTITION_RESULTS := build/port_canceller/results/ihp-sg13g2/port_canceller/base
TOP_RESULTS := build/straiten_nc/results/ihp-sg13g2/straiten_nc/base

.PHONY: ci-function ci-flow ci-early
ci:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory -j2 ci-function ci-flow
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory formal
	$(MAKE) --no-print-directory drc-extra-cases

# The goals group is left out: die_area_um2 is measured only from a layout,
# and a run without one fails on it. The whole runs of make signoff judge
# every goal.
ci-function:
	for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j $(CI_THREADS) \
			--out build/signoff/$$level.function || exit 1; \
	done

# The flow's own make runs its steps one at a time; sharing the jobserver of
# the parallel ci target let two steps of one stage race.
ci-flow:
	$(MAKE) --no-print-directory -j1 ci-place FLOW_THREADS=$(CI_THREADS)
	$(MAKE) --no-print-directory -j1 synth-straiten_nc FLOW_THREADS=$(CI_THREADS) ABSTRACT_SOURCE=3_place

ci-early:
	$(SIGNOFF) run signoff/port_canceller.toml --early $(PARTITION_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/straiten_nc.toml --early $(TOP_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory fourstate

# FULL BUILD AND SIGN-OFF
# Rebuilds both levels from a clean checkout to GDS, runs the sign-off
# command on each level, partition first, gathers the hand-off views from
# the final databases and the sign-off runs, and runs the project's own
# checks. Every check runs even when one before it fails, and the target
# fails if any did. The strict antenna deck and the scan shift simulation
# (about 25 and 20 minutes, one core each) run beside the sign-off runs and
# the checks after them, with their output in build/logs/, printed when
# they end. The sign-off runs have the machine to themselves otherwise: the
# top's mutant bench did not start in run R41 while other runs loaded it.
SIGNOFF_THREADS ?= 8
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the whole runs, for the
# run that a release is made on.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory -j1 -f flow/flow.mk eco-straiten_nc FLOW_THREADS=$(SIGNOFF_THREADS)
	mkdir -p build/logs
	status=0; \
	$(MAKE) --no-print-directory antenna-strict > build/logs/antenna_strict.log 2>&1 & \
	antenna=$$!; \
	$(MAKE) --no-print-directory scan-shift > build/logs/scan_shift.log 2>&1 & \
	scan=$$!; \
	for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory pin-antennas || status=1; \
	$(MAKE) --no-print-directory handoff-readback || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory flat-budgets || status=1; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	wait $$scan || status=1; \
	cat build/logs/scan_shift.log; \
	wait $$antenna || status=1; \
	cat build/logs/antenna_strict.log; \
	exit $$status

# FOUR-STATE RESET CHECK
# Icarus on the synthesized netlists: no control output unknown after reset.
.PHONY: fourstate
fourstate:
	tests/fourstate/run.sh

clean:
	rm -rf build/*
