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
# The standard-cell Liberty revision, 0.1.3 as sign-off reads it or the
# kit's 0.1.4; results under 0.1.4 go to folders with the suffix _lib014.
LIBERTY_REVISION ?= 0.1.3

.PHONY: flat-timing flat-budgets flat-placed-netlists
flat-timing:
	$(FLAT_PYTHON) scripts/flat/flat_timing.py --sta $(FLAT_STA) --jobs $(FLAT_JOBS) --revision $(LIBERTY_REVISION) \
		--top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_PARTITION_NETLIST) \
		--top-spef '$(FLAT_TOP_SPEF)' --partition-spef '$(FLAT_PARTITION_SPEF)'

# LEVEL TIMING
# Each level alone, from the netlist and SPEF of its sign-off run, in both
# modes at slow and fast, with its clock insertion and skew: the top reads
# the partition's timing views of the same revision. Sign-off judges the
# levels under 0.1.3; make timing-lib014 judges under 0.1.4 what sign-off
# judges of timing under 0.1.3, at both levels and flat.
LEVEL_SIGNOFF ?= build/signoff
LEVEL_PARTITION_VIEWS ?= build/port_canceller/results/ihp-sg13g2/port_canceller/$(FINAL_VARIANT)/port_canceller_{corner}{suffix}.lib

.PHONY: level-timing-port_canceller level-timing-straiten_nc timing-lib014
level-timing-port_canceller level-timing-straiten_nc: level-timing-%:
	$(FLAT_PYTHON) scripts/flat/flat_timing.py --level $* --sta $(FLAT_STA) --jobs $(FLAT_JOBS) --revision $(LIBERTY_REVISION) \
		--netlist $(LEVEL_SIGNOFF)/$*/layout/final.v --spef '$(LEVEL_SIGNOFF)/$*/parasitics/{corner}.spef' \
		--partition-views '$(LEVEL_PARTITION_VIEWS)'

timing-lib014:
	status=0; \
	for target in level-timing-port_canceller level-timing-straiten_nc flat-timing; do \
		$(MAKE) --no-print-directory $$target LIBERTY_REVISION=0.1.4 || status=1; \
	done; \
	exit $$status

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

# CLOCK TREE TRIAL
# Flat timing on an earlier stage of both levels (the clock tree by default),
# with the flow's own placement estimate of the parasitics, to judge a tree
# before routing. Its figures are estimates and sign nothing off.
FLAT_TRIAL_STAGE ?= 4_cts
FLAT_TRIAL_PARTITION ?= base
FLAT_TRIAL_TOP ?= base
FLAT_TRIAL_OUT ?= build/flat_trial
FLAT_PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FLAT_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
flat_trial_results = build/$(1)/results/ihp-sg13g2/$(1)/$(2)
FLAT_TRIAL_PARTITION_LIB ?= $(call flat_trial_results,port_canceller,$(FLAT_TRIAL_PARTITION))/port_canceller_slow.lib

.PHONY: flat-trial
flat-trial:
	mkdir -p $(FLAT_TRIAL_OUT)
	FLAT_ODB=$(call flat_trial_results,port_canceller,$(FLAT_TRIAL_PARTITION))/$(FLAT_TRIAL_STAGE).odb \
	FLAT_LIBERTY="$(FLAT_PLATFORM_LIB) $(FLAT_SRAM_LIB)" \
	FLAT_SPEF=$(FLAT_TRIAL_OUT)/port_canceller.spef FLAT_NETLIST=$(FLAT_TRIAL_OUT)/port_canceller.v \
		$(OPENROAD) -no_init -no_splash -exit scripts/flat/estimated_views.tcl
	FLAT_ODB=$(call flat_trial_results,straiten_nc,$(FLAT_TRIAL_TOP))/$(FLAT_TRIAL_STAGE).odb \
	FLAT_LIBERTY="$(FLAT_PLATFORM_LIB) $(FLAT_SRAM_LIB) $(FLAT_TRIAL_PARTITION_LIB)" \
	CLOCK_WIRE_RC="$$(sed -n 's/^export CLOCK_WIRE_RC = //p' flow/straiten_nc/config.mk)" \
	FLAT_SPEF=$(FLAT_TRIAL_OUT)/straiten_nc.spef FLAT_NETLIST=$(FLAT_TRIAL_OUT)/straiten_nc.v \
		$(OPENROAD) -no_init -no_splash -exit scripts/flat/estimated_views.tcl
	$(FLAT_PYTHON) scripts/flat/flat_timing.py --sta $(FLAT_STA) --jobs $(FLAT_JOBS) --out $(FLAT_TRIAL_OUT)/timing \
		--top-netlist $(FLAT_TRIAL_OUT)/straiten_nc.v --partition-netlist $(FLAT_TRIAL_OUT)/port_canceller.v \
		--top-spef $(FLAT_TRIAL_OUT)/straiten_nc.spef --partition-spef $(FLAT_TRIAL_OUT)/port_canceller.spef
