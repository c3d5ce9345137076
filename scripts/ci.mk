# =============================================================================
# ci.mk
# Continuous integration targets
# =============================================================================

SIGNOFF          := signoff
CI_CHECKS        ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-floorplan-cases ci-function-tile ci-function-top
.PHONY: ci-tile-flow ci-early-tile ci-early-top

ci: ci-model ci-floorplan-cases reset-check reset-check-fault \
    ci-tile-flow ci-early-tile ci-early-top \
    ci-function-tile ci-function-top
	@echo "ci: every step passed"

# -----------------------------------------------------------------------------
# Model and check cases
# -----------------------------------------------------------------------------

ci-model:
	$(PYTHON) -m pytest -q model

ci-floorplan-cases: check-floorplan-cases

# -----------------------------------------------------------------------------
# Bench, coverage, mutants and lock at both levels
# -----------------------------------------------------------------------------

ci-function-tile:
	$(SIGNOFF) run signoff/jdd_tile.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_tile

ci-function-top:
	$(SIGNOFF) run signoff/jdd_top.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_top

# -----------------------------------------------------------------------------
# Tile flow through global placement, its equivalence and floorplan check
# -----------------------------------------------------------------------------

ci-tile-flow: check-tile-floorplan equivalence-tile
	$(PYTHON) -m pytest -q $(FLOORPLAN_TESTS) -k built

# -----------------------------------------------------------------------------
# Constraints and taps before routing
# -----------------------------------------------------------------------------

ci-early-tile: $(BUILD)/tile/stitch.odb
	$(SIGNOFF) run signoff/jdd_tile.toml --early $(BUILD)/tile/stitch.def

ci-early-top: $(BUILD)/top/synth.v $(TILE_ABSTRACT)
	$(SIGNOFF) run signoff/jdd_top.toml --early $(BUILD)/top/synth.v
