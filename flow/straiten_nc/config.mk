LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(LEVEL_DIR)/../..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
FLOW_WORK ?= $(PROJECT_DIR)/build
export COMMON_DIR := $(PROJECT_DIR)/flow/common

include $(PROJECT_DIR)/flow/outline.mk

# DESIGN
export DESIGN_NAME = straiten_nc
export DESIGN_NICKNAME = straiten_nc
export PLATFORM = ihp-sg13g2
export SYNTH_HDL_FRONTEND = slang
# The partition is a black box here, known from its Liberty view. Its RTL is
# left out, because slang would give the black box the parameters of its body.
export VERILOG_FILES = $(RTL_DIR)/straiten_pkg.sv $(filter-out %/straiten_pkg.sv %/port_canceller.sv,$(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/straiten_nc_func.sdc
export LEVEL_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1
# The platform's value carries its own quotes, which break the flow's vars.tcl.
export REMOVE_CELLS_FOR_LEC = bondpad_70* sg13g2*

# MACRO VIEWS
# The partition is read as the abstract of its own run (make abstract-port_canceller).
SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PARTITION_VARIANT ?= eco
PARTITION_RESULTS = $(FLOW_WORK)/port_canceller/results/ihp-sg13g2/port_canceller/$(PARTITION_VARIANT)
export SRAM_MASTER = $(SRAM_NAME)
export PARTITION_MASTER = port_canceller
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef $(PARTITION_RESULTS)/port_canceller.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds $(PARTITION_RESULTS)/6_final.gds
SRAM_CORNER_TYP = typ_1p20V_25C
SRAM_CORNER_SLOW = slow_1p08V_125C
SRAM_CORNER_FAST = fast_1p32V_m55C
VIEW_CORNER_TYP = typ
VIEW_CORNER_SLOW = slow
VIEW_CORNER_FAST = fast
# Under 0.1.4 the partition is read by its views of that revision.
level_libs = $(SRAM_DIR)/lib/$(SRAM_NAME)_$(SRAM_CORNER_$(1)).lib \
  $(PARTITION_RESULTS)/port_canceller_$(VIEW_CORNER_$(1))$(2).lib
include $(PROJECT_DIR)/flow/common/liberty.mk
export CORNERS = slow fast

# SYNTHESIS
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export DIE_AREA = $(TOP_DIE_AREA)
export CORE_AREA = $(TOP_CORE_AREA)
export CHANNEL_WIDTH WEST_MARGIN NORTH_MARGIN
export MAKE_TRACKS = $(COMMON_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(COMMON_DIR)/sram_capture.tcl
# Only 37 um of spine are left above the SRAM, and the placer keeps other cells
# out of a region, so the band is kept to 15 um to leave room for its ties.
export SRAM_CAPTURE_DEPTH = 15
export MACRO_HALO = 10
# The equalizer ports' buffers and the clock root need about 1,500 um2 west
# of the SRAM, which a 30 um column holds. At 100 um the SRAM's east end
# stood under 80 of u_port0's pins, and global route ended 126 tracks over.
export INPUT_COLUMN = 30
export BANK_DEPTH = 80
export END_DENSITY = 0.65
export END_GAP = 20
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
# One TopMetal2 strap pitch, so that a strap of each supply crosses the
# clock corner's rows: at 45.36 um only a VSS strap did (run R38).
export CLOCK_CORNER_HEIGHT = 75.60
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# PINS
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3 Metal5

# PLACEMENT
# Timing-driven global placement stays off, the setting under which scan
# insertion is known to work on this kit.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl
# Repair works on every failing endpoint and aims 0.3 ns beyond the flow's
# estimates, as in the partition: the top skips repair after global route,
# and at the worst fifth it missed setup by 1.643 ns at sign-off (run R09).
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.3
export SCAN_CHAINS = 4
export SCAN_FIRST_BIT = 16

# CLOCK TREE
# The trunk is placed by its own script, and the tree builder only builds the
# clusters below the top's group nets. The fanout limit of 8 in the kit's
# Liberty binds the clock tree too.
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_SPACING = 900
export CLOCK_CHAIN_BUFFER = sg13g2_buf_2
export CLOCK_GATE_GROUP = 8
export CLOCK_GATE_SPAN = 120
export CLOCK_GATE_BUFFER = sg13g2_buf_4
export CLOCK_GROUP_STAGES = 1
export CLOCK_PAD_BUFFER = sg13g2_buf_2
# A drive of 2 on a partition's clock pin took 0.5 ns and left u_port3, the
# one branch not padded, 0.6 ns ahead of the others (run R35).
export PARTITION_PAD_BUFFER = sg13g2_buf_16
export CLOCK_LEAF_PAD_BUFFER = sg13g2_buf_4
export CLOCK_PAD_DELAY = 0.10
export SRAM_CLOCK_LEAD = 0.20
# Mean clock arrival at the partition's registers from its clock pin, as its
# slow timing view was written.
-include $(PARTITION_RESULTS)/clock_latency.mk
export PARTITION_CLOCK_LATENCY
# The views of release 1.1 time that mean without the SDC's derates (1.729
# ns in run R49, against R48's 1.801 with them), while every arrival that the
# top compares it with carries the late derate of 1.05. Unscaled, it hung
# the top's registers 0.07 ns early; flat timing of R49 reads the
# partition's mean 1.80 ns after its pin.
export PARTITION_CLOCK_DERATE = 1.05
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
# The builder's own rule for root nets (double spacing on every layer) is
# left off: with it the router counted 300 tracks for one wire (run R06).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -apply_ndr none \
  -macro_clustering_size $(CTS_CLUSTER_SIZE) -macro_clustering_max_diameter 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# The ECO reads sign-off's extraction, but the nets that it changes are only
# estimated, so repair keeps margins. Its first round ended at +0.12 ns setup
# and +0.05 ns hold in its own session with margins of 0.10 and 0.05, and at
# -0.46 and -0.019 ns at sign-off (run R17).
export ECO_SETUP_MARGIN = 0.30
export ECO_HOLD_MARGIN = 0.10
# Pins that the repair leaves short get one delay cell each (eco_timing.tcl,
# HOLD LEFTOVERS), where setup keeps a nanosecond.
export ECO_HOLD_CELL = sg13g2_dlygate4sd3_1
export ECO_HOLD_SETUP_ROOM = 1.0
# Output nets with over 150 fF of wire, back to the first cell that is not a
# buffer, get buffers every 250 um (eco_timing.tcl, LONG OUTPUT WIRES). Run
# R54's eq_ready nets carried 392 and 157 fF and the next 151 fF.
export ECO_OUTPUT_WIRE_FF = 150
# The first round balances the partitions' clock pins and the top's own
# groups on sign-off's extraction of the routed trunk
# (partition_clock_pins.tcl). A pad of drive 16 before a partition's clock
# pin is counted at 0.10 ns at slow: two of them took the latest sinks of
# u_port2 and u_port3 0.20 ns later, and the flat skew from 0.851 to 0.689
# ns, on R41's layout with R40's partition. With the partitions alone
# padded, run R49's east groups stood 0.25 and 0.30 ns before their
# partitions, and the flat skew read 0.683 ns.
export ECO_CLOCK_ROUNDS = eco1
export ECO_CLOCK_TCL = $(LEVEL_DIR)/partition_clock_pins.tcl
export PARTITION_CLOCK_PIN = clk
export PARTITION_PIN_PAD_DELAY = 0.10

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# Clock nets run east to west on Metal5 only, and north to south on Metal4
# and TopMetal1; in the west margin, where the trunk descends, Metal4 is
# closed to the router (fastroute.tcl). With TopMetal1 as the only upright
# layer, the leaf nets overflowed the spine by 345,000 tracks (run R06).
export CLOCK_ROUTING_LAYERS = Metal4-TopMetal1
# The platform's Metal5 capacitance (0.086 fF/um) is half the routed trunk's:
# its Metal5 spine nets of run R09 read 0.12 to 0.22 fF/um in the flow's
# extraction, about 0.17 on average, and each trunk stage took 0.27 to 0.35
# ns against 0.16 estimated, so the top's registers, padded to that estimate,
# came 0.7 to 1.0 ns after the partitions' on the routed layout. The tree is
# now estimated at Metal5's resistance and that capacitance.
export CLOCK_WIRE_RC = 6.84051E-04 1.7E-04
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/boundary_antennas.tcl
# The global route ends about 20 tracks over in the strip above the east end
# of the bit loading SRAM, which the detailed router clears.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Antennas are repaired on the guides before the first detailed pass. The
# detailed router's own rounds then needed six repairs to clear the last net.
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/antenna_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 8
# The flow's repair after global route added buffers there and its
# incremental route then stopped (GRT-0232, run R09). The top's own global
# route script (flow/common/global_route.tcl) repairs and routes again with
# -allow_congestion instead; the flow's stage, if run, skips its repair.
export SKIP_INCREMENTAL_REPAIR = 1
export BOUNDARY_DIODE = sg13g2_antennanp

# FINISHING
export PRE_FINAL_REPORT_TCL = $(COMMON_DIR)/unique_net_names.tcl
# Fill only, because the decap cells break the kit's Metal1 rules after routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
