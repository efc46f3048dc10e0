# SCAN SHIFT SIMULATION
# Icarus on the routed netlists of both levels: a random pattern through every
# chain, with the lengths traced from the netlists.
SCAN_PARTITION_NETLIST ?= build/port_canceller/results/ihp-sg13g2/port_canceller/$(FINAL_VARIANT)/6_final.v
SCAN_TOP_NETLIST ?= build/straiten_nc/results/ihp-sg13g2/straiten_nc/$(FINAL_VARIANT)/6_final.v
SCAN_SIM_DIR ?= build/scan_sim
OPENROAD ?= openroad

.PHONY: scan-shift scan-shift-placed
scan-shift:
	SCAN_SIM_DIR=$(SCAN_SIM_DIR) tests/scan/run.sh $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST)

# Before routing, the placed databases already hold the stitched chains. They
# are copied first, because a running flow may rewrite them.
scan-shift-placed:
	mkdir -p $(SCAN_SIM_DIR)
	for level in port_canceller straiten_nc; do \
		cp build/$$level/results/ihp-sg13g2/$$level/base/3_place.odb $(SCAN_SIM_DIR)/$${level}_place.odb || exit 1; \
		SCAN_ODB=$(SCAN_SIM_DIR)/$${level}_place.odb SCAN_NETLIST=$(SCAN_SIM_DIR)/$${level}_place.v \
			$(OPENROAD) -exit -no_init -no_splash -threads 1 tests/scan/write_netlist.tcl || exit 1; \
	done
	SCAN_SIM_DIR=$(SCAN_SIM_DIR) tests/scan/run.sh $(SCAN_SIM_DIR)/port_canceller_place.v $(SCAN_SIM_DIR)/straiten_nc_place.v
