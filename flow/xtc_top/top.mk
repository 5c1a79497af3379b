# xtc_top flow targets

TOP_BUILD := $(BUILD_DIR)/xtc_top
TOP_RESULTS := $(TOP_BUILD)/results
TOP_CONFIG := $(CURDIR)/flow/xtc_top/config.mk

# Tile views
# Until the tile flow delivers its own, the views are written here from the
# tile's database after its clock tree, or after placement where the tile has
# no tree yet.
TILE_VIEWS ?= $(TOP_BUILD)/tile_views
TILE_VIEW_SOURCE ?= $(firstword $(wildcard $(BUILD_DIR)/xtc_tile/results/4_cts.odb) \
	$(BUILD_DIR)/xtc_tile/results/3_place.odb)

# The platform sets DONT_USE_CELLS after the design's config, so the list goes on the command line.
# DFFHQx4 has no scan twin, and every flop must become an SDFH.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_FLOW := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_BUILD) \
	RESULTS_DIR=$(TOP_RESULTS) \
	LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_BUILD)/reports \
	OBJECTS_DIR=$(TOP_BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	TILE_VIEWS=$(TILE_VIEWS)

TOP_RTL := $(wildcard rtl/xtc_*.sv)
TOP_VIEWS := $(TILE_VIEWS)/xtc_tile.lef $(foreach corner,slow typical fast,$(TILE_VIEWS)/xtc_tile_$(corner).lib)
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_VIEWS) constraints/xtc_top.sdc flow/xtc_top/config.mk flow/common/synth.tcl
TOP_FLOORPLAN_INPUTS := flow/xtc_top/geometry.tcl flow/xtc_top/floorplan.tcl flow/xtc_top/macros.tcl \
	flow/xtc_top/pins.tcl flow/xtc_top/pdn.tcl flow/xtc_top/scan_insert.tcl \
	flow/common/scan_replace.tcl flow/common/clock_gate_test.tcl

.PHONY: top-views top-synth top-floorplan top-place top-cts top-bumps top-report top-signoff-early top-clean

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb

# Abstract and timing views of the placed tile, one corner a session
# The views come from the tile's SDC without set_driving_cell, which
# write_timing_model would count into every arc. They are written when
# missing or on top-views, never by the tile's own targets, so that a top run
# leaves the tile's build alone.
$(TOP_VIEWS) &:
	$(MAKE) --no-print-directory top-views

top-views:
	@echo "== xtc_top: tile views from $(TILE_VIEW_SOURCE)"
	test -f $(TILE_VIEW_SOURCE)
	mkdir -p $(TILE_VIEWS)/objects
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/xtc_tile/config.mk \
		OBJECTS_DIR=$(TILE_VIEWS)/objects vars
	grep -v set_driving_cell constraints/xtc_tile.sdc > $(TILE_VIEWS)/xtc_tile_views.sdc
	for corner in slow typical fast; do \
		FLOW_VARS=$(TILE_VIEWS)/objects/vars.tcl VIEW_ODB=$(TILE_VIEW_SOURCE) VIEW_CORNER=$$corner \
		VIEW_SDC=$(TILE_VIEWS)/xtc_tile_views.sdc VIEW_DIR=$(TILE_VIEWS) \
		openroad -no_init -threads $(NUM_CORES) -exit $(CURDIR)/flow/xtc_top/tile_views.tcl \
		> $(TILE_VIEWS)/tile_views_$$corner.log 2>&1 || exit 1; \
		tail -3 $(TILE_VIEWS)/tile_views_$$corner.log; \
	done

# Synthesis
# Later stages run the flow's do- targets, so that only this file's
# dependencies decide what is rebuilt.
$(TOP_RESULTS)/1_synth.odb: $(TOP_SYNTH_INPUTS)
	@echo "== xtc_top: synthesis"
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) synth
	grep -A3 "Chip area" $(TOP_BUILD)/reports/synth_stat.txt | tail -4

# Floorplan, macros, scan flops, taps and grid
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_INPUTS)
	@echo "== xtc_top: floorplan"
	$(TOP_FLOW) clean_floorplan
	$(TOP_FLOW) do-floorplan

# Global placement, pins, repair and detailed placement
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	@echo "== xtc_top: placement"
	$(TOP_FLOW) clean_place
	$(TOP_FLOW) do-place

# Clock tree, with the SRAMs on the register tree, and repair
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/xtc_top/cts_pre.tcl flow/xtc_top/cts_post.tcl \
	flow/common/post_cts.tcl
	@echo "== xtc_top: clock tree"
	grep -q "clock tree propagated" $(TILE_VIEWS)/tile_views_slow.log
	$(TOP_FLOW) clean_cts
	$(TOP_FLOW) do-cts

# Bump feed points for sign-off, from the grid on the floorplan
# The reports read the databases as they are and rebuild nothing.
top-bumps:
	@echo "== xtc_top: bump feed points"
	test -f $(TOP_RESULTS)/2_floorplan.odb
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=signoff/xtc_top.bumps.toml \
		openroad -no_init -exit flow/xtc_top/bumps.tcl

# Placed timing at the slow corner and a picture of the placement
top-report:
	@echo "== xtc_top: placed timing and picture"
	test -f $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) vars
	cd $(TOP_BUILD) && FLOW_VARS=$(TOP_BUILD)/objects/vars.tcl REPORT_ODB=$(TOP_RESULTS)/3_place.odb \
		openroad -no_init -threads $(NUM_CORES) -exit $(CURDIR)/flow/xtc_top/report_placed.tcl \
		> $(TOP_BUILD)/logs/report_placed.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/report_placed.log; exit 1)
	grep -A1 "^report_\|^worst\|^tns" $(TOP_BUILD)/logs/report_placed.log | grep -v "^--"
	python3 flow/xtc_top/picture.py $(TOP_BUILD)/reports/3_place.outlines $(TOP_BUILD)/reports/xtc_top_placed.png 900

# Early sign-off on the placed database
top-signoff-early:
	test -f $(TOP_RESULTS)/3_place.odb
	signoff run signoff/xtc_top.toml --early build/xtc_top/results/3_place.odb --out build/signoff_early/xtc_top

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects
