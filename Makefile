# Barisal-XTC build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD_DIR := $(CURDIR)/build

.PHONY: all
all: tile-place

include flow/xtc_tile/tile.mk
include flow/xtc_top/top.mk
