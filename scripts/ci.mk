# =============================================================================
# ci.mk
# Continuous integration targets
# =============================================================================

# CI holds every configuration's sources and benches, and builds only the
# current designs, the compact and low-power derivatives, up to their placed
# and stitched layouts. The released flows, coverage and mutants run in
# make signoff.
#
# The layout stages run first and alone, at their own thread counts. The
# steps that follow, which find the layouts built, run CI_LANES at a time,
# each on at most CI_JOBS cores, with the output of each step kept together.
SIGNOFF          := signoff
CI_CHECKS        ?= lock,design,bench
CI_CONFIGS       := jdd_tile jdd_top jdd_top_eco jdd_tile_compact jdd_top_compact \
                    jdd_tile_low_power jdd_top_low_power
CI_LANES         ?= 2
CI_JOBS          ?= 4

CI_STEPS         := ci-model ci-floorplan-cases ci-liberty-cases ci-drc-marker-cases ci-reset ci-read-rule \
                    ci-compact-tile ci-compact-top ci-low-power-tile ci-low-power-top \
                    $(addprefix ci-function-,$(CI_CONFIGS))

.PHONY: ci ci-steps ci-compact-build ci-low-power-build ci-model ci-floorplan-cases ci-liberty-cases ci-drc-marker-cases ci-reset
.PHONY: ci-read-rule
.PHONY: $(addprefix ci-function-,$(CI_CONFIGS)) ci-compact-tile ci-compact-top ci-low-power-tile ci-low-power-top

ci: ci-compact-build ci-low-power-build
	@$(MAKE) --no-print-directory -j $(CI_LANES) --output-sync=target ci-steps
	@echo "ci: every step passed"

ci-steps: $(CI_STEPS)

# -----------------------------------------------------------------------------
# Layout of the compact levels
# -----------------------------------------------------------------------------

# The tile through routing and its views, which the top reads, and the top
# through global placement and the stitching of its chains, which follows
# it at once
ci-compact-build: compact-source
	@$(MAKE) --no-print-directory $(COMPACT_TILE_DIR)/final.odb $(TILE_COMPACT_ABSTRACT)
	@$(MAKE) --no-print-directory $(COMPACT_TOP_DIR)/$(COMPACT_CHECK_STAGE).odb

# -----------------------------------------------------------------------------
# Layout of the low-power levels
# -----------------------------------------------------------------------------

# The same stages as for the compact levels
ci-low-power-build: low-power-source
	@$(MAKE) --no-print-directory $(LOW_POWER_TILE_DIR)/final.odb $(TILE_LOW_POWER_ABSTRACT)
	@$(MAKE) --no-print-directory $(LOW_POWER_TOP_DIR)/$(LOW_POWER_CHECK_STAGE).odb

# -----------------------------------------------------------------------------
# Model and check cases
# -----------------------------------------------------------------------------

ci-model:
	$(PYTHON) -m pytest -q model

ci-floorplan-cases: check-floorplan-cases

ci-liberty-cases:
	$(PYTHON) -m pytest -q $(LIBERTY_TESTS) -k 'not built'

ci-drc-marker-cases:
	$(PYTHON) -m pytest -q $(DRC_MARKER_TESTS)

# The four-state reset check of the released RTL and its fault run, one
# after the other, since both write the same run folder
ci-reset:
	@$(MAKE) --no-print-directory reset-check
	@$(MAKE) --no-print-directory reset-check-fault

# The read-rule assertions of the low-power RTL on the locked runs and the
# mode-shift runs, then the copies with one gate enable late, which they must
# refuse, one after the other, since both write the SRAM model's copy
ci-read-rule:
	@$(MAKE) --no-print-directory read-rule
	@$(MAKE) --no-print-directory read-rule-broken

# -----------------------------------------------------------------------------
# Lock, sources and bench of every configuration
# -----------------------------------------------------------------------------

# The ECO, compact and low-power descriptions name patched copies of the
# sources, which are made and held to the released descriptions first.
ci-function-jdd_top_eco: eco-source eco-design-check
ci-function-jdd_tile_compact ci-function-jdd_top_compact: compact-source compact-design-check
ci-function-jdd_tile_low_power ci-function-jdd_top_low_power: low-power-source low-power-design-check

$(addprefix ci-function-,$(CI_CONFIGS)): ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff/ci_$*

# -----------------------------------------------------------------------------
# Compact tile and top
# -----------------------------------------------------------------------------

# ci_early NAME,LAYOUT: constraints and taps of a configuration on an
# unrouted layout
ci_early         = $(SIGNOFF) run signoff/$(1).toml --early $(2) -j $(CI_JOBS) --out $(BUILD)/signoff/ci_early_$(1)

# The tile's stitched layout is judged early, its stitched and routed
# layouts are held to the floorplan, and its stitched netlist is proved
# against the RTL.
ci-compact-tile: $(COMPACT_TILE_DIR)/final.odb $(TILE_COMPACT_ABSTRACT)
	$(call ci_early,jdd_tile_compact,$(COMPACT_TILE_DIR)/$(COMPACT_CHECK_STAGE).def)
	@$(MAKE) --no-print-directory compact-check-tile-floorplan compact-check-tile-final compact-equivalence-tile

# The top's stitched layout is judged early and held to the floorplan,
# chains included, and its stitched netlist is proved against the compact
# RTL, with a copy holding one inverted gate that the proof must refuse.
ci-compact-top: $(COMPACT_TOP_DIR)/$(COMPACT_CHECK_STAGE).odb
	$(call ci_early,jdd_top_compact,$(COMPACT_TOP_DIR)/$(COMPACT_CHECK_STAGE).def)
	@$(MAKE) --no-print-directory compact-check-top-floorplan compact-equivalence-top compact-equivalence-top-inverted

# -----------------------------------------------------------------------------
# Low-power tile and top
# -----------------------------------------------------------------------------

# As for the compact levels
ci-low-power-tile: $(LOW_POWER_TILE_DIR)/final.odb $(TILE_LOW_POWER_ABSTRACT)
	$(call ci_early,jdd_tile_low_power,$(LOW_POWER_TILE_DIR)/$(LOW_POWER_CHECK_STAGE).def)
	@$(MAKE) --no-print-directory low-power-check-tile-floorplan low-power-check-tile-final \
	    low-power-equivalence-tile

ci-low-power-top: $(LOW_POWER_TOP_DIR)/$(LOW_POWER_CHECK_STAGE).odb
	$(call ci_early,jdd_top_low_power,$(LOW_POWER_TOP_DIR)/$(LOW_POWER_CHECK_STAGE).def)
	@$(MAKE) --no-print-directory low-power-check-top-floorplan low-power-equivalence-top low-power-equivalence-top-inverted
