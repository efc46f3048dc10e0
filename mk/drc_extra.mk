# BACK-END RULES BEYOND SIGN-OFF'S DRC
# Sign-off's DRC of the top leaves out the kit's extra rule set, as it allows
# above 10,000 cells. make drc-extra runs, on the top's final merged GDS and
# within DRC_EXTRA_MINUTES, the project's own minimum-area deck (rules M1.d to
# M5.d, which the kit holds only in its extra rule set, whose run had not
# ended after 74 minutes on run R41's GDS) and the kit's back-end tables
# (run_drc.py --no_feol --no_density --disable_extra_rules, 51 minutes with
# two parts on run R41's GDS). scripts/drc_extra.py says what ran.
DRC_EXTRA_GDS ?= build/straiten_nc/results/ihp-sg13g2/straiten_nc/$(FINAL_VARIANT)/6_final.gds
DRC_EXTRA_TOP ?= straiten_nc
DRC_EXTRA_DIR ?= build/drc_extra
DRC_EXTRA_THREADS ?= 2
DRC_EXTRA_MINUTES ?= 90
DRC_EXTRA_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: drc-extra drc-extra-cases
drc-extra:
	$(DRC_EXTRA_PYTHON) scripts/drc_extra.py --gds $(DRC_EXTRA_GDS) --top $(DRC_EXTRA_TOP) \
		--out $(DRC_EXTRA_DIR) --threads $(DRC_EXTRA_THREADS) --timeout-minutes $(DRC_EXTRA_MINUTES) \
		--klayout $(KLAYOUT) --python $(DRC_EXTRA_PYTHON)

# Two small layouts, one within the rules and one with a Metal2 line under
# its minimum width and a Metal3 patch under its minimum area, show that both
# parts still tell them apart (about a minute).
drc-extra-cases:
	$(DRC_EXTRA_PYTHON) tests/drc_extra/make_layouts.py --out $(DRC_EXTRA_DIR)/cases
	$(MAKE) --no-print-directory drc-extra DRC_EXTRA_GDS=$(DRC_EXTRA_DIR)/cases/good.gds \
		DRC_EXTRA_TOP=drc_cases DRC_EXTRA_DIR=$(DRC_EXTRA_DIR)/cases/good
	! $(MAKE) --no-print-directory drc-extra DRC_EXTRA_GDS=$(DRC_EXTRA_DIR)/cases/bad.gds \
		DRC_EXTRA_TOP=drc_cases DRC_EXTRA_DIR=$(DRC_EXTRA_DIR)/cases/bad
	grep -q '^  M3.d in drc_cases: 1 (0 inside an SRAM outline)$$' $(DRC_EXTRA_DIR)/cases/bad/drc_extra.rpt
	grep -q '^  M2.a in drc_cases: 1 (0 inside an SRAM outline)$$' $(DRC_EXTRA_DIR)/cases/bad/drc_extra.rpt
