LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(LEVEL_DIR)/../..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
export COMMON_DIR := $(PROJECT_DIR)/flow/common

include $(PROJECT_DIR)/flow/outline.mk

# DESIGN
export DESIGN_NAME = port_canceller
export DESIGN_NICKNAME = port_canceller
export PLATFORM = ihp-sg13g2
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_DIR)/straiten_pkg.sv $(filter-out %/straiten_pkg.sv %/straiten_nc.sv,$(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/port_canceller_func.sdc
export LEVEL_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# SRAM VIEWS
SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTER = $(SRAM_NAME)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
SRAM_CORNER_TYP = typ_1p20V_25C
SRAM_CORNER_SLOW = slow_1p08V_125C
SRAM_CORNER_FAST = fast_1p32V_m55C
level_libs = $(SRAM_DIR)/lib/$(SRAM_NAME)_$(SRAM_CORNER_$(1)).lib
include $(PROJECT_DIR)/flow/common/liberty.mk
# REPAIR_BOTH_REVISIONS = 1 makes every stage time the other revision's slow
# corner too, so that placement, clock tree and global route repair build
# setup margin under both revisions; the ECO rounds and the timing views set
# CORNERS of their own. It is on for the release 1.2 RTL: in trial int2 (with
# the write registers moved to their drivers) placement read +0.169 / -0.046 ns
# under 0.1.3 / 0.1.4 after repair. On the release 1.1 RTL (trial fl2) it
# had ended after the ECO rounds at -0.776 / -1.035 ns, the worst path in an
# output register of the port band that the new prediction stage now feeds.
REPAIR_BOTH_REVISIONS ?= 1
export CORNERS = $(if $(filter 1,$(REPAIR_BOTH_REVISIONS)),$(REPAIR_CORNERS),slow fast)

# The platform's value carries its own quotes, which break the flow's vars.tcl.
export REMOVE_CELLS_FOR_LEC = bondpad_70* sg13g2*

# SYNTHESIS
# The area script maps for delay on this kit and gives faster logic than the speed script.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export DIE_AREA = $(PARTITION_DIE_AREA)
export CORE_AREA = $(PARTITION_CORE_AREA)
export MAKE_TRACKS = $(COMMON_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(COMMON_DIR)/sram_capture.tcl
export SRAM_CAPTURE_DEPTH = 30
export MACRO_HALO = 10
export PORT_BAND_DEPTH = 80
export DONT_BUFFER_PORTS = 1
# The plan's 100 um overflowed where two SRAMs' words leave a channel (run R04).
# 142.8 um is 19 router tiles plus 6 um, which puts both pin edges of a pair
# just inside a tile.
export SRAM_CHANNEL = 142.8
export ROUTER_TILE = 7.2
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# PINS
# The pins stand where run R08's pin placer put them under the pin group rule
# of pins.tcl, frozen by scripts/freeze_pins.py in pin_assignment.tcl. The
# flow sources that file at the floorplan and then skips its own pin placer,
# so that a new synthesis or placement cannot move a pin under the top
# (run R09 was laid out on pins that R07 had moved). PARTITION_PINS = rule
# places them by the rule again, as for a new pin list.
PARTITION_PINS ?= frozen
ifeq ($(PARTITION_PINS),frozen)
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins_frozen.tcl
# The platform adds the pad ring's views whenever FOOTPRINT_TCL is set.
export LOAD_ADDITIONAL_FILES = 0
else
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
endif
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3

# PLACEMENT
# Timing-driven global placement stays off, the setting under which scan
# insertion is known to work on this kit.
export GPL_TIMING_DRIVEN = 0
# Routability-driven placement ended by reverting to its first iteration in
# runs R07 and R08 (GPL-0089), so it changed nothing there; with the frozen
# pins it then diverged after the revert (GPL-0307, run R10). It stays off.
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.60
# With the stock step coefficient of 1.05 the placer diverged (GPL-0307) on
# the frozen pins, with or without routability (run R10); at 1.0 it
# converged at the same density.
export MAX_PLACE_STEP_COEF = 1.0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl
# Registers that feed the SRAMs move to the drivers of their inputs before
# the repair (sram_write_registers.tcl).
export SRAM_WRITE_REACH = 150
# Repair works on every failing endpoint, and aims 0.3 ns beyond the flow's
# estimates: at the worst fifth and no margin, the routed partition missed by
# 1.38 ns at sign-off's slow extraction, 0.6 ns more than the flow's own
# report (run R05).
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.3
export SCAN_CHAINS = 4

# CLOCK TREE
# The fanout limit of 8 in the kit's Liberty binds the clock tree too.
export CTS_CLUSTER_SIZE = 8
# Buffers every 100 um gave 16 stages on the longest branch (run R03).
export CTS_BUF_DISTANCE = 200
# The flags repeat the two settings above, because CTS_ARGS replaces them.
# The tree builder takes the clock gates' and SRAMs' pins as macro sinks,
# which it grouped by four over up to 1,569 um by default, with leaves up
# to 650 um from their branch (0.6 ns late at slow).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -macro_clustering_size $(CTS_CLUSTER_SIZE) -macro_clustering_max_diameter 100
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_gates.tcl
export CLOCK_GATE_GROUP = 8
export CLOCK_GATE_SPAN = 120
export CLOCK_PORT = clk
export CLOCK_PORT_BUFFER = sg13g2_buf_16
export CLOCK_LEAF_BRANCHES = 1
export CLOCK_GATE_BUFFER = sg13g2_buf_4
# Pads drive one pin each. Drive 1 takes 7.3 um2 against drive 2's 9.1 and
# is a little slower, so fewer are needed: R40's 1,520 pads took 14,900 um2,
# and utilization missed by 0.5 points.
export CLOCK_PAD_BUFFER = sg13g2_buf_1
export CLOCK_LEAF_PAD_BUFFER = sg13g2_buf_4
export CLOCK_PAD_DELAY = 0.10
export SRAM_CLOCK_LEAD = 0.20
export CLOCK_BALANCE_TOLERANCE = 0.15
# The input capture registers aim this much earlier than the rest at slow,
# which saves hold repair under the revised minimum input budgets. At 0.35
# ns the lead was over half the partition's window (0.64 ns of the flat
# skew's 0.851, runs R40 and R41); at 0.20 the window is about 0.5 ns and
# the port band takes about 0.08 ns more hold delay an input at fast.
export PORT_INPUT_LEAD = 0.20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
# The flow's hold repair before routing keeps 0.05 ns, since at 0.10 it put
# 728 delay cells into the port band and its global route overflowed (run
# R39). The ECO repairs hold on sign-off's parasitics with 0.10: a margin of
# 0.05 there left 20 SRAM data inputs 60 ps short at the fast corner (R08).
export HOLD_SLACK_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.10
# Pins that the repair leaves short get one delay cell each (eco_timing.tcl,
# HOLD LEFTOVERS), where setup keeps a nanosecond.
export ECO_HOLD_CELL = sg13g2_dlygate4sd3_1
export ECO_HOLD_SETUP_ROOM = 1.0
# The ECO reads sign-off's extraction, but the nets that it changes are only
# estimated, so setup repair keeps a margin. Its second round ended at +0.11
# ns in its own session with a margin of 0.10, and at -0.32 ns at sign-off
# (run R16). A third round with a margin of 0.30 ended at +0.30 ns in its
# session and at -0.56 ns at sign-off (run R18), so the margin stays at 0.10.
export ECO_SETUP_MARGIN = 0.10
# Clock pin slew at slow held below sign-off's 150 ps at typical (see eco_timing.tcl).
export ECO_CLOCK_SLEW = 0.20
# The diagonal registers that missed setup in every round start only paths
# with over 4 ns to spare, so the clock round delays their clock gates first,
# by pads of CLOCK_PAD_DELAY, until their inputs reach 0.15 ns. One pad,
# 0.1 ns, is the useful skew that the clock budget leaves inside the
# partition's window, next to the input capture registers' lead.
export ECO_CLOCK_ROUNDS = eco3
export ECO_SKEW_TARGET = 0.15
export ECO_SKEW_MAX_PADS = 1
# The ECO's session read the late port register of run R16 at 0.571 ns after
# the mean, where sign-off read 0.505 ns against its 0.5, so registers past
# 0.40 ns are moved.
export ECO_PORT_LATE = 0.40
# Sinks behind a balance pad that arrive over 0.25 ns after the registers'
# mean lose pads in the clock round (eco_timing.tcl, CLOCK OUTLIERS): a
# branch's tolerance of 0.15 ns and one pad of useful skew, the window that
# the clock budget gives above the mean (doc/physical.rst, Clock budget).
export ECO_CLOCK_LATE = 0.25
# The reset_n register drove 214 fF at sign-off over a route around the
# port band's full upright tracks (runs R46 and R47), and the partition
# missed setup by 0.077 ns from it. A register at its largest size that
# starts a path under the setup margin, drives over ECO_FAR_REGISTER_CAP
# and has ECO_FAR_REGISTER_ROOM of slack at its inputs moves to its loads,
# a port register only as far as the port band's edge (eco_timing.tcl, FAR
# REGISTERS).
export ECO_FAR_REGISTER_CAP = 100
export ECO_FAR_REGISTER_ROOM = 1.0

# ROUTING
# The hold repair of the revised minimum input budgets puts about 900 delay
# cells into the port band, and the global route ends over there by about
# 1,300 tracks (runs R36 to R40; with the delay cells removed, none). The
# route allows that congestion and the detailed router clears it.
# Upright tracks ran out east of the SRAM column: Metal4 stood full over
# 430 um of the logic, and the global router took a setup-critical net of
# the normaliser 550 um east around it and 900 um back (run R40, 1.5 ns of
# repeaters, the worst path at -0.715 ns), while Metal2 used 47% of the
# tracks that its derate of 0.65 left. A derate of 0.50 opens 43% more
# Metal2 to the global router.
export GRT_METAL2_ADJUSTMENT = 0.50
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/port_antennas.tcl
export PORT_DIODE = sg13g2_antennanp
export PORT_DIODE_REACH = 40
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# FINISHING
# Fill only, because the decap cells break the kit's Metal1 rules after routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
