# xtc_tile flow targets

TILE_BUILD := $(BUILD_DIR)/xtc_tile
TILE_RESULTS := $(TILE_BUILD)/results
TILE_CONFIG := $(CURDIR)/flow/xtc_tile/config.mk

# The platform sets DONT_USE_CELLS after the design's config, so the list goes on the command line.
# DFFHQx4 has no scan twin, and every flop must become an SDFH.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TILE_FLOW := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TILE_CONFIG) \
	WORK_HOME=$(TILE_BUILD) \
	RESULTS_DIR=$(TILE_RESULTS) \
	LOG_DIR=$(TILE_BUILD)/logs \
	REPORTS_DIR=$(TILE_BUILD)/reports \
	OBJECTS_DIR=$(TILE_BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(TILE_DONT_USE)"

TILE_RTL := $(wildcard rtl/xtc_tile*.sv rtl/xtc_multiplier*.sv rtl/xtc_recip*.sv) rtl/xtc_clock_gate.sv
TILE_SYNTH_INPUTS := $(TILE_RTL) constraints/xtc_tile.sdc flow/xtc_tile/config.mk flow/common/synth.tcl
TILE_FLOORPLAN_INPUTS := flow/xtc_tile/pins.tcl flow/xtc_tile/scan_insert.tcl flow/xtc_tile/pdn.tcl \
	flow/common/scan_replace.tcl flow/common/clock_gate_test.tcl
TILE_PLACE_INPUTS := flow/xtc_tile/scan_stitch.tcl flow/common/scan_stitch.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-eco tile-views tile-picture \
	tile-report tile-check tile-signoff-early tile-signoff tile-clean

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds

# Synthesis
# Later stages run the flow's do- targets, so that only the dependencies here decide what is rebuilt.
$(TILE_RESULTS)/1_synth.odb: $(TILE_SYNTH_INPUTS)
	@echo "== xtc_tile: synthesis"
	$(TILE_FLOW) clean_synth
	$(TILE_FLOW) synth

# Floorplan, scan flops, pins, taps and grid
$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_FLOORPLAN_INPUTS)
	@echo "== xtc_tile: floorplan"
	$(TILE_FLOW) clean_floorplan
	$(TILE_FLOW) do-floorplan

# Global placement, scan chains, repair and detailed placement
$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_PLACE_INPUTS)
	@echo "== xtc_tile: placement"
	$(TILE_FLOW) clean_place
	$(TILE_FLOW) do-place

# Clock tree, then timing repair against the budgets of the built tree
$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb flow/xtc_tile/cts_pre.tcl flow/xtc_tile/cts_post.tcl \
	flow/common/post_cts.tcl
	@echo "== xtc_tile: clock tree"
	$(TILE_FLOW) clean_cts
	$(TILE_FLOW) do-cts

# Global route, then repair against its parasitics
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb
	@echo "== xtc_tile: global route"
	$(TILE_FLOW) do-5_1_grt

# Detailed route and fill cells
$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	@echo "== xtc_tile: detailed route"
	$(TILE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, final report and GDS
$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb
	@echo "== xtc_tile: final report and GDS"
	$(TILE_FLOW) do-finish
	$(TILE_FLOW) do-gds

# Hold ECO on the routed tile
# The flow repairs hold last at global route, and the routed wires took about 13 ps from the root registers'
# paths at the fast corner. The ECO repairs hold against extracted parasitics and writes its database as the
# fill stage of its own results folder, where the flow's final report and GDS then run.
TILE_ECO := $(TILE_BUILD)/eco
TILE_ECO_RESULTS := $(TILE_ECO)/results
TILE_ECO_HOLD_MARGIN := 8

TILE_ECO_FLOW := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TILE_CONFIG) \
	WORK_HOME=$(TILE_BUILD) \
	RESULTS_DIR=$(TILE_ECO_RESULTS) \
	LOG_DIR=$(TILE_ECO)/logs \
	REPORTS_DIR=$(TILE_ECO)/reports \
	OBJECTS_DIR=$(TILE_ECO)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(TILE_DONT_USE)"

tile-eco: $(TILE_ECO_RESULTS)/6_final.gds

$(TILE_ECO_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.gds flow/xtc_tile/eco.tcl constraints/xtc_tile.sdc
	@echo "== xtc_tile: hold ECO"
	rm -rf $(TILE_ECO)
	mkdir -p $(TILE_ECO_RESULTS)
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_ECO_RESULTS)/6_1_fill.sdc
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_ECO_RESULTS)/6_final.sdc
	ECO_ODB=$(TILE_RESULTS)/6_final.odb ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) \
		$(TILE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_tile/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	@echo "== xtc_tile: final report and GDS of the ECO"
	$(TILE_ECO_FLOW) do-6_report
	python3 flow/xtc_tile/def_split_ends.py $(TILE_ECO_RESULTS)/6_final.def
	$(TILE_ECO_FLOW) do-gds

# Abstract and timing views of the ECO's tile for the top, one corner a session
# TILE_VIEW_SOURCE names another results folder, such as the flow's own.
# The top reads the views folder while it builds, so the new set is written beside it and swapped in by one
# rename, and a reader never sees half a set.
TILE_VIEW_DIR := $(TILE_BUILD)/views
TILE_VIEW_NEW := $(TILE_BUILD)/views.new
TILE_VIEW_SOURCE ?= $(TILE_ECO_RESULTS)
TILE_VIEW_FILES := $(TILE_VIEW_DIR)/xtc_tile.lef $(foreach corner,slow typical fast,$(TILE_VIEW_DIR)/xtc_tile_$(corner).lib)

tile-views: $(TILE_VIEW_FILES)

$(TILE_VIEW_FILES) &: $(TILE_VIEW_SOURCE)/6_final.gds flow/xtc_tile/views.tcl constraints/xtc_tile.sdc
	@echo "== xtc_tile: views"
	rm -rf $(TILE_VIEW_NEW)
	mkdir -p $(TILE_VIEW_NEW)
	$(TILE_FLOW) vars
	grep -v set_driving_cell constraints/xtc_tile.sdc > $(TILE_VIEW_NEW)/xtc_tile_views.sdc
	for corner in slow typical fast; do \
		echo "== xtc_tile: $$corner view"; \
		FLOW_VARS=$(TILE_BUILD)/objects/vars.tcl VIEW_CORNER=$$corner VIEW_ODB=$(TILE_VIEW_SOURCE)/6_final.odb \
		VIEW_SPEF=$(TILE_VIEW_SOURCE)/6_final.spef VIEW_SDC=$(TILE_VIEW_NEW)/xtc_tile_views.sdc VIEW_DIR=$(TILE_VIEW_NEW) \
		openroad -no_init -threads $(NUM_CORES) -exit $(CURDIR)/flow/xtc_tile/views.tcl \
		> $(TILE_VIEW_NEW)/views_$$corner.log 2>&1 || { tail -20 $(TILE_VIEW_NEW)/views_$$corner.log; exit 1; }; \
		tail -2 $(TILE_VIEW_NEW)/views_$$corner.log; \
	done
	if [ -d $(TILE_VIEW_DIR) ]; then \
		mv -T --exchange $(TILE_VIEW_NEW) $(TILE_VIEW_DIR) && rm -rf $(TILE_VIEW_NEW); \
	else \
		mv $(TILE_VIEW_NEW) $(TILE_VIEW_DIR); \
	fi
	@echo "== xtc_tile: views in $(TILE_VIEW_DIR)"

# Picture of the routed tile
tile-picture: $(TILE_ECO_RESULTS)/6_final.gds
	@echo "== xtc_tile: routed picture"
	$(TILE_FLOW) vars
	cd $(TILE_BUILD) && QT_QPA_PLATFORM=offscreen FLOW_VARS=$(TILE_BUILD)/objects/vars.tcl \
		PICTURE_ODB=$(TILE_ECO_RESULTS)/6_final.odb PICTURE_FILE=$(TILE_BUILD)/reports/routed.png \
		openroad -no_init -threads $(NUM_CORES) -exit $(CURDIR)/flow/xtc_tile/picture.tcl
	convert $(TILE_BUILD)/reports/routed.png -resize 70% -colors 64 doc/images/xtc_tile_routed.png

# Placed timing at the slow corner and a picture of the placement
tile-report: $(TILE_RESULTS)/3_place.odb
	@echo "== xtc_tile: placed timing and picture"
	$(TILE_FLOW) vars
	cd $(TILE_BUILD) && QT_QPA_PLATFORM=offscreen FLOW_VARS=$(TILE_BUILD)/objects/vars.tcl PROJECT_ROOT=$(CURDIR) \
		openroad -no_init -threads $(NUM_CORES) -exit $(CURDIR)/flow/common/report_placed.tcl \
		2>&1 | tee $(TILE_BUILD)/logs/report_placed.log

# Floorplan and scan targets on the placed database
tile-check: $(TILE_RESULTS)/3_place.odb
	@echo "== xtc_tile: floorplan check"
	$(TILE_FLOW) vars
	FLOW_VARS=$(TILE_BUILD)/objects/vars.tcl LEVEL_TARGETS=$(CURDIR)/flow/xtc_tile/targets.tcl \
		CHECK_ODB=$(TILE_RESULTS)/3_place.odb \
		openroad -no_init -threads $(NUM_CORES) -exit $(CURDIR)/flow/common/check_floorplan.tcl

# Early sign-off on the placed database
tile-signoff-early: $(TILE_RESULTS)/3_place.odb
	signoff run signoff/xtc_tile.toml --early build/xtc_tile/results/3_place.odb --out build/signoff_early/xtc_tile

# Whole sign-off run on the ECO's tile
tile-signoff: $(TILE_ECO_RESULTS)/6_final.gds
	signoff run signoff/xtc_tile.toml --out build/signoff/xtc_tile -j $(NUM_CORES)

tile-clean:
	rm -rf $(TILE_BUILD)/results $(TILE_BUILD)/logs $(TILE_BUILD)/reports $(TILE_BUILD)/objects $(TILE_ECO)
