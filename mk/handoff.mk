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
# (build/handoff/readback.txt), and the top's slow Liberty held against the
# top's own timing at a few ports.
handoff-readback:
	$(HANDOFF_PYTHON) scripts/handoff/readback.py --handoff $(HANDOFF_DIR) --jobs $(HANDOFF_THREADS) \
		--klayout-python $(HANDOFF_KLAYOUT_PYTHON)

# The flow platform's standard-cell Liberty (0.1.3), which the flow and
# sign-off read, against the kit's (0.1.4), on the cells of the hand-off
# netlists and on the partition's worst setup path.
liberty-diff:
	$(HANDOFF_PYTHON) scripts/handoff/liberty_diff.py --out build/liberty_diff
