# Barisal-XTC build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 4
BUILD_DIR := $(CURDIR)/build

.PHONY: all
all: tile-place

include flow/xtc_tile/tile.mk
include flow/xtc_top/top.mk
include flow/targets/targets.mk
include flow/flat/flat.mk

# Sign-off of both levels
# Every level is built from its sources to GDS and views, then the command runs
# at each level, then the project's own checks. A failed step does not stop
# the later ones, and the target fails at the end if any step failed.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory tile-final tile-views
	$(MAKE) --no-print-directory top-final
	@failed=""; \
	for step in tile-signoff top-signoff handoff targets flat-timing signoff-scan signoff-reset; do \
		echo "== signoff: $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "== signoff: FAIL:$$failed"; exit 1; fi; \
	echo "== signoff: every step passed"

# Scan shift through every chain of both levels, from the final netlists
.PHONY: signoff-scan signoff-reset
signoff-scan:
	OUT=$(BUILD_DIR)/sim/scan_tile bash tests/scan/run.sh tile $(TILE_ECO_RESULTS)/6_final.v
	OUT=$(BUILD_DIR)/sim/scan_top bash tests/scan/run.sh top $(TOP_FINAL_RESULTS)/6_final.v $(TILE_ECO_RESULTS)/6_final.v

# Four-state reset of the top
signoff-reset:
	OUT=$(BUILD_DIR)/sim/reset bash tests/reset/run.sh

# Continuous integration
# The function checks and the flow run side by side, each on its own threads.
CI_DIR := $(BUILD_DIR)/ci
CI_CORES ?= 6

.PHONY: ci ci-function ci-flow ci-model ci-tile-unit ci-mutant-proofs ci-reset ci-signoff-function ci-pairing-tiles ci-tile-checks \
	ci-tile-scan ci-targets-selftest ci-top-early

ci:
	@echo "== ci: function checks and flow side by side"
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow
	@echo "== ci: PASS"

ci-function: ci-model ci-tile-unit ci-mutant-proofs ci-reset ci-signoff-function ci-pairing-tiles

ci-model:
	@echo "== ci: model self-checks"
	python3 model/test_model.py

ci-tile-unit:
	@echo "== ci: tile unit test"
	FLOW_HOME=$(FLOW_HOME) bash tests/tile/run.sh

ci-mutant-proofs:
	@echo "== ci: proofs behind the mutant survivors that cannot change an output"
	bash tests/mutants/run.sh

# Four-state reset of the top, and once with no reset, where it must fail
ci-reset:
	@echo "== ci: four-state reset check"
	OUT=$(CI_DIR)/reset bash tests/reset/run.sh
	@echo "== ci: four-state reset check without a core reset (must fail)"
	! OUT=$(CI_DIR)/reset_none bash tests/reset/run.sh +core_reset_cycles=0 > $(CI_DIR)/reset_none.log 2>&1
	tail -3 $(CI_DIR)/reset_none.log

# Bench, coverage and mutants of both levels
ci-signoff-function:
	@echo "== ci: sign-off function checks"
	signoff run signoff/xtc_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/xtc_tile
	signoff run signoff/xtc_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/xtc_top

# Pairing run of the top bench with 12 tiles, which sign-off does not build
ci-pairing-tiles:
	@echo "== ci: pairing run of the top bench with 12 tiles"
	OUT=$(CI_DIR)/pairing_12 JOBS=$(CI_CORES) FLOW_HOME=$(FLOW_HOME) bash tests/top/pairing.sh 12

ci-flow: ci-tile-checks ci-tile-scan ci-targets-selftest ci-top-early

# Scan shift through both chains of the placed tile, and on broken chains
ci-tile-scan: ci-tile-checks
	@echo "== ci: scan shift simulation of the placed tile"
	OUT=$(CI_DIR)/scan bash tests/scan/run.sh tile $(TILE_RESULTS)/3_place.odb
	@echo "== ci: scan shift simulation on broken chains (each must fail)"
	OUT=$(CI_DIR)/scan_broken bash tests/scan/broken.sh $(TILE_RESULTS)/3_place.odb

# Each target script once on a bad input
ci-targets-selftest: ci-tile-checks ci-top-early
	@echo "== ci: target scripts on bad inputs"
	$(MAKE) --no-print-directory targets-selftest TARGETS_BUILD=$(CI_DIR)/targets

# Tile through placement, then the placed checks, each shown to fail once
ci-tile-checks:
	@echo "== ci: tile through placement"
	$(MAKE) --no-print-directory tile-place NUM_CORES=$(CI_CORES)
	$(TILE_FLOW) vars
	@echo "== ci: placed design check"
	FLOW_VARS=$(TILE_BUILD)/objects/vars.tcl CHECK_ODB=$(TILE_RESULTS)/3_place.odb \
		openroad -no_init -threads $(CI_CORES) -exit flow/common/check_placed.tcl
	@echo "== ci: placed design check on a constraint that matches nothing (must fail)"
	cp constraints/xtc_tile.sdc $(CI_DIR)/unmatched.sdc
	echo 'set_load 1 [get_ports no_such_port]' >> $(CI_DIR)/unmatched.sdc
	! FLOW_VARS=$(TILE_BUILD)/objects/vars.tcl CHECK_ODB=$(TILE_RESULTS)/3_place.odb CHECK_SDC=$(CI_DIR)/unmatched.sdc \
		openroad -no_init -threads $(CI_CORES) -exit flow/common/check_placed.tcl > $(CI_DIR)/unmatched.log 2>&1
	grep -q "FAIL  every name in the SDC" $(CI_DIR)/unmatched.log
	@echo "== ci: floorplan check"
	$(MAKE) --no-print-directory tile-check NUM_CORES=$(CI_CORES)
	@echo "== ci: floorplan check on a pin moved to the wrong edge (must fail)"
	CHECK_ODB=$(TILE_RESULTS)/3_place.odb BROKEN_ODB=$(CI_DIR)/broken_pin.odb BROKEN_PIN='issue_record[0]' \
		openroad -no_init -exit flow/common/break_pin.tcl
	! FLOW_VARS=$(TILE_BUILD)/objects/vars.tcl LEVEL_TARGETS=$(CURDIR)/flow/xtc_tile/targets.tcl \
		CHECK_ODB=$(CI_DIR)/broken_pin.odb \
		openroad -no_init -exit flow/common/check_floorplan.tcl > $(CI_DIR)/broken_pin.log 2>&1
	grep -q "FAIL  every signal pin on its edge" $(CI_DIR)/broken_pin.log
	@echo "== ci: early sign-off of the placed tile"
	signoff run signoff/xtc_tile.toml --early build/xtc_tile/results/3_place.odb -j $(CI_CORES) --out $(CI_DIR)/xtc_tile.early

# Top views from the placed tile, top synthesis and floorplan, early sign-off on the netlist
ci-top-early: ci-tile-checks
	@echo "== ci: top synthesis and floorplan with the placed tile's views"
	$(MAKE) --no-print-directory top-views NUM_CORES=$(CI_CORES)
	$(MAKE) --no-print-directory top-floorplan NUM_CORES=$(CI_CORES) TILE_VIEWS=$(BUILD_DIR)/xtc_top/tile_views
	@echo "== ci: early sign-off of the synthesized top"
	signoff run signoff/xtc_top.toml --early build/xtc_top/results/1_2_yosys.v -D tile_views=build/xtc_top/tile_views \
		-j $(CI_CORES) --out $(CI_DIR)/xtc_top.early
