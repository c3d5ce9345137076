# =============================================================================
# ci.mk
# Continuous integration targets
# =============================================================================

SIGNOFF          := signoff
CI_CHECKS        ?= lock,design,bench,coverage,mutants
CI_ECO_CHECKS    ?= lock,design,bench,mutants

.PHONY: ci ci-model ci-floorplan-cases ci-function-tile ci-function-top
.PHONY: ci-tile-flow ci-early-tile ci-early-top ci-function-eco ci-liberty-cases ci-drc-marker-cases

ci: ci-model ci-floorplan-cases reset-check reset-check-fault \
    ci-tile-flow ci-early-tile ci-early-top \
    ci-function-tile ci-function-top ci-liberty-cases ci-drc-marker-cases ci-function-eco
	@echo "ci: every step passed"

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

# -----------------------------------------------------------------------------
# Bench, coverage, mutants and lock at both levels and on the ECO top
# -----------------------------------------------------------------------------

ci-function-tile:
	$(SIGNOFF) run signoff/jdd_tile.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_tile

ci-function-top:
	$(SIGNOFF) run signoff/jdd_top.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_top

# The ECO top's description names the patched copy of the sources.
ci-function-eco: eco-source eco-design-check
	$(SIGNOFF) run signoff/jdd_top_eco.toml --only $(CI_ECO_CHECKS) --out $(BUILD)/signoff/ci_eco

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
