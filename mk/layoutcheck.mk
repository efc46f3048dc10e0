# LAYOUT CHECKS
# Partition utilization, channel widths and TopMetal2 spacing on the final
# databases, the targets that the sign-off command does not judge.
LAYOUT_PARTITION_ODB ?= build/port_canceller/results/ihp-sg13g2/port_canceller/$(FINAL_VARIANT)/6_final.odb
LAYOUT_TOP_ODB ?= build/straiten_nc/results/ihp-sg13g2/straiten_nc/$(FINAL_VARIANT)/6_final.odb
LAYOUT_THREADS ?= 2
OPENROAD ?= openroad

.PHONY: check-layout
check-layout:
	status=0; \
	LAYOUT_LEVEL=port_canceller LAYOUT_ODB=$(LAYOUT_PARTITION_ODB) \
		$(OPENROAD) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) scripts/check_layout.tcl || status=1; \
	LAYOUT_LEVEL=straiten_nc LAYOUT_ODB=$(LAYOUT_TOP_ODB) \
		$(OPENROAD) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) scripts/check_layout.tcl || status=1; \
	exit $$status
