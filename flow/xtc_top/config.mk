# xtc_top flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR := $(PROJECT_ROOT)/flow/xtc_top
COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

# Design
# The tile's RTL is read for its ports only, and its Liberty view makes it a black box.
export DESIGN_NAME = xtc_top
export DESIGN_NICKNAME = xtc_top
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/xtc_*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/xtc_top.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = xtc_tile

# Macros
# TILE_VIEWS holds the tile's abstract and its timing views at each corner.
SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(TILE_VIEWS)/xtc_tile.lef $(SRAM_LEF)
export ADDITIONAL_LIBS = $(TILE_VIEWS)/xtc_tile_slow.lib $(SRAM_LIB)
# The kit ships no layout for the SRAM, so the merge leaves its cell empty.
TILE_GDS ?= $(PROJECT_ROOT)/build/xtc_tile/eco/results/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram_256x128

# Libraries and corners
# LVT comes first so that flops and clock buffers are LVT, as in the tile.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/xtc_tile_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/xtc_tile_fast.lib $(SRAM_LIB)

# Synthesis
# Hierarchical synthesis keeps the row registers of both rows of a lane,
# which flat synthesis would merge into one.
export SYNTH_SCRIPT = $(COMMON_FLOW_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Placement
export PLACE_DENSITY = 0.60
# Fix the reset port registers and stitch before the pins are placed, so that
# each scan port lands beside its chain.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_release.tcl

# Timing repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Clock tree
# Wide clock gates are split, the tiles get a tree of their own balanced to
# their internal registers, and the SRAMs hang on the register tree.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# cts_post.tcl reads the tiles' internal latency from their slow view.
export TILE_VIEWS
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)

# Global route
# The flow keeps the floorplan's layer settings, so the top's own are set
# again ahead of global routing.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_layers.tcl
# flow/xtc_top/grt.tcl runs the step in place of the flow's own.

# Reports
# M8 and M9 have no resistance in the platform, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
