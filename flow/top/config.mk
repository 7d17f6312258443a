export PLATFORM = ihp-sg13g2
export DESIGN_NAME = lfsu_top
export DESIGN_NICKNAME = lfsu_top

export TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_REPO_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
export TOP_PART_VIEWS ?= $(TOP_REPO_DIR)/build/part/views
TOP_PART_GDS ?= $(TOP_REPO_DIR)/build/part/results/ihp-sg13g2/lfsu_part/base/6_final.gds
include $(TOP_FLOW_DIR)/rtl.mk
TOP_RTL ?= $(addprefix $(TOP_REPO_DIR)/rtl/,$(TOP_RTL_FILES))

# libraries and corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_PART_VIEWS)/lfsu_part_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_PART_VIEWS)/lfsu_part_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(TOP_PART_VIEWS)/lfsu_part.lef
export ADDITIONAL_LIBS = $(TOP_PART_VIEWS)/lfsu_part_slow.lib

# synthesis
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_FLOW_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export TOP_WEST_COLUMN = 220
export TOP_EAST_COLUMN = 220
export TOP_NORTH_STRIP = 200
export TOP_SOUTH_STRIP = 60
export TOP_CHANNEL = 30
export TOP_CORE_MARGIN = 10
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export MAX_ROUTING_LAYER = TopMetal1
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/partitions.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/guides.tcl
export TOP_GUIDE_DENSITY = 0.35
export TOP_ROWSEQ_DENSITY = 0.55
export TOP_CORNER_CLEAR = 300
export TOP_NORTH_BUS_LANE = 80
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.45

# Both placer modes are off. The routability mode inflated the cells by 290% against the
# partitions and diverged (GPL-0307), and the timing mode stopped in its buffering (RSZ-2008).
# Setup is repaired after detailed placement instead.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/keepout.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place.tcl

# scan chains, stitched after global placement
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/stitch.tcl
export TOP_PART_CHAIN_LENGTH = 500
export TOP_SCAN_IN_RETIME = 8 9 10 11 12 13 14 15
export TOP_SCAN_CHAINS = $(WORK_HOME)/scan_chains.txt

# clock tree and repair
# CTS_ARGS replaces the separate settings, so the leaf cluster of 8 (the Liberty fanout limit)
# is repeated here. The tree's root still lands over the partition cluster, see cts.tcl.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -obstruction_aware \
  -sink_clustering_size 8 -sink_clustering_max_diameter 50 -distance_between_buffers 200
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/release_guides.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export TOP_SDC = $(TOP_FLOW_DIR)/constraints/flow.sdc
# at 0.05 the partition's extracted fast corner lost 0.06 ns of hold after routing
export HOLD_SLACK_MARGIN = 0.1
# Sign-off's slow corner takes the extraction's capacitance times 1.12 and read the aligner's
# read path 0.6 ns worse than the flow's own extraction did.
export SETUP_SLACK_MARGIN = 0.6
# the long station and lane nets get half of each limit free for the extracted values
export SLEW_MARGIN = 50
export CAP_MARGIN = 50

# routing
export MIN_ROUTING_LAYER = Metal2
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/antennas.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# finish: the partition's own layout is merged into the GDS
export ADDITIONAL_GDS = $(TOP_PART_GDS)
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
