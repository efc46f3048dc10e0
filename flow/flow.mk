# OpenROAD-flow-scripts per level, one work folder each under build/

FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(dir $(FLOW_MK))..)
FLOW_THREADS ?= 8
FLOW_WORK ?= $(PROJECT_DIR)/build
RTL_DIR ?= $(PROJECT_DIR)/rtl
FLOW_VARIANT ?= base
# The standard-cell Liberty revision (flow/common/liberty.mk)
LIBERTY_REVISION ?= 0.1.3
# The timing ECO's rounds at each level, each a variant; the last, eco,
# holds the final layout. The partition's clock round, eco3, has a round
# after it, because its reroute can lengthen a net that no round then
# reads: in run R54 u_state_store.state_word[72] grew from 178 to 279 fF of
# extracted wire in the clock round, and sign-off read its driver at
# 323.1 fF against 300.
ECO_ROUNDS_port_canceller ?= eco1 eco2 eco3 eco
ECO_ROUNDS_straiten_nc ?= eco1 eco2 eco3 eco
FINAL_VARIANT = eco
OPENROAD ?= openroad

# The top reads the partition's views from the partition's final variant, the
# last ECO round's, or from the variant of the same name when it starts from
# an earlier stage.
ABSTRACT_SOURCE ?= 6_final
PARTITION_VARIANT ?= $(if $(filter 6_final,$(ABSTRACT_SOURCE)),$(FINAL_VARIANT),$(FLOW_VARIANT))

# ORFS runs from its own folder because its platform scripts use relative paths
flow_make = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_WORK)/$(1) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) \
	RTL_DIR=$(RTL_DIR) \
	PROJECT_DIR=$(PROJECT_DIR) \
	FLOW_WORK=$(FLOW_WORK) \
	PARTITION_VARIANT=$(PARTITION_VARIANT)

flow_results = $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT)
flow_objects = $(FLOW_WORK)/$(1)/objects/ihp-sg13g2/$(1)/$(FLOW_VARIANT)

# Both levels run their own global route script in place of the flow's
# stage, whenever the clock tree database is newer than its result.
GRT_SCRIPT_straiten_nc = $(PROJECT_DIR)/flow/common/global_route.tcl
GRT_SCRIPT_port_canceller = $(PROJECT_DIR)/flow/common/global_route.tcl
own_grt = [ $(call flow_results,$(1))/5_1_grt.odb -nt $(call flow_results,$(1))/4_cts.odb ] || \
	$(call flow_make,$(1)) run RUN_SCRIPT=$(GRT_SCRIPT_$(1)) RUN_LOG_NAME_STEM=5_1_grt

# STAGES
# ORFS keeps each stage's database, so a stage that is up to date is not run again.
define flow_level
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) finish-$(1)
synth-$(1): $(2)
	$$(call flow_make,$(1)) synth

floorplan-$(1): synth-$(1)
	$$(call flow_make,$(1)) floorplan

place-$(1): floorplan-$(1)
	$$(call flow_make,$(1)) place

cts-$(1): place-$(1)
	$$(call flow_make,$(1)) cts

grt-$(1): cts-$(1)
	$$(if $$(GRT_SCRIPT_$(1)),$$(call own_grt,$(1)),$$(call flow_make,$(1)) grt)

route-$(1): grt-$(1)
	$$(call flow_make,$(1)) route

finish-$(1): route-$(1)
	$$(call flow_make,$(1)) finish gds

.PHONY: redo-floorplan-$(1) redo-place-$(1)
redo-floorplan-$(1):
	$$(call flow_make,$(1)) clean_floorplan clean_place
	$$(call flow_make,$(1)) place

redo-place-$(1):
	$$(call flow_make,$(1)) clean_place
	$$(call flow_make,$(1)) place

.PHONY: check-floorplan-$(1)
check-floorplan-$(1):
	rm -f $$(call flow_objects,$(1))/vars.*
	$$(call flow_make,$(1)) vars
	CHECK_LEVEL=$(1) \
	CHECK_VARS=$$(call flow_objects,$(1))/vars.tcl \
	CHECK_ODB=$$(or $$(CHECK_ODB),$$(call flow_results,$(1))/3_place.odb) \
	CHECK_OUTLINE=$(PROJECT_DIR)/flow/outline.mk \
	$$(OPENROAD) -exit -no_init -no_splash -threads $$(FLOW_THREADS) \
		$(PROJECT_DIR)/scripts/check_floorplan.tcl

.PHONY: report-place-$(1)
report-place-$(1):
	rm -f $$(call flow_objects,$(1))/vars.*
	$$(call flow_make,$(1)) vars
	REPORT_VARS=$$(call flow_objects,$(1))/vars.tcl \
	REPORT_IMAGE=$$(FLOW_WORK)/$(1)/place.png \
	QT_QPA_PLATFORM=offscreen \
	$$(OPENROAD) -exit -no_init -no_splash -threads $$(FLOW_THREADS) \
		$(PROJECT_DIR)/scripts/place_report.tcl | tee $$(FLOW_WORK)/$(1)/place_report.txt

.PHONY: clean-flow-$(1)
clean-flow-$(1):
	rm -rf $$(FLOW_WORK)/$(1)
endef

$(eval $(call flow_level,port_canceller,))
$(eval $(call flow_level,straiten_nc,abstract-port_canceller))

# PARTITION ABSTRACT
# Each timing view is written in a session of its own, because with several
# corners loaded the fast view gets the slow clock-to-output. Views of the
# final layout are timed on sign-off's own extraction of it, which is made
# first into build/views, once for both revisions. The views of the
# standard-cell revision 0.1.4 carry the suffix _lib014.
ABSTRACT_STAGE_abstract-port_canceller = $(firstword $(subst _, ,$(filter %_$(ABSTRACT_SOURCE),place_3_place cts_4_cts route_5_route eco_6_final)))-port_canceller
view_extraction = $(FLOW_WORK)/views/$(1).$(FLOW_VARIANT)
view_suffix = $(if $(filter 0.1.4,$(LIBERTY_REVISION)),_lib014)
VIEW_EXTRACT ?= 1
timing_view = $(call flow_make,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/timing_view.tcl \
	RUN_LOG_NAME_STEM=timing_view_$(or $(2),typ)$(view_suffix) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=$(2) \
	VIEW_SPEF_DIR=$(call view_extraction,$(1))/parasitics

# The top's ECO rounds read the partition's views of both revisions. Those
# of 0.1.4 are written first, so that the abstract and the clock latency
# that the top reads come from the 0.1.3 session.
partition_views_lib014 = $(foreach corner,slow fast typ,$(FLOW_WORK)/port_canceller/results/ihp-sg13g2/port_canceller/$(PARTITION_VARIANT)/port_canceller_$(corner)_lib014.lib)

.PHONY: abstract-port_canceller views-port_canceller views-straiten_nc
abstract-port_canceller: $(ABSTRACT_STAGE_abstract-port_canceller)
	$(MAKE) --no-print-directory -f $(FLOW_MK) views-port_canceller FLOW_VARIANT=$(PARTITION_VARIANT) LIBERTY_REVISION=0.1.4
	$(MAKE) --no-print-directory -f $(FLOW_MK) views-port_canceller FLOW_VARIANT=$(PARTITION_VARIANT) LIBERTY_REVISION=0.1.3 VIEW_EXTRACT=0
	ls $(partition_views_lib014) > /dev/null

views-port_canceller views-straiten_nc: views-%:
	$(if $(and $(filter 6_final,$(ABSTRACT_SOURCE)),$(filter 1,$(VIEW_EXTRACT))),cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/$*.toml --only parasitics -j $(FLOW_THREADS) \
		-D variant=$(FLOW_VARIANT) --out $(call view_extraction,$*))
	$(call timing_view,$*,slow)
	$(call timing_view,$*,fast)
	$(call timing_view,$*,)

# TIMING ECO
# Setup, hold, slew, capacitance and clock fanout repair on the routed
# database, in rounds (ECO_ROUNDS_LEVEL), each a variant of its own that
# starts from the finished layout of the round before (the first from the
# base variant).
# Each round reads sign-off's own extraction of the layout it starts from,
# which sign-off writes first. The final report and GDS are then made again
# from the round's fill stage. The last round's variant holds the final
# layout, which the top and sign-off read.
SIGNOFF ?= signoff
eco_out = $(FLOW_WORK)/signoff/$(1).eco_$(2)

# The top's rounds repair against the slow and fast corners of both
# standard-cell revisions, so that its layout keeps its margin under the
# kit's 0.1.4 as well as under the 0.1.3 that sign-off reads
# (runs/liberty_revisions.rst). The scenes of the revision not chosen
# (LIBERTY_REVISION, flow/common/liberty.mk) carry its suffix and read their
# corner's SPEF. The partition's rounds repair against the chosen
# revision's corners alone: with both revisions' scenes its three rounds
# from the base layout ended at -0.987 ns at sign-off, against +0.140 ns
# with one revision, because the extra repair rerouted nets through the
# full port band into the output registers (trials r48q and r48r,
# runs/r48_liberty_014.rst).
ECO_SCENES_0.1.3 = slow fast slow_lib014 fast_lib014
ECO_SCENES_0.1.4 = slow fast slow_lib013 fast_lib013
ECO_SCENES_straiten_nc ?= $(ECO_SCENES_$(LIBERTY_REVISION))
ECO_SCENES_port_canceller ?= slow fast

.PHONY: eco-port_canceller eco-straiten_nc eco-round-port_canceller eco-round-straiten_nc
eco-port_canceller eco-straiten_nc: eco-%: finish-%
	from=$(FLOW_VARIANT); \
	for to in $(ECO_ROUNDS_$*); do \
		$(MAKE) --no-print-directory -f $(FLOW_MK) eco-round-$* ECO_FROM=$$from ECO_TO=$$to || exit 1; \
		from=$$to; \
	done

# One round, from variant ECO_FROM to variant ECO_TO. The round is up to
# date while the content of its inputs (the layout it starts from, the
# stage's script and the level's configuration) equals that of the last run,
# whose checksums the round keeps beside its GDS.
eco_inputs = md5sum $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(ECO_FROM)/6_final.odb \
	$(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(ECO_FROM)/6_final.sdc \
	$(PROJECT_DIR)/flow/common/eco_timing.tcl $(PROJECT_DIR)/flow/$(1)/config.mk \
	$(PROJECT_DIR)/flow/common/liberty.mk | cut -d' ' -f1
eco_stamp = $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(ECO_TO)/eco_inputs.md5
# OpenROAD's setup repair crashed in the top's fourth round of runs R43,
# R44 and R48 (Signal 11 in the global router): on a layout whose every net
# had its wires, the repair updated the router's incremental route, which
# the session had never built. The ECO script now keeps the repairs on
# placement estimates, away from the router. A round that still crashes so
# runs again with its own sizing in place of the setup repair
# (ECO_OWN_SIZING), and keeps the layout of the round before if that fails
# too, with a note (ECO_CRASHED.txt) beside it that names the commit and the
# time, and that the README's open items must then name with the run; any
# other failure stops the build.
eco_dir = $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(2)
eco_log = $(FLOW_WORK)/$(1)/logs/ihp-sg13g2/$(1)/$(ECO_TO)/6_0_eco.log
eco_crash_note = $(FLOW_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(ECO_TO)/ECO_CRASHED.txt

eco-round-port_canceller eco-round-straiten_nc: eco-round-%:
	if [ -f $(call eco_stamp,$*) ] && [ -f $(FLOW_WORK)/$*/results/ihp-sg13g2/$*/$(ECO_TO)/6_final.gds ] && \
		[ "$$($(call eco_inputs,$*))" = "$$(cat $(call eco_stamp,$*))" ]; then \
		echo "ECO round $(ECO_TO) of $* is up to date."; exit 0; fi; \
	rm -f $(call eco_stamp,$*) $(call eco_crash_note,$*) $(call eco_log,$*); \
	if $(MAKE) --no-print-directory -f $(FLOW_MK) eco-run-$* ECO_FROM=$(ECO_FROM) ECO_TO=$(ECO_TO); then \
		$(call eco_inputs,$*) > $(call eco_stamp,$*); \
	elif grep -q "^Signal 11 received" $(call eco_log,$*); then \
		cp $(call eco_log,$*) $(call eco_log,$*).crashed; \
		echo "ECO round $(ECO_TO) of $* crashed in OpenROAD (Signal 11, $(call eco_log,$*).crashed) on commit $$(git -C $(PROJECT_DIR) rev-parse --short HEAD) at $$(date -u '+%Y-%m-%d %H:%M') UTC; it runs again with its own sizing in place of the setup repair." | tee $(call eco_crash_note,$*); \
		if ECO_OWN_SIZING=1 $(MAKE) --no-print-directory -f $(FLOW_MK) eco-run-$* ECO_FROM=$(ECO_FROM) ECO_TO=$(ECO_TO) ECO_OWN_SIZING=1; then \
			$(call eco_inputs,$*) > $(call eco_stamp,$*); \
		else \
			echo "ECO round $(ECO_TO) of $* failed again; it keeps the layout of round $(ECO_FROM)." | tee -a $(call eco_crash_note,$*); \
			cp $(call eco_dir,$*,$(ECO_FROM))/6_* $(call eco_dir,$*,$(ECO_TO))/ && \
			$(call eco_inputs,$*) > $(call eco_stamp,$*); \
		fi; \
	else exit 1; fi

.PHONY: eco-run-port_canceller eco-run-straiten_nc
eco-run-port_canceller eco-run-straiten_nc: eco-run-%:
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/$*.toml --only parasitics \
		-D variant=$(ECO_FROM) --out $(call eco_out,$*,$(ECO_FROM))
	mkdir -p $(FLOW_WORK)/$*/results/ihp-sg13g2/$*/$(ECO_TO)
	cp $(FLOW_WORK)/$*/results/ihp-sg13g2/$*/$(ECO_FROM)/6_final.odb \
		$(FLOW_WORK)/$*/results/ihp-sg13g2/$*/$(ECO_FROM)/6_final.sdc \
		$(FLOW_WORK)/$*/results/ihp-sg13g2/$*/$(ECO_TO)/
	$(call flow_make,$*) FLOW_VARIANT=$(ECO_TO) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco_timing.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_SPEF_DIR=$(call eco_out,$*,$(ECO_FROM))/parasitics CORNERS="$(or $(ECO_SCENES),$(ECO_SCENES_$*))"
	$(call flow_make,$*) FLOW_VARIANT=$(ECO_TO) do-6_report do-gds

# LAYOUT PICTURES
.PHONY: image-port_canceller image-straiten_nc
image-port_canceller image-straiten_nc: image-%:
	IMAGE_ODB=$(FLOW_WORK)/$*/results/ihp-sg13g2/$*/$(or $(IMAGE_VARIANT),$(FINAL_VARIANT))/6_final.odb IMAGE_FILE=$(FLOW_WORK)/$*/layout.png IMAGE_WIDTH=1200 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads 2 $(PROJECT_DIR)/scripts/layout_image.tcl

# PIN ASSIGNMENT
# Freezes the partition's pins where a run placed them by the pin group rule
# (PARTITION_PINS=rule), into the committed flow/port_canceller/pin_assignment.tcl.
PIN_RUN ?= unnamed
.PHONY: freeze-pins-port_canceller
freeze-pins-port_canceller:
	python3 $(PROJECT_DIR)/scripts/freeze_pins.py $(call flow_results,port_canceller)/3_2_place_iop.tcl \
		$(PIN_RUN) $(PROJECT_DIR)/flow/port_canceller/pin_assignment.tcl

# OUTLINE
# Sizes the partition and the die from the synthesized partition and rewrites
# flow/outline.mk, which is committed.
.PHONY: outline
outline: synth-port_canceller
	rm -f $(call flow_objects,port_canceller)/vars.*
	$(call flow_make,port_canceller) vars
	OUTLINE_NETLIST=$(call flow_results,port_canceller)/1_synth.odb \
	OUTLINE_VARS=$(call flow_objects,port_canceller)/vars.tcl \
	OUTLINE_FILE=$(PROJECT_DIR)/flow/outline.mk \
	$(OPENROAD) -exit -no_init -no_splash -threads $(FLOW_THREADS) \
		$(PROJECT_DIR)/scripts/size_outline.tcl

# CI
.PHONY: ci-place
ci-place: place-port_canceller
	$(MAKE) --no-print-directory -f $(FLOW_MK) check-floorplan-port_canceller
