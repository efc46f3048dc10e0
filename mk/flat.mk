# FLAT TIMING
# Both levels in one OpenSTA session per mode and corner, each level with the
# netlist and SPEF of its whole sign-off run. The flow's 6_final.v lacks the
# antenna diodes that the SPEF names, so it can't be paired with that SPEF.
FLAT_PYTHON ?= python3
FLAT_STA ?= sta
FLAT_JOBS ?= 2
OPENROAD ?= openroad
FLAT_TOP_NETLIST ?= build/signoff/straiten_nc/layout/final.v
FLAT_PARTITION_NETLIST ?= build/signoff/port_canceller/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/straiten_nc/parasitics/{corner}.spef
FLAT_PARTITION_SPEF ?= build/signoff/port_canceller/parasitics/{corner}.spef

FLAT_BUDGET_OUT ?= build/flat/budgets
FLAT_BUDGET_SESSIONS ?= func:slow,func:fast

.PHONY: flat-timing flat-budgets flat-placed-netlists
flat-timing:
	$(FLAT_PYTHON) scripts/flat/flat_timing.py --sta $(FLAT_STA) --jobs $(FLAT_JOBS) \
		--top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_PARTITION_NETLIST) \
		--top-spef '$(FLAT_TOP_SPEF)' --partition-spef '$(FLAT_PARTITION_SPEF)'

# The partition's port budgets as the flat run sees them, against the
# figures of the partition's SDC.
flat-budgets:
	$(FLAT_PYTHON) scripts/flat/flat_timing.py --budgets --sta $(FLAT_STA) --jobs $(FLAT_JOBS) \
		--sessions $(FLAT_BUDGET_SESSIONS) --out $(FLAT_BUDGET_OUT) \
		--top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_PARTITION_NETLIST) \
		--top-spef '$(FLAT_TOP_SPEF)' --partition-spef '$(FLAT_PARTITION_SPEF)'

# Netlists of both placed levels, for a development run without parasitics
# (scripts/flat/flat_timing.py --placed). The databases are copied first
# because the flow may rewrite them.
flat-placed-netlists:
	mkdir -p build/flat
	for level in port_canceller straiten_nc; do \
		cp build/$$level/results/ihp-sg13g2/$$level/base/3_place.odb build/flat/$${level}_place.odb && \
		FLAT_LEVEL=$$level $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/flat/placed_netlists.tcl || exit 1; \
	done
