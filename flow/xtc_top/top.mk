# xtc_top flow targets

TOP_BUILD := $(BUILD_DIR)/xtc_top
TOP_RESULTS := $(TOP_BUILD)/results
TOP_CONFIG := $(CURDIR)/flow/xtc_top/config.mk

# Tile views
# The top reads the routed tile's views (make tile-views). CI, which has no
# routed tile, passes TILE_VIEWS=$(EARLY_VIEWS) after top-views has written
# views from the tile's placed database.
TILE_VIEWS ?= $(BUILD_DIR)/xtc_tile/views
EARLY_VIEWS := $(TOP_BUILD)/tile_views
EARLY_VIEW_SOURCE ?= $(BUILD_DIR)/xtc_tile/results/3_place.odb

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
TILE_VIEWS_STAMP := $(TOP_BUILD)/tile_views.md5
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TILE_VIEWS_STAMP) constraints/xtc_top.sdc flow/xtc_top/config.mk flow/common/synth.tcl
TOP_FLOORPLAN_INPUTS := flow/xtc_top/geometry.tcl flow/xtc_top/floorplan.tcl flow/xtc_top/macros.tcl \
	flow/xtc_top/pins.tcl flow/xtc_top/pdn.tcl flow/xtc_top/scan_insert.tcl \
	flow/common/scan_replace.tcl flow/common/clock_gate_test.tcl

.PHONY: top-views handoff top-synth top-floorplan top-place top-cts top-grt top-route top-final top-final-flow top-picture top-bumps top-report \
	top-signoff-early top-signoff top-clean top-eco2 top-eco3 top-eco4 top-eco5

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb

# Tile views by content
# The stamp changes only when a view's content does, so that a rewritten but
# equal view set rebuilds nothing, and the top never rebuilds the tile.
.PHONY: top-views-stamp
$(TILE_VIEWS_STAMP): top-views-stamp
	@mkdir -p $(TOP_BUILD)
	@for view in xtc_tile.lef xtc_tile_slow.lib xtc_tile_typical.lib xtc_tile_fast.lib; do \
		test -s $(TILE_VIEWS)/$$view || { echo "top.mk: $(TILE_VIEWS)/$$view is missing (make tile-views)"; exit 1; }; \
	done
	@cd $(TILE_VIEWS) && md5sum xtc_tile.lef xtc_tile_slow.lib xtc_tile_typical.lib xtc_tile_fast.lib > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Early views from the placed tile, one corner a session
# The views come from the tile's SDC without set_driving_cell, which
# write_timing_model would count into every arc.
top-views:
	@echo "== xtc_top: early tile views from $(EARLY_VIEW_SOURCE)"
	test -f $(EARLY_VIEW_SOURCE)
	mkdir -p $(EARLY_VIEWS)/objects
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/xtc_tile/config.mk \
		OBJECTS_DIR=$(EARLY_VIEWS)/objects vars
	grep -v set_driving_cell constraints/xtc_tile.sdc > $(EARLY_VIEWS)/xtc_tile_views.sdc
	for corner in slow typical fast; do \
		FLOW_VARS=$(EARLY_VIEWS)/objects/vars.tcl VIEW_ODB=$(EARLY_VIEW_SOURCE) VIEW_CORNER=$$corner \
		VIEW_SDC=$(EARLY_VIEWS)/xtc_tile_views.sdc VIEW_DIR=$(EARLY_VIEWS) \
		openroad -no_init -threads $(NUM_CORES) -exit $(CURDIR)/flow/xtc_top/tile_views.tcl \
		> $(EARLY_VIEWS)/tile_views_$$corner.log 2>&1 || exit 1; \
		tail -3 $(EARLY_VIEWS)/tile_views_$$corner.log; \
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

# Global placement, reset registers, scan chains, pins, repair and detailed placement
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb flow/xtc_top/scan_stitch.tcl flow/common/scan_stitch.tcl \
	flow/xtc_top/place_skip_io.tcl flow/xtc_top/reset_registers.tcl flow/xtc_top/place_release.tcl
	@echo "== xtc_top: placement"
	$(TOP_FLOW) clean_place
	$(TOP_FLOW) do-place

# Clock tree, with the SRAMs on the register tree, and repair
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/xtc_top/cts_pre.tcl flow/xtc_top/cts_post.tcl \
	flow/common/post_cts.tcl
	@echo "== xtc_top: clock tree"
	$(TOP_FLOW) clean_cts
	$(TOP_FLOW) do-cts

# Global route, kept as a checkpoint, then repair against its parasitics
$(TOP_RESULTS)/5_1_grt_route.odb: $(TOP_RESULTS)/4_cts.odb flow/xtc_top/grt_layers.tcl flow/xtc_top/grt.tcl
	@echo "== xtc_top: global route"
	rm -f $(TOP_RESULTS)/5_1_grt_route.odb $(TOP_RESULTS)/5_1_grt_route.sdc
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_top/grt.tcl RUN_LOG_NAME_STEM=5_1_grt_route
	test -f $(TOP_RESULTS)/5_1_grt_route.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/5_1_grt_route.odb flow/xtc_top/grt_repair.tcl constraints/xtc_top.sdc
	@echo "== xtc_top: repair on the global route"
	rm -f $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_top/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $(TOP_RESULTS)/5_1_grt.odb

# Detailed route and fill cells
# The route ends with iteration 1 (passes 0 and 1). The ECO stage takes every signal net's wires off and routes
# the whole die again with its timing repair (ECO_REROUTE=all), so this route serves only the ECO's extraction
# and its markers are not read. The later passes rip up and route again the boxes around markers.
# xtc_top_route_5 left 10,749 violations after iteration 1 (2 h 0 min) and 673 after iteration 4 (2 h 47 min);
# xtc_top_route_6 left 14,997 after iteration 1 (1 h 38 min), every signal net with a wire (eco_open.tcl);
# xtc_top_route_4 had stood at 36 after iteration 14, 3 h 25 min in. The kit has no
# antenna rules (signoff's antenna check has nothing to judge), so the flow's antenna round after the route
# is skipped.
TOP_DRT_ITERATIONS := 1

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	@echo "== xtc_top: detailed route"
	$(TOP_FLOW) DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_ITERATIONS) SKIP_ANTENNA_REPAIR_POST_DRT=1 \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The flow's own final report and GDS of the routed top, before the ECO
# signoff judges it with -D top_final=build/xtc_top/results.
top-final-flow: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb flow/xtc_top/names.tcl flow/xtc_top/layer_rc.tcl
	@echo "== xtc_top: final report and GDS of the flow's route"
	$(TOP_FLOW) do-finish
	python3 flow/xtc_tile/def_split_ends.py $(TOP_RESULTS)/6_final.def
	$(TOP_FLOW) do-gds

# Timing and marker ECO on the routed top, then the final report and GDS with the tiles merged in
# The ECO extracts the flow's routed top in a session of its own, re-balances the clock trees and repairs
# slew, setup and hold on those parasitics, and writes its placed database (5_5_eco.odb) with every
# signal net's wires taken off and its global routes kept. eco_route.tcl then routes it in detail and
# writes the fill stage of the ECO's own results folder, eco_open.tcl checks that no signal net is left
# open, and the flow's final report and GDS run there. The second round starts from this folder.
TOP_ECO := $(TOP_BUILD)/eco
TOP_ECO_RESULTS := $(TOP_ECO)/results
TOP_ECO_FLOW_ARGS := --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_BUILD) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	TILE_VIEWS=$(TILE_VIEWS)
TOP_ECO_FLOW := $(MAKE) $(TOP_ECO_FLOW_ARGS) RESULTS_DIR=$(TOP_ECO_RESULTS) LOG_DIR=$(TOP_ECO)/logs \
	REPORTS_DIR=$(TOP_ECO)/reports OBJECTS_DIR=$(TOP_ECO)/objects
TOP_ECO_COMMON := ECO_HOLD_MARGIN=10 ECO_TILE_SLEW=250 ECO_DRT_ITERATIONS=22 ECO_DRT_ATTEMPTS=3
# The second round routes every signal net again and reads no marker of this round, so this round's route
# ends with iteration 1 as the flow's does (ECO_DRT_ITERATIONS after TOP_ECO_COMMON's); it serves only the
# second round's extraction. xtc_top_eco_16's route took 2 h 40 min to iteration 4, 52 minutes and about an
# hour of it in passes 0 and 1.
TOP_ECO_ENV := $(TOP_ECO_COMMON) ECO_DRT_ITERATIONS=1 ECO_ODB=$(TOP_RESULTS)/5_route.odb ECO_NAMED_ODB=$(TOP_ECO_RESULTS)/5_route.odb \
	ECO_SPEF=$(TOP_ECO_RESULTS)/5_route.spef ECO_DRC=$(TOP_BUILD)/reports/5_route_drc.rpt \
	ECO_CLOCK=rebalance ECO_SLEW_DRIVERS=0 ECO_MARKER_BLOCKAGES=0 ECO_REROUTE=all
# The second round extracts this round's routed pad nets and trims the trees on them, so this round's pads
# (clock_eco) may stand a little farther from their loads than the second round's own (clock_trim, 20 um),
# and the second round checks them at this reach too. Beside the dense u_window_fifo rows, legalization put
# three of this round's pads 20.0 to 22.4 um from their registers (xtc_top_eco_16).
TOP_ECO_PAD_REACH := 25
TOP_ECO_SCRIPTS := flow/xtc_top/eco_extract.tcl flow/xtc_top/eco.tcl flow/xtc_top/eco_guides.tcl flow/xtc_top/eco_route.tcl flow/xtc_top/eco_drt.tcl \
	flow/xtc_top/eco_open.tcl flow/xtc_top/eco_pads.tcl flow/xtc_top/eco_edges.tcl flow/xtc_top/clock_eco.tcl flow/xtc_top/names.tcl \
	flow/xtc_top/layer_rc.tcl constraints/xtc_top.sdc

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_ECO_SCRIPTS)
	@echo "== xtc_top: ECO on the routed top"
	rm -rf $(TOP_ECO)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(TOP_ECO_ENV) $(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(TOP_ECO_ENV) ECO_ODB=$(TOP_ECO_RESULTS)/5_route.odb \
		$(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_top/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	test -f $(TOP_ECO_RESULTS)/5_5_eco.odb
	PADS_ODB=$(TOP_ECO_RESULTS)/5_5_eco.odb ECO_PAD_REACH="clock_eco $(TOP_ECO_PAD_REACH)" openroad -no_init -exit $(CURDIR)/flow/xtc_top/eco_pads.tcl
	$(TOP_ECO_ENV) $(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_top/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	OPEN_ODB=$(TOP_ECO_RESULTS)/6_1_fill.odb openroad -no_init -exit $(CURDIR)/flow/xtc_top/eco_open.tcl
	@echo "== xtc_top: final report and GDS"
	$(TOP_ECO_FLOW) do-6_report do-6_final.sdc
	python3 flow/xtc_tile/def_split_ends.py $(TOP_ECO_RESULTS)/6_final.def
	$(TOP_ECO_FLOW) do-gds

# Second ECO round on the first round's routed top (make top-eco2), which top-final builds
# It extracts the first round's database with the sign-off extraction's cut resistances, trims the clock
# branches more than ECO_CLOCK_WINDOW from the registers' mean and brings the tiles' clock pins to the
# registers' mean less the tile's own mean register arrival (tile_clock_mean.tcl), mends the slew nets
# that repair_design leaves, repairs on those wires, puts M2 routing blockages along the tiles' edges for
# the route, and routes every signal net again. Routing only the nets of changed cells among the
# kept wires stopped on DRT-1231 halfway through the first pass, as in xtc_top_eco_3; the full route of
# xtc_top_eco_6 did not converge within the session, around hold buffers crowded into a column channel
# beside u_collect (runs/xtc_top_eco_6.rst). The tiles now aim 15 ps after the mean and the hold repair
# may use delay cells, which two studies judged at the placed stage only (2,219 and then 1,554 hold
# buffers for 3,959, and 69 new ones in that channel for 139); a route with them (xtc_top_eco_7) stood at
# 12,260 violations after two iterations and was stopped. xtc_top_eco_8 routed it to the end (5 markers),
# and its hold repair had left delay cells at the driver's end of long runs (setup -112.1 ps, 152 slew pins
# at SS in xtc_top_signoff_4), so the round now puts each new delay cell beside its loads
# (ECO_HOLD_DELAY_REACH, in um) and an M2 blockage along every tile edge in place of those at the markers
# (ECO_EDGE_BLOCKAGES); both were judged at the placed stage only (runs/xtc_top_eco_8.rst).
# This recipe routed to 15 M4 markers in xtc_top_eco_9, whose database the closing ECO starts from.
# The trim takes out a register's sole pad where the pad's driver stands within 20 um
# (ECO_CLOCK_SOLE_PAD_REACH=20), and a branch that keeps pads it cannot give up leaves its sub-branches to
# move the rest: on xtc_top_eco_16's database the latest register came from 65 ps after the registers'
# mean (the skids' port_blocked) to 41.5 ps with both, judged at the placed stage (runs/xtc_top_eco_16.rst).
# clock_eco.tcl can also bring each tile's and SRAM's clock pin nearer its target by the
# threshold voltage of its pads (ECO_CLOCK_FINE=1), and eco_edges.tcl can run the strips on M4 as well
# (ECO_EDGE_LAYERS="M2 M4"). xtc_top_eco_10 routed with all three and was stopped after two passes: the
# M4 strips left each pin's track too narrow a gap, and 8,195 of its markers were M4 wires in those
# gaps against the strips (runs/xtc_top_eco_10.rst). eco_edges.tcl now widens each gap by the spacing
# that the router keeps from a blockage, which a session checked on xtc_top_eco_9's database only.
# ECO_CLOCK_FINE has not been routed without the strips.
TOP_ECO2 := $(TOP_BUILD)/eco2
TOP_ECO2_RESULTS := $(TOP_ECO2)/results
TOP_ECO2_FLOW := $(MAKE) $(TOP_ECO_FLOW_ARGS) RESULTS_DIR=$(TOP_ECO2_RESULTS) LOG_DIR=$(TOP_ECO2)/logs \
	REPORTS_DIR=$(TOP_ECO2)/reports OBJECTS_DIR=$(TOP_ECO2)/objects
# The sign-off extraction gives each cut a resistance, where the kit's technology LEF gives none.
TOP_ECO_CUT_OHMS := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
TOP_ECO2_ENV := $(TOP_ECO_COMMON) ECO_ODB=$(TOP_ECO_RESULTS)/6_1_fill.odb ECO_NAMED_ODB=$(TOP_ECO2_RESULTS)/5_route.odb \
	ECO_SPEF=$(TOP_ECO2_RESULTS)/5_route.spef ECO_DRC=$(TOP_ECO)/reports/5_route_drc_eco.rpt \
	ECO_CUT_OHMS="$(TOP_ECO_CUT_OHMS)" ECO_CLOCK=trim ECO_CLOCK_WINDOW=40 ECO_TILE_OFFSET=15 \
	ECO_HOLD_DELAY_CELLS="HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L" ECO_HOLD_DELAY_REACH=15 \
	ECO_TILE_MEAN=$(TOP_ECO2_RESULTS)/tile_clock_mean.txt ECO_SLEW_DRIVERS=1 ECO_MARKER_BLOCKAGES=0 ECO_EDGE_BLOCKAGES=1 \
	ECO_REROUTE=all ECO_CLOCK_SOLE_PAD_REACH=20

top-eco2: $(TOP_ECO2_RESULTS)/6_final.gds

# The round is saved after its repair and its pads' check (5_5_eco.odb and the check's log), so that its
# route, about three hours of the round, can start from there in a session of its own.
TOP_ECO2_PLACED := $(TOP_ECO2_RESULTS)/5_5_eco_pads.log

$(TOP_ECO2_PLACED): $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_SCRIPTS) flow/xtc_top/tile_clock_mean.tcl \
	$(TILE_ECO_RESULTS)/6_final.odb
	@echo "== xtc_top: second ECO round on the first round's routed top"
	rm -rf $(TOP_ECO2)
	mkdir -p $(TOP_ECO2_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO2_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO2_RESULTS)/5_route.sdc
	FLOW_VARS=$(TILE_BUILD)/objects/vars.tcl MEAN_ODB=$(TILE_ECO_RESULTS)/6_final.odb \
		MEAN_SPEF=$(TILE_ECO_RESULTS)/6_final.spef MEAN_SDC=$(CURDIR)/constraints/xtc_tile.sdc \
		MEAN_FILE=$(TOP_ECO2_RESULTS)/tile_clock_mean.txt \
		openroad -no_init -threads $(NUM_CORES) -exit $(CURDIR)/flow/xtc_top/tile_clock_mean.tcl \
		> $(TOP_ECO2_RESULTS)/tile_clock_mean.log 2>&1 || { tail -20 $(TOP_ECO2_RESULTS)/tile_clock_mean.log; exit 1; }
	tail -1 $(TOP_ECO2_RESULTS)/tile_clock_mean.log
	$(TOP_ECO2_ENV) $(TOP_ECO2_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(TOP_ECO2_ENV) ECO_ODB=$(TOP_ECO2_RESULTS)/5_route.odb \
		$(TOP_ECO2_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_top/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	test -f $(TOP_ECO2_RESULTS)/5_5_eco.odb
	PADS_ODB=$(TOP_ECO2_RESULTS)/5_5_eco.odb ECO_PAD_REACH="clock_eco $(TOP_ECO_PAD_REACH) clock_trim 20" openroad -no_init -exit $(CURDIR)/flow/xtc_top/eco_pads.tcl \
		> $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@

$(TOP_ECO2_RESULTS)/6_final.gds: $(TOP_ECO2_PLACED)
	@echo "== xtc_top: route of the second ECO round"
	rm -rf $(TOP_ECO2)/logs/5_6_eco_route.log $(TOP_ECO2_RESULTS)/6_1_fill.odb
	$(TOP_ECO2_ENV) $(TOP_ECO2_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_top/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route
	test -f $(TOP_ECO2_RESULTS)/6_1_fill.odb
	OPEN_ODB=$(TOP_ECO2_RESULTS)/6_1_fill.odb openroad -no_init -exit $(CURDIR)/flow/xtc_top/eco_open.tcl
	@echo "== xtc_top: final report and GDS of the second round"
	$(TOP_ECO2_FLOW) do-6_report do-6_final.sdc
	python3 flow/xtc_tile/def_split_ends.py $(TOP_ECO2_RESULTS)/6_final.def
	$(TOP_ECO2_FLOW) do-gds

# Closing ECO on the second round's routed top (make top-eco3), which top-final builds
# It extracts the second round's database as that round does, keeps the clock trees, repairs slew, setup
# and hold on those parasitics with a hold margin of 3 ps, and routes again only the nets of the cells that
# it adds or resizes and the nets at the second round's markers, among the kept wires, with the second
# round's M2 strips along the tiles' edges. On xtc_top_eco_9's database the repair read setup from -66.4 to
# -38.2 ps, hold at FF from -11.8 to -2.7 ps and no slew pin left, with new nets on wire-load models, but
# its route (xtc_top_eco_11) stopped on DRT-1231 at untouched scan pins in each of its three attempts, and
# kept 1,883 M1 and 2,652 M2 spacing markers between kept wires and the supply rails through the passes
# that leave routed nets alone (runs/xtc_top_eco_11.rst). Most of those markers named a clock net with the
# tree builder's non-default rule, so the ECO now takes those rules off the nets that keep their wires
# (ECO_CLEAR_KEPT_NDR). With that, xtc_top_eco_12 routed to the end with no spacing marker on a kept wire
# and the flow's final report read setup -39.7 ps, hold -0.5 ps and one slew pin, but 1,573 markers stayed,
# most of them shorts on the ECO's new nets (runs/xtc_top_eco_12.rst). The incremental global route had run
# 26 of those nets over tiles on M2 and M4, which the tiles block; the ECO now lifts such runs to M6 and M7
# and widens the routed nets' guides (ECO_LIFT_SPREAD), and xtc_top_eco_13 ended at 936 markers, each
# between a routed net and a kept one (runs/xtc_top_eco_13.rst), which the marker ECO below routes again.
TOP_ECO3 := $(TOP_BUILD)/eco3
TOP_ECO3_RESULTS := $(TOP_ECO3)/results
TOP_ECO3_FLOW := $(MAKE) $(TOP_ECO_FLOW_ARGS) RESULTS_DIR=$(TOP_ECO3_RESULTS) LOG_DIR=$(TOP_ECO3)/logs \
	REPORTS_DIR=$(TOP_ECO3)/reports OBJECTS_DIR=$(TOP_ECO3)/objects
TOP_ECO3_ENV := ECO_HOLD_MARGIN=3 ECO_TILE_SLEW=250 ECO_DRT_ITERATIONS=22 ECO_DRT_ATTEMPTS=4 ECO_LIFT_SPREAD=4 \
	ECO_ODB=$(TOP_ECO2_RESULTS)/6_1_fill.odb ECO_NAMED_ODB=$(TOP_ECO3_RESULTS)/5_route.odb \
	ECO_SPEF=$(TOP_ECO3_RESULTS)/5_route.spef ECO_DRC=$(TOP_ECO2)/reports/5_route_drc_eco.rpt \
	ECO_CUT_OHMS="$(TOP_ECO_CUT_OHMS)" ECO_CLOCK=none \
	ECO_HOLD_DELAY_CELLS="HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L" ECO_HOLD_DELAY_REACH=15 \
	ECO_SLEW_DRIVERS=1 ECO_MARKER_BLOCKAGES=0 ECO_EDGE_BLOCKAGES=1 ECO_REROUTE=changed ECO_CLEAR_KEPT_NDR=1

top-eco3: $(TOP_ECO3_RESULTS)/6_final.gds

$(TOP_ECO3_RESULTS)/6_final.gds: $(TOP_ECO2_RESULTS)/6_final.gds $(TOP_ECO_SCRIPTS)
	@echo "== xtc_top: closing ECO on the second round's routed top"
	rm -rf $(TOP_ECO3)
	mkdir -p $(TOP_ECO3_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO3_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO3_RESULTS)/5_route.sdc
	$(TOP_ECO3_ENV) $(TOP_ECO3_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(TOP_ECO3_ENV) ECO_ODB=$(TOP_ECO3_RESULTS)/5_route.odb \
		$(TOP_ECO3_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_top/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	test -f $(TOP_ECO3_RESULTS)/5_5_eco.odb
	$(TOP_ECO3_ENV) $(TOP_ECO3_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_top/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route
	test -f $(TOP_ECO3_RESULTS)/6_1_fill.odb
	OPEN_ODB=$(TOP_ECO3_RESULTS)/6_1_fill.odb openroad -no_init -exit $(CURDIR)/flow/xtc_top/eco_open.tcl
	@echo "== xtc_top: final report and GDS of the closing ECO"
	$(TOP_ECO3_FLOW) do-6_report do-6_final.sdc
	python3 flow/xtc_tile/def_split_ends.py $(TOP_ECO3_RESULTS)/6_final.def
	$(TOP_ECO3_FLOW) do-gds

# Marker ECO on the closing ECO's routed top (make top-eco4), which top-final builds and sign-off reads
# It makes no repair (ECO_REPAIR = 0) and routes again, among the kept wires, every net at the closing
# ECO's router markers, with their guides widened and lifted off the tiles as in the closing ECO. The
# closing ECO's own route kept the markers where its new nets met kept wires, since the router's later
# passes leave routed nets alone (runs/xtc_top_eco_13.rst: 936 markers); here those kept nets are the
# router's too. xtc_top_eco_14 routed 205 such nets in one attempt down to 2 markers, one M4 wire end
# beside a tile's edge, with no net open (runs/xtc_top_eco_14.rst).
TOP_ECO4 := $(TOP_BUILD)/eco4
TOP_ECO4_RESULTS := $(TOP_ECO4)/results
TOP_ECO4_FLOW := $(MAKE) $(TOP_ECO_FLOW_ARGS) RESULTS_DIR=$(TOP_ECO4_RESULTS) LOG_DIR=$(TOP_ECO4)/logs \
	REPORTS_DIR=$(TOP_ECO4)/reports OBJECTS_DIR=$(TOP_ECO4)/objects
TOP_ECO4_ENV := $(TOP_ECO3_ENV) ECO_REPAIR=0 ECO_SLEW_DRIVERS=0 \
	ECO_ODB=$(TOP_ECO3_RESULTS)/6_1_fill.odb ECO_NAMED_ODB=$(TOP_ECO4_RESULTS)/5_route.odb \
	ECO_SPEF=$(TOP_ECO4_RESULTS)/5_route.spef ECO_DRC=$(TOP_ECO3)/reports/5_route_drc_eco.rpt

top-eco4: $(TOP_ECO4_RESULTS)/6_final.gds

$(TOP_ECO4_RESULTS)/6_final.gds: $(TOP_ECO3_RESULTS)/6_final.gds $(TOP_ECO_SCRIPTS)
	@echo "== xtc_top: marker ECO on the closing ECO's routed top"
	rm -rf $(TOP_ECO4)
	mkdir -p $(TOP_ECO4_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO4_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO4_RESULTS)/5_route.sdc
	$(TOP_ECO4_ENV) $(TOP_ECO4_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(TOP_ECO4_ENV) ECO_ODB=$(TOP_ECO4_RESULTS)/5_route.odb \
		$(TOP_ECO4_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_top/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	test -f $(TOP_ECO4_RESULTS)/5_5_eco.odb
	$(TOP_ECO4_ENV) $(TOP_ECO4_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_top/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route
	test -f $(TOP_ECO4_RESULTS)/6_1_fill.odb
	OPEN_ODB=$(TOP_ECO4_RESULTS)/6_1_fill.odb openroad -no_init -exit $(CURDIR)/flow/xtc_top/eco_open.tcl
	@echo "== xtc_top: final report and GDS of the marker ECO"
	$(TOP_ECO4_FLOW) do-6_report do-6_final.sdc
	python3 flow/xtc_tile/def_split_ends.py $(TOP_ECO4_RESULTS)/6_final.def
	$(TOP_ECO4_FLOW) do-gds

# Slew and marker ECO on the marker ECO's routed top (make top-eco5), not yet part of top-final
# It repairs slew and capacitance only (ECO_REPAIR = design), on the marker ECO's extracted wires, and
# routes again the nets of the cells that it resizes and the nets at the marker ECO's markers, with a
# routing blockage outside the tile's edge at each marker (ECO_MARKER_BLOCKAGES). xtc_top_signoff_6 read
# 6 slew pins at SS and one M4 wire end beside g_tile[5] on the marker ECO's database. In xtc_top_eco_15
# no slew pin was left (signoff --only electrical), but the blockage, 0.4 um tall, overlapped the next
# pin's net, whose new route ended 7 nm outside the same edge (runs/xtc_top_eco_15.rst).
TOP_ECO5 := $(TOP_BUILD)/eco5
TOP_ECO5_RESULTS := $(TOP_ECO5)/results
TOP_ECO5_FLOW := $(MAKE) $(TOP_ECO_FLOW_ARGS) RESULTS_DIR=$(TOP_ECO5_RESULTS) LOG_DIR=$(TOP_ECO5)/logs \
	REPORTS_DIR=$(TOP_ECO5)/reports OBJECTS_DIR=$(TOP_ECO5)/objects
TOP_ECO5_ENV := $(TOP_ECO3_ENV) ECO_REPAIR=design ECO_SLEW_DRIVERS=0 ECO_MARKER_BLOCKAGES=1 \
	ECO_ODB=$(TOP_ECO4_RESULTS)/6_1_fill.odb ECO_NAMED_ODB=$(TOP_ECO5_RESULTS)/5_route.odb \
	ECO_SPEF=$(TOP_ECO5_RESULTS)/5_route.spef ECO_DRC=$(TOP_ECO4)/reports/5_route_drc_eco.rpt

top-eco5: $(TOP_ECO5_RESULTS)/6_final.gds

$(TOP_ECO5_RESULTS)/6_final.gds: $(TOP_ECO4_RESULTS)/6_final.gds $(TOP_ECO_SCRIPTS)
	@echo "== xtc_top: slew and marker ECO on the marker ECO's routed top"
	rm -rf $(TOP_ECO5)
	mkdir -p $(TOP_ECO5_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO5_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO5_RESULTS)/5_route.sdc
	$(TOP_ECO5_ENV) $(TOP_ECO5_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(TOP_ECO5_ENV) ECO_ODB=$(TOP_ECO5_RESULTS)/5_route.odb \
		$(TOP_ECO5_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_top/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	test -f $(TOP_ECO5_RESULTS)/5_5_eco.odb
	$(TOP_ECO5_ENV) $(TOP_ECO5_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xtc_top/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route
	test -f $(TOP_ECO5_RESULTS)/6_1_fill.odb
	OPEN_ODB=$(TOP_ECO5_RESULTS)/6_1_fill.odb openroad -no_init -exit $(CURDIR)/flow/xtc_top/eco_open.tcl
	@echo "== xtc_top: final report and GDS of the slew and marker ECO"
	$(TOP_ECO5_FLOW) do-6_report do-6_final.sdc
	python3 flow/xtc_tile/def_split_ends.py $(TOP_ECO5_RESULTS)/6_final.def
	$(TOP_ECO5_FLOW) do-gds

# Final routed top, which sign-off, the target scripts, flat timing and the scan simulation read
TOP_FINAL_RESULTS := $(TOP_ECO4_RESULTS)
top-final: $(TOP_FINAL_RESULTS)/6_final.gds

# Whole sign-off run on the routed top
top-signoff: $(TOP_FINAL_RESULTS)/6_final.gds
	signoff run signoff/xtc_top.toml --out build/signoff/xtc_top -j $(NUM_CORES)

# Hand-off views of the routed block
# The top's Liberty and LEF come from its final database and the flow's SPEF,
# one corner a session, in the func mode. The folder also holds the GDS with
# the tiles merged in, the netlists and SPEF of both levels, the resolved SDC
# and the constraint sources.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_NEW := $(BUILD_DIR)/handoff.new
HANDOFF_SOURCES := $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_FINAL_RESULTS)/6_final.odb \
	$(TOP_FINAL_RESULTS)/6_final.v $(TOP_FINAL_RESULTS)/6_final.spef \
	$(TILE_ECO_RESULTS)/6_final.v $(TILE_ECO_RESULTS)/6_final.spef

handoff: $(TOP_FINAL_RESULTS)/6_final.gds
	@echo "== hand-off views of xtc_top"
	for file in $(HANDOFF_SOURCES); do \
		test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_NEW)
	mkdir -p $(HANDOFF_NEW)
	$(TOP_FLOW) vars
	grep -v set_driving_cell constraints/xtc_top.sdc > $(HANDOFF_NEW)/xtc_top_views.sdc
	for corner in slow fast; do \
		echo "== hand-off: $$corner view"; \
		FLOW_VARS=$(TOP_BUILD)/objects/vars.tcl HANDOFF_CORNER=$$corner \
		HANDOFF_ODB=$(TOP_FINAL_RESULTS)/6_final.odb HANDOFF_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef \
		HANDOFF_SDC=$(HANDOFF_NEW)/xtc_top_views.sdc HANDOFF_DIR=$(HANDOFF_NEW) \
		openroad -no_init -threads $(NUM_CORES) -exit $(CURDIR)/flow/xtc_top/handoff_views.tcl \
		> $(HANDOFF_NEW)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_NEW)/views_$$corner.log; exit 1; }; \
		tail -3 $(HANDOFF_NEW)/views_$$corner.log; \
	done
	rm $(HANDOFF_NEW)/xtc_top_views.sdc
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(HANDOFF_NEW)/xtc_top.gds
	cp $(TOP_FINAL_RESULTS)/6_final.v $(HANDOFF_NEW)/xtc_top.v
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(HANDOFF_NEW)/xtc_top.spef
	cp $(TILE_ECO_RESULTS)/6_final.v $(HANDOFF_NEW)/xtc_tile.v
	cp $(TILE_ECO_RESULTS)/6_final.spef $(HANDOFF_NEW)/xtc_tile.spef
	cp constraints/xtc_top.sdc constraints/xtc_tile.sdc $(HANDOFF_NEW)/
	for view in xtc_top.lef xtc_top_slow.lib xtc_top_fast.lib xtc_top_func.sdc; do \
		test -s $(HANDOFF_NEW)/$$view || { echo "handoff: $$view was not written"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_NEW) $(HANDOFF_DIR)
	ls -l $(HANDOFF_DIR)

# Bump feed points for sign-off, from the grid on the floorplan
# The reports read the databases as they are and rebuild nothing.
top-bumps:
	@echo "== xtc_top: bump feed points"
	test -f $(TOP_RESULTS)/2_floorplan.odb
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=signoff/xtc_top.bumps.toml \
		openroad -no_init -exit flow/xtc_top/bumps.tcl

# Picture of the routed top; TOP_PICTURE_ODB may name the flow's own routed top
TOP_PICTURE_ODB ?= $(TOP_FINAL_RESULTS)/6_final.odb

top-picture:
	@echo "== xtc_top: routed picture of $(TOP_PICTURE_ODB)"
	test -f $(TOP_PICTURE_ODB)
	$(TOP_FLOW) vars
	cd $(TOP_BUILD) && QT_QPA_PLATFORM=offscreen FLOW_VARS=$(TOP_BUILD)/objects/vars.tcl \
		PICTURE_ODB=$(abspath $(TOP_PICTURE_ODB)) PICTURE_FILE=$(TOP_BUILD)/reports/routed.png \
		openroad -no_init -threads 2 -exit $(CURDIR)/flow/xtc_top/picture_routed.tcl
	convert $(TOP_BUILD)/reports/routed.png -colors 64 doc/images/xtc_top_routed.png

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
