# HAND-OFF VIEWS
# GDS, LEF, Liberty by corner, netlist, SPEF by corner and SDC by mode of both
# levels, in build/handoff. Layout and timing views come from the final
# databases, and the netlist and SPEF from the whole sign-off run of each
# level, which must have read those same databases. The target therefore runs
# after the sign-off runs and builds no layout itself.
HANDOFF_DIR ?= build/handoff
HANDOFF_VARIANT ?= $(FINAL_VARIANT)
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_SDC_DIR ?= flow/sdc
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON ?= python3
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad

.PHONY: handoff handoff-readback liberty-diff
handoff:
	$(MAKE) --no-print-directory -f $(FLOW_MK) views-straiten_nc FLOW_VARIANT=$(HANDOFF_VARIANT) \
		FLOW_THREADS=$(HANDOFF_THREADS)
	rm -rf $(HANDOFF_DIR)/port_canceller $(HANDOFF_DIR)/straiten_nc $(HANDOFF_DIR)/README.txt
	mkdir -p $(HANDOFF_DIR)/straiten_nc
	HANDOFF_ODB=build/straiten_nc/results/ihp-sg13g2/straiten_nc/$(HANDOFF_VARIANT)/6_final.odb \
	HANDOFF_LEF=$(HANDOFF_DIR)/straiten_nc/straiten_nc.lef \
		$(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) scripts/handoff/abstract_lef.tcl
	$(HANDOFF_PYTHON) scripts/handoff/gather.py --out $(HANDOFF_DIR) --variant $(HANDOFF_VARIANT) \
		--signoff $(HANDOFF_SIGNOFF) --sdc-dir $(HANDOFF_SDC_DIR) --top-lef $(HANDOFF_DIR)/straiten_nc/straiten_nc.lef

# Each view loaded by the tool that reads it, with every warning counted
# (build/handoff/readback.txt), the hand-off SDC's slacks held to sign-off's,
# and every port arc of both levels' models at every corner held to the
# level's own timing with OCV.
handoff-readback:
	$(HANDOFF_PYTHON) scripts/handoff/readback.py --handoff $(HANDOFF_DIR) --jobs $(HANDOFF_THREADS) \
		--klayout-python $(HANDOFF_KLAYOUT_PYTHON)

# The read-back of a copy of the hand-off with three faults, each of which
# must fail it alone: the top's slow model with the hold of eq_type made
# 10 ps optimistic, the partition's func SDC sourcing the sign-off
# installation's sdc.tcl, and one sign-off slack moved by 3 ps.
.PHONY: handoff-readback-selftest
handoff-readback-selftest:
	$(HANDOFF_PYTHON) scripts/handoff/readback.py --handoff $(HANDOFF_DIR) --jobs $(HANDOFF_THREADS) --selftest

# The flow platform's standard-cell Liberty (0.1.3), which the flow and
# sign-off read, against the kit's (0.1.4), on the cells of the hand-off
# netlists and on the partition's worst setup path.
liberty-diff:
	$(HANDOFF_PYTHON) scripts/handoff/liberty_diff.py --out build/liberty_diff
