# xtc_tile flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW_DIR := $(PROJECT_ROOT)/flow/xtc_tile
COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

# Design
export DESIGN_NAME = xtc_tile
export DESIGN_NICKNAME = xtc_tile
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/xtc_tile*.sv) \
                              $(wildcard $(PROJECT_ROOT)/rtl/xtc_multiplier*.sv) \
                              $(wildcard $(PROJECT_ROOT)/rtl/xtc_recip*.sv)) \
                       $(PROJECT_ROOT)/rtl/xtc_clock_gate.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/xtc_tile.sdc
export SYNTH_HDL_FRONTEND = slang

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT. SLVT is kept out of synthesis (below) and enters only
# through timing repair, which keeps it under the block's 28% share.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT = $(COMMON_FLOW_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# ABC maps with LVT and RVT alone; it would take SLVT wherever it is fastest, 35% of the cells at the first run.
export SYNTH_DONT_USE = *_ASAP7_75t_SL

# Floorplan
export DIE_AREA = 0 0 76.410 150.660
export CORE_AREA = 1.080 1.080 75.330 149.580
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_insert.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/connect_supplies.tcl

# Timing repair
# Hold inside a block reads 4 to 6 ps worse in flat timing than alone, so the tile keeps 6 ps.
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 0

# Clock tree
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Repair runs in the hook, after the SDC is read again against the built tree; SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts_post.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
