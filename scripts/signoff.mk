# =============================================================================
# signoff.mk
# Whole rebuild, own checks and sign-off of both levels
# =============================================================================

SIGNOFF_RUN      := signoff run
SIGNOFF_JOBS     ?= 8
SOURCES_SCRIPT   := scripts/power_sources.py
SOURCES_FILE     := signoff/jdd_top.sources.toml

# -----------------------------------------------------------------------------
# Supply feed points
# -----------------------------------------------------------------------------

# The committed feed points must match the straps of the built top.
.PHONY: power-sources power-sources-check

power-sources: $(TOP_FINAL_DEF)
	$(PYTHON) $(SOURCES_SCRIPT) --def $(TOP_FINAL_DEF) --out $(SOURCES_FILE)

power-sources-check: $(TOP_FINAL_DEF)
	@mkdir -p $(BUILD)/checks
	@$(PYTHON) $(SOURCES_SCRIPT) --def $(TOP_FINAL_DEF) --out $(BUILD)/checks/jdd_top.sources.toml
	@cmp -s $(BUILD)/checks/jdd_top.sources.toml $(SOURCES_FILE) || \
	    { echo "$(SOURCES_FILE) does not match the built top; run make power-sources"; exit 1; }
	@echo "power sources: $(SOURCES_FILE) matches the built top"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The project's own checks, each of which has failed once on a bad input
SIGNOFF_CHECKS   := check-tile-floorplan check-tile-final check-top-floorplan equivalence-tile \
                    reset-check reset-check-fault \
                    tile-shift tile-shift-broken tile-shift-swapped \
                    top-shift top-shift-broken top-shift-swapped top-shift-moved \
                    timing-flat timing-targets timing-cases power-sources-check

.PHONY: signoff-build signoff-checks signoff signoff-release

# Both levels to GDS, with the views that the top and the chip read
signoff-build:
	@$(MAKE) --no-print-directory tile-gds tile-abstract
	@$(MAKE) --no-print-directory top-report top-gds top-views views

# Every check runs, and the target fails after the last one if any failed.
signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all $(words $(SIGNOFF_CHECKS)) passed"

# One whole sign-off run at a time, the tile first, each recorded in
# runs/signoff.csv.
signoff: signoff-build
	@status=0; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	for level in jdd_tile jdd_top; do \
	  echo "== signoff $$level"; \
	  $(SIGNOFF_RUN) signoff/$$level.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	done; \
	exit $$status

# The release runs follow make signoff and its record, since a release run
# compares its figures with the record and can't write it.
signoff-release:
	@status=0; \
	for level in jdd_tile jdd_top; do \
	  echo "== release $$level"; \
	  $(SIGNOFF_RUN) signoff/$$level.toml -j $(SIGNOFF_JOBS) --release || status=1; \
	done; \
	exit $$status
