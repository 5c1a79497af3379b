# Targets that the sign-off command does not measure

TARGETS_BUILD := $(BUILD_DIR)/targets
TARGETS_CORES ?= 2
TARGETS_OPENROAD := openroad -no_init -no_splash -threads $(TARGETS_CORES) -exit
TARGETS_DATABASE_SCRIPTS := gated_flops slvt_share tile_utilization channel_widths clock_skew bump_sources

# Final databases, as the sign-off configurations name them
TARGETS_TILE_ODB := $(shell sed -n 's/^odb = "\(.*\)"$$/\1/p' signoff/xtc_tile.toml)
# The top's comes from its [vars] top_final, which TARGETS_TOP_FINAL may name instead, as -D does there.
TARGETS_TOP_FINAL ?= $(shell sed -n 's/^top_final = "\(.*\)"$$/\1/p' signoff/xtc_top.toml)
TARGETS_TOP_ODB := $(TARGETS_TOP_FINAL)/6_final.odb

# The gated-flop count may take the placed top until the routed one exists.
# The self-tests build their bad inputs from the newest databases there are,
# and need the tile placed and the top floorplanned at least.
TARGETS_GATED_TOP_ODB := $(firstword $(wildcard $(TARGETS_TOP_ODB)) build/xtc_top/results/3_place.odb)
TARGETS_TEST_TILE_ODB := $(firstword $(wildcard $(TARGETS_TILE_ODB) build/xtc_tile/results/6_final.odb) \
	build/xtc_tile/results/3_place.odb)
TARGETS_TEST_TOP_ODB := $(firstword $(wildcard $(TARGETS_TOP_ODB) build/xtc_top/results/3_place.odb) \
	build/xtc_top/results/2_floorplan.odb)
TARGETS_TEST_TILE_LIB := $(firstword $(wildcard build/xtc_tile/views/xtc_tile_slow.lib) \
	build/xtc_top/tile_views/xtc_tile_slow.lib)

# Power at each load point
# Each load point is its own bench run, set as the power workload of a
# configuration that includes the level's sign-off configuration.
TARGETS_LOADS := full partial idle
TARGETS_RUN_full := test=workload
TARGETS_RUN_partial := test=partial
TARGETS_RUN_idle := test=idle
TARGETS_POWER_REPORTS := $(foreach level,xtc_tile xtc_top,$(foreach load,$(TARGETS_LOADS),$(TARGETS_BUILD)/power/$(level)/$(load)/report.json))

.PHONY: targets targets-power targets-selftest

targets-power: $(TARGETS_POWER_REPORTS)

# A failed run still leaves its report, and power_ratios.tcl judges its
# status. A missing database leaves none, which power_ratios.tcl fails on.
$(TARGETS_BUILD)/power/xtc_tile/%/report.json: $(wildcard $(TARGETS_TILE_ODB)) flow/targets/xtc_tile_power.toml
	@echo "== targets: xtc_tile power, $* load ($(TARGETS_RUN_$*))"
	-signoff run flow/targets/xtc_tile_power.toml --only power -D load=$(TARGETS_RUN_$*) -j $(TARGETS_CORES) \
		--out $(TARGETS_BUILD)/power/xtc_tile/$*

$(TARGETS_BUILD)/power/xtc_top/%/report.json: $(wildcard $(TARGETS_TOP_ODB)) flow/targets/xtc_top_power.toml
	@echo "== targets: xtc_top power, $* load ($(TARGETS_RUN_$*))"
	-signoff run flow/targets/xtc_top_power.toml --only power -D load=$(TARGETS_RUN_$*) -D top_final=$(TARGETS_TOP_FINAL) \
		-j $(TARGETS_CORES) \
		--out $(TARGETS_BUILD)/power/xtc_top/$*

# Every target script, each with its log; the run fails if any script fails
targets: targets-power
	@mkdir -p $(TARGETS_BUILD)/logs
	@failed=""; \
	for script in $(TARGETS_DATABASE_SCRIPTS); do \
		echo "== targets: $$script"; \
		top=$${TOP_ODB:-$(TARGETS_TOP_ODB)}; \
		if [ $$script = gated_flops ]; then top=$${TOP_ODB:-$(TARGETS_GATED_TOP_ODB)}; fi; \
		TILE_ODB=$${TILE_ODB:-$(TARGETS_TILE_ODB)} TOP_ODB=$$top \
			$(TARGETS_OPENROAD) flow/targets/$$script.tcl > $(TARGETS_BUILD)/logs/$$script.log 2>&1 \
			|| failed="$$failed $$script"; \
		grep -v '^\[\(INFO\|WARNING\)' $(TARGETS_BUILD)/logs/$$script.log; \
	done; \
	echo "== targets: power_ratios"; \
	tclsh flow/targets/power_ratios.tcl > $(TARGETS_BUILD)/logs/power_ratios.log 2>&1 || failed="$$failed power_ratios"; \
	cat $(TARGETS_BUILD)/logs/power_ratios.log; \
	if [ -n "$$failed" ]; then echo "== targets: FAIL:$$failed"; exit 1; fi; \
	echo "== targets: PASS"

# Each script once on a bad input, where it must fail with its FAIL line
targets-selftest:
	@failed=""; \
	for test in tests/targets/*.sh; do \
		TARGETS_OPENROAD="$(TARGETS_OPENROAD)" TARGETS_SELFTEST=$(TARGETS_BUILD)/selftest \
		TILE_ODB=$${TILE_ODB:-$(TARGETS_TEST_TILE_ODB)} TILE_LIB=$${TILE_LIB:-$(TARGETS_TEST_TILE_LIB)} \
		TARGETS_TOP_ODB=$(TARGETS_TEST_TOP_ODB) \
		bash $$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "== targets-selftest: FAIL:$$failed"; exit 1; fi; \
	echo "== targets-selftest: PASS"
