# STRICT ANTENNA CHECK
# The kit's KLayout antenna deck, copied at run time so that a diode counts
# only from the layer where it joins the net, on the top's final GDS. The
# partition abstract gives one antenna value a pin, so the router's own check
# can't see where a diode joins a net across its boundary.
ANTENNA_GDS ?= build/straiten_nc/results/ihp-sg13g2/straiten_nc/$(FINAL_VARIANT)/6_final.gds
ANTENNA_TOP ?= straiten_nc
ANTENNA_DIR ?= build/antenna
ANTENNA_THREADS ?= 2
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT ?= klayout

.PHONY: antenna-strict antenna-strict-cases
antenna-strict:
	$(ANTENNA_PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) \
		--out $(ANTENNA_DIR) --threads $(ANTENNA_THREADS) --klayout $(KLAYOUT)

# Two small layouts, one that must pass and one that must fail on ratios over
# 220, show that the check still tells them apart.
antenna-strict-cases:
	$(ANTENNA_PYTHON) tests/antenna/make_layouts.py --out $(ANTENNA_DIR)/cases
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_DIR)/cases/good.gds \
		ANTENNA_TOP=antenna_cases ANTENNA_DIR=$(ANTENNA_DIR)/cases/good
	! $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_DIR)/cases/bad.gds \
		ANTENNA_TOP=antenna_cases ANTENNA_DIR=$(ANTENNA_DIR)/cases/bad
	grep -q '^ANTENNA STRICT FAIL: .* markers, [1-9][0-9]* failing' $(ANTENNA_DIR)/cases/bad/antenna_strict.rpt
