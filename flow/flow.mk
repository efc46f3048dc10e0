# OpenROAD-flow-scripts per level, one work folder each under build/

FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(dir $(FLOW_MK))..)
FLOW_THREADS ?= 8
FLOW_WORK ?= $(PROJECT_DIR)/build
RTL_DIR ?= $(PROJECT_DIR)/rtl
FLOW_VARIANT ?= base
ECO_VARIANT ?= eco
OPENROAD ?= openroad

# The top reads the partition's views from the partition's variant of the
# same name. The timing ECO's variant is not part of the chain (run R05).
ABSTRACT_SOURCE ?= 6_final
PARTITION_VARIANT ?= $(FLOW_VARIANT)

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

# A level with its own global route script runs it in place of the flow's
# stage, whenever the clock tree database is newer than its result.
GRT_SCRIPT_straiten_nc = $(PROJECT_DIR)/flow/common/global_route.tcl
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
# corners loaded the fast view gets the slow clock-to-output.
ABSTRACT_STAGE_abstract-port_canceller = $(firstword $(subst _, ,$(filter %_$(ABSTRACT_SOURCE),place_3_place cts_4_cts route_5_route finish_6_final)))-port_canceller
timing_view = $(call flow_make,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/timing_view.tcl \
	RUN_LOG_NAME_STEM=timing_view_$(or $(2),typ) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=$(2)

.PHONY: abstract-port_canceller views-port_canceller views-straiten_nc
abstract-port_canceller: $(ABSTRACT_STAGE_abstract-port_canceller)
	$(MAKE) --no-print-directory -f $(FLOW_MK) views-port_canceller FLOW_VARIANT=$(PARTITION_VARIANT)

views-port_canceller views-straiten_nc: views-%:
	$(call timing_view,$*,slow)
	$(call timing_view,$*,fast)
	$(call timing_view,$*,)

# TIMING ECO
# Setup, hold, slew and capacitance repair on the routed database, as a
# variant of its own that starts from the finished base variant. The repair
# reads sign-off's own extraction of the base layout at each corner, which
# sign-off writes first unless ECO_SPEF_DIR names a folder of it. The final
# report and GDS are then made again from the ECO's fill stage.
ECO_SPEF_DIR ?=
SIGNOFF ?= signoff
eco_spef = $(or $(ECO_SPEF_DIR),$(FLOW_WORK)/signoff/$(1).eco_base/parasitics)

.PHONY: eco-port_canceller eco-straiten_nc
eco-port_canceller eco-straiten_nc: eco-%: finish-%
	$(if $(ECO_SPEF_DIR),,cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/$*.toml --only parasitics \
		-D variant=$(FLOW_VARIANT) --out $(FLOW_WORK)/signoff/$*.eco_base)
	mkdir -p $(FLOW_WORK)/$*/results/ihp-sg13g2/$*/$(ECO_VARIANT)
	cp $(call flow_results,$*)/6_final.odb $(call flow_results,$*)/6_final.sdc \
		$(FLOW_WORK)/$*/results/ihp-sg13g2/$*/$(ECO_VARIANT)/
	$(call flow_make,$*) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco_timing.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_SPEF_DIR=$(call eco_spef,$*)
	$(call flow_make,$*) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# LAYOUT PICTURES
.PHONY: image-port_canceller image-straiten_nc
image-port_canceller image-straiten_nc: image-%:
	IMAGE_ODB=$(call flow_results,$*)/6_final.odb IMAGE_FILE=$(FLOW_WORK)/$*/layout.png IMAGE_WIDTH=1200 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads 2 $(PROJECT_DIR)/scripts/layout_image.tcl

# HAND-OFF VIEWS
# GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels, gathered
# from the finished flow into one folder.
HANDOFF_DIR ?= $(FLOW_WORK)/handoff

.PHONY: handoff
handoff: finish-straiten_nc
	$(MAKE) --no-print-directory -f $(FLOW_MK) views-straiten_nc
	for level in port_canceller straiten_nc; do \
		results=$(call flow_results,$$level); \
		mkdir -p $(HANDOFF_DIR)/$$level; \
		cp $$results/6_final.gds $$results/6_final.v $$results/6_final.spef $$results/$$level.lef \
			$$results/$${level}_slow.lib $$results/$${level}_fast.lib $$results/$${level}_typ.lib \
			$(HANDOFF_DIR)/$$level/ || exit 1; \
		cp $(PROJECT_DIR)/flow/sdc/$${level}_func.sdc $(PROJECT_DIR)/flow/sdc/$${level}_shift.sdc $(HANDOFF_DIR)/$$level/ || exit 1; \
	done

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
