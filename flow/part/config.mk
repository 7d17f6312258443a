export PLATFORM = ihp-sg13g2
export DESIGN_NAME = lfsu_part
export DESIGN_NICKNAME = lfsu_part

export PART_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(PART_DIR)/../..)

# design
PART_MODULES = lfsu_part lfsu_wrctl lfsu_mapsched lfsu_rowinterp lfsu_coord lfsu_gather lfsu_bilerp lfsu_pctl \
  lfsu_bank_ram lfsu_map_ram lfsu_clkgate lfsu_sync lfsu_rst_sync
export VERILOG_FILES ?= $(foreach module,$(PART_MODULES),$(REPO_DIR)/rtl/$(module).v)
export SDC_FILE = $(PART_DIR)/constraints/flow.sdc

# SRAM views from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
# The flow reads a run-time copy of each SRAM's LEF with its pins' gate areas scaled by
# PART_SRAM_GATE_SCALE, so that antenna repair allows for the kit's deck, which reads the smaller
# drawn gate and the SRAM's own Metal2 (scripts/sram_antenna_lef.py, written by part.mk).
export PART_SRAM_LEF_DIR ?= $(REPO_DIR)/build/sram_lef
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(PART_SRAM_LEF_DIR)/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

# corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export PART_UTILIZATION = 0.56
export PART_CELL_GROWTH = 1.10
export PART_BANK_GAP = 25
export PART_EDGE_GAP = 12.5
export CORE_MARGIN = 17.5
export MAKE_TRACKS = $(PART_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(PART_DIR)/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(PART_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PART_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PART_DIR)/pins.tcl
export MACRO_PLACE_HALO = 10 10
export PART_ROW_MIN_WIDTH = 20
export TAPCELL_TCL = $(PART_DIR)/tapcell.tcl
export PDN_TCL = $(PART_DIR)/pdn.tcl

# placement, with the scan chains stitched after global placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PART_DIR)/scan_stitch.tcl
export PART_SCAN_CHAINS = $(WORK_HOME)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(PART_DIR)/place.tcl

# clock tree and repair
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PART_DIR)/cts.tcl
export PART_FLOW_SDC = $(PART_DIR)/constraints/flow.sdc
export PART_SRAM_CLOCK_LEAD = 0.5
# at 0.05 the extracted fast corner still lost 0.06 ns of hold after routing
export HOLD_SLACK_MARGIN = 0.1

# Extracted slew and capacitance on the long SRAM pin nets came out 1.7 to
# 1.9 times the global-route estimate, so repair keeps half of each limit free.
export SLEW_MARGIN = 50
export CAP_MARGIN = 50

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PART_DIR)/antenna_ports.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
