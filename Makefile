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
# command on each level, gathers the hand-off views from the final databases
# and the sign-off runs, and runs the project's own checks. Once the top's
# layout is built, every check runs even when one before it fails, and the
# target fails if any did.
# The partition's sign-off runs beside the top's flow, on its own share of
# the threads, as soon as the partition's views are written. The strict
# antenna deck and the scan shift simulation (about 40 and 20 minutes, one
# core each) read the top's final GDS and netlist, so they start when the
# top's last ECO round has ended, and run beside the top's sign-off and the
# checks after it. Logs of the runs in the background are in build/logs/,
# printed when they end.
# A run with --record is the one that a release is made on: the release bars
# (signoff run --release) then run at each level too, the partition's after
# its sign-off beside the top's flow, and the top's beside its sign-off.
SIGNOFF_THREADS ?= 8
PARTITION_SIGNOFF_THREADS ?= 6
RELEASE_THREADS ?= 4
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the whole runs, for the
# run that a release is made on.
SIGNOFF_FLAGS ?=
SIGNOFF_RELEASE := $(if $(findstring --record,$(SIGNOFF_FLAGS)),1,)

partition_signoff = $(SIGNOFF) run signoff/port_canceller.toml -j $(PARTITION_SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
release_bars = $(SIGNOFF) run signoff/$(1).toml --release -j $(RELEASE_THREADS) --out build/signoff/$(1).release

.PHONY: signoff
signoff:
	mkdir -p build/logs
	$(MAKE) --no-print-directory -j1 -f flow/flow.mk abstract-port_canceller FLOW_THREADS=$(SIGNOFF_THREADS)
	status=0; built=1; \
	( $(partition_signoff) $(if $(SIGNOFF_RELEASE),; $(call release_bars,port_canceller)) ) \
		> build/logs/signoff_port_canceller.log 2>&1 & \
	partition=$$!; \
	$(MAKE) --no-print-directory -j1 -f flow/flow.mk eco-straiten_nc FLOW_THREADS=$(SIGNOFF_THREADS) || { status=1; built=0; }; \
	if [ $$built = 1 ]; then \
		$(MAKE) --no-print-directory antenna-strict > build/logs/antenna_strict.log 2>&1 & \
		antenna=$$!; \
		$(MAKE) --no-print-directory scan-shift > build/logs/scan_shift.log 2>&1 & \
		scan=$$!; \
		$(if $(SIGNOFF_RELEASE),$(call release_bars,straiten_nc) > build/logs/release_straiten_nc.log 2>&1 & release=$$!;,) \
		$(SIGNOFF) run signoff/straiten_nc.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	fi; \
	wait $$partition || status=1; \
	cat build/logs/signoff_port_canceller.log; \
	if [ $$built = 1 ]; then \
		$(MAKE) --no-print-directory handoff || status=1; \
		$(MAKE) --no-print-directory pin-antennas || status=1; \
		$(MAKE) --no-print-directory handoff-readback || status=1; \
		$(MAKE) --no-print-directory handoff-readback-selftest || status=1; \
		$(MAKE) --no-print-directory flat-timing || status=1; \
		$(MAKE) --no-print-directory timing-lib014 || status=1; \
		$(MAKE) --no-print-directory flat-budgets || status=1; \
		$(MAKE) --no-print-directory check-layout || status=1; \
		$(MAKE) --no-print-directory fourstate || status=1; \
		wait $$scan || status=1; \
		cat build/logs/scan_shift.log; \
		wait $$antenna || status=1; \
		cat build/logs/antenna_strict.log; \
		$(if $(SIGNOFF_RELEASE),wait $$release || status=1; cat build/logs/release_straiten_nc.log;,) \
	fi; \
	exit $$status

# FOUR-STATE RESET CHECK
# Icarus on the synthesized netlists: no control output unknown after reset.
.PHONY: fourstate
fourstate:
	tests/fourstate/run.sh

clean:
	rm -rf build/*
