# Flat timing across the hierarchy

FLAT_BUILD := $(BUILD_DIR)/flat
FLAT_THREADS := 2
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

# Netlists, parasitics and sign-off runs of both levels
# ASAP7 has one set of extraction rules, so one SPEF a level serves both corners.
FLAT_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_FINAL_RESULTS)/6_final.spef
# The tile is the hold ECO's, the one that the top reads and that was signed off.
FLAT_TILE_NETLIST ?= $(TILE_ECO_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(TILE_ECO_RESULTS)/6_final.spef
FLAT_SIGNOFF_TILE ?= $(BUILD_DIR)/signoff/xtc_tile
FLAT_SIGNOFF_TOP ?= $(BUILD_DIR)/signoff/xtc_top
FLAT_OUT ?= $(FLAT_BUILD)/final

FLAT_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(FLAT_BUILD)/objects/vars.tcl \
	FLAT_TOP_NETLIST=$(abspath $(FLAT_OUT))/inputs/xtc_top.v FLAT_TOP_SPEF=$(abspath $(FLAT_OUT))/inputs/xtc_top.spef \
	FLAT_TILE_NETLIST=$(abspath $(FLAT_OUT))/inputs/xtc_tile.v FLAT_TILE_SPEF=$(abspath $(FLAT_OUT))/inputs/xtc_tile.spef \
	FLAT_SIGNOFF_TILE=$(abspath $(FLAT_SIGNOFF_TILE)) FLAT_SIGNOFF_TOP=$(abspath $(FLAT_SIGNOFF_TOP)) \
	FLAT_SDC=$(CURDIR)/constraints/xtc_top.sdc

.PHONY: flat-timing flat-placed flat-vars

# Library lists of the top's flow
flat-vars:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/xtc_top/config.mk \
		WORK_HOME=$(FLAT_BUILD) OBJECTS_DIR=$(FLAT_BUILD)/objects LOG_DIR=$(FLAT_BUILD)/logs \
		REPORTS_DIR=$(FLAT_BUILD)/reports RESULTS_DIR=$(FLAT_BUILD)/results \
		TILE_VIEWS=$(BUILD_DIR)/xtc_top/tile_views vars

# One session for each mode and corner, one after another
# Each session holds the whole block with sixteen tiles' parasitics, about 12 GB. The sessions
# read copies of the inputs, so that a level rebuilt during the run cannot change them.
define flat_sessions
	@echo "== flat: xtc_top from $(FLAT_TOP_NETLIST) and $(FLAT_TILE_NETLIST)"
	rm -rf $(FLAT_OUT)
	mkdir -p $(FLAT_OUT)/inputs
	ls -l --time-style=+%F.%T $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) \
		| tee $(FLAT_OUT)/inputs/sources.txt
	cp $(FLAT_TOP_NETLIST) $(FLAT_OUT)/inputs/xtc_top.v
	cp $(FLAT_TOP_SPEF) $(FLAT_OUT)/inputs/xtc_top.spef
	cp $(FLAT_TILE_NETLIST) $(FLAT_OUT)/inputs/xtc_tile.v
	cp $(FLAT_TILE_SPEF) $(FLAT_OUT)/inputs/xtc_tile.spef
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			echo "== flat: $$mode at $$corner"; \
			{ $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT)/$${mode}_$$corner \
				/usr/bin/time -v -o $(FLAT_OUT)/$${mode}_$$corner.time \
				sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(CURDIR)/flow/flat/flat_timing.tcl 2>&1; } \
				| tee $(FLAT_OUT)/$${mode}_$$corner.log | grep --line-buffered -E '^flat_timing|^  |^Error'; \
		done; \
	done
	python3 flow/flat/compare.py $(FLAT_OUT)
endef

flat-timing: flat-vars
	$(flat_sessions)

# Flat timing of the placed top
# The netlist and a placement estimate of the top's parasitics come from FLAT_TOP_ODB, so that
# the script can run before the top is routed. A placed top has no clock tree, so its slacks
# show the clock nets unbuffered.
FLAT_TOP_ODB ?= $(BUILD_DIR)/xtc_top/results/3_place.odb

flat-placed: FLAT_OUT = $(FLAT_BUILD)/placed
flat-placed: FLAT_TOP_NETLIST = $(FLAT_BUILD)/placed_top/xtc_top.v
flat-placed: FLAT_TOP_SPEF = $(FLAT_BUILD)/placed_top/xtc_top.spef
flat-placed: flat-vars
	@echo "== flat: netlist and estimated parasitics of $(FLAT_TOP_ODB)"
	test -f $(FLAT_TOP_ODB)
	mkdir -p $(FLAT_BUILD)/placed_top
	FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(FLAT_BUILD)/objects/vars.tcl PLACED_ODB=$(abspath $(FLAT_TOP_ODB)) \
		PLACED_NETLIST=$(FLAT_TOP_NETLIST) PLACED_SPEF=$(FLAT_TOP_SPEF) \
		openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit $(CURDIR)/flow/flat/placed_top.tcl
	$(flat_sessions)
