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

# Release 1.1: the tile's checks and the checks' own bad cases as for 1.0,
# and every top check on the ECO top (scripts/eco.mk)
SIGNOFF_CHECKS_ECO := check-tile-floorplan check-tile-final check-top-floorplan equivalence-tile \
                      reset-check-fault tile-shift tile-shift-broken tile-shift-swapped \
                      $(ECO_CHECKS)

.PHONY: signoff-build signoff-build-eco signoff-build-compact signoff-build-low-power signoff-checks signoff-checks-eco
.PHONY: signoff signoff-release

# Both levels to GDS, with the views that the top and the chip read
signoff-build:
	@$(MAKE) --no-print-directory tile-gds tile-abstract
	@$(MAKE) --no-print-directory top-report top-gds top-views views

# The ECO top from the released one, with its views
signoff-build-eco: signoff-build
	@$(MAKE) --no-print-directory eco-build

# Both compact levels to GDS, with their views
signoff-build-compact:
	@$(MAKE) --no-print-directory compact-source
	@$(MAKE) --no-print-directory tile_compact-gds $(TILE_COMPACT_ABSTRACT)
	@$(MAKE) --no-print-directory top_compact-report top_compact-gds compact-views

# Both low-power levels to GDS, with their views, and the final DEFs of the
# compact levels, which their frozen checks start from
signoff-build-low-power:
	@$(MAKE) --no-print-directory compact-source low-power-source
	@$(MAKE) --no-print-directory tile_compact-final top_compact-final
	@$(MAKE) --no-print-directory tile_low_power-gds $(TILE_LOW_POWER_ABSTRACT)
	@$(MAKE) --no-print-directory top_low_power-report top_low_power-gds low-power-views

# Every check runs, and the target fails after the last one if any failed.
signoff-checks:     CHECK_LIST = $(SIGNOFF_CHECKS)
signoff-checks-eco: CHECK_LIST = $(SIGNOFF_CHECKS_ECO)

signoff-checks signoff-checks-eco:
	@failed=""; \
	for check in $(CHECK_LIST); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all $(words $(CHECK_LIST)) passed"

# One whole sign-off run at a time, each tile before its top, each recorded
# in runs/signoff.csv: release 1.1 (the tile and the ECO top), the compact
# derivative of release 2.0, then the low-power derivative of release 2.1.
# The released top of 1.0 is held to its committed views alone, since its
# layout is that of release 1.0. signoff-released, signoff-compact and
# signoff-low-power are the parts, for a rebuild that is split between
# clones of one commit.
SIGNOFF_LEVELS_RELEASED  := jdd_tile jdd_top_eco
SIGNOFF_LEVELS_COMPACT   := jdd_tile_compact jdd_top_compact
SIGNOFF_LEVELS_LOW_POWER := jdd_tile_low_power jdd_top_low_power
SIGNOFF_LEVELS           := $(SIGNOFF_LEVELS_RELEASED) $(SIGNOFF_LEVELS_COMPACT) $(SIGNOFF_LEVELS_LOW_POWER)
SIGNOFF_RELEASED         := $(BUILD)/signoff/rebuilt_jdd_top

.PHONY: signoff-released signoff-compact signoff-low-power

# signoff_levels LEVELS: the whole recorded run of each level, in order
signoff_levels = for level in $(1); do \
                   echo "== signoff $$level"; \
                   $(SIGNOFF_RUN) signoff/$$level.toml -j $(SIGNOFF_JOBS) --record || status=1; \
                 done

signoff: signoff-build-eco signoff-build-compact signoff-build-low-power
	@status=0; \
	$(MAKE) --no-print-directory signoff-checks-eco || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	$(MAKE) --no-print-directory low-power-checks || status=1; \
	$(call signoff_levels,$(SIGNOFF_LEVELS)); \
	echo "== signoff jdd_top, committed views"; \
	$(SIGNOFF_RUN) signoff/jdd_top.toml --only rebuilt --out $(SIGNOFF_RELEASED) || status=1; \
	exit $$status

signoff-released: signoff-build-eco
	@status=0; \
	$(MAKE) --no-print-directory signoff-checks-eco || status=1; \
	$(call signoff_levels,$(SIGNOFF_LEVELS_RELEASED)); \
	echo "== signoff jdd_top, committed views"; \
	$(SIGNOFF_RUN) signoff/jdd_top.toml --only rebuilt --out $(SIGNOFF_RELEASED) || status=1; \
	exit $$status

signoff-compact: signoff-build-compact
	@status=0; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	$(call signoff_levels,$(SIGNOFF_LEVELS_COMPACT)); \
	exit $$status

signoff-low-power: signoff-build-low-power
	@status=0; \
	$(MAKE) --no-print-directory low-power-checks || status=1; \
	$(call signoff_levels,$(SIGNOFF_LEVELS_LOW_POWER)); \
	exit $$status

# The release runs follow make signoff and its record, since a release run
# compares its figures with the record and can't write it.
signoff-release:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "== release $$level"; \
	  $(SIGNOFF_RUN) signoff/$$level.toml -j $(SIGNOFF_JOBS) --release || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# DRC markers of 1.1 against 1.0
# -----------------------------------------------------------------------------

# Sign-off's DRC check leaves markers in rules that the kit's stock blocks
# break too, and does not judge them. This report gives the 1.1 top's
# markers by rule and in the tiles, and every marker that differs from 1.0
# with the nets that it touches, rerouted ones marked (runs/eco.rst, R-36).
# It reads the DRC list of the last whole or release run of the 1.1 top and
# runs the DRC check of 1.0 alone, in a folder of its own, when the 1.0
# layout is newer than its list.
DRC_MARKERS      := scripts/drc_markers.py
DRC_MARKER_TESTS := scripts/test_drc_markers.py
DRC_LIST_ECO     := $(BUILD)/signoff/jdd_top_eco/drc/violations.txt
DRC_RUN_RELEASED := $(BUILD)/signoff/drc_jdd_top

.PHONY: drc-markers

$(DRC_RUN_RELEASED)/drc/violations.txt: $(TOP_DIR)/final.gds
	$(SIGNOFF_RUN) signoff/jdd_top.toml --only drc -j $(SIGNOFF_JOBS) --out $(DRC_RUN_RELEASED)

drc-markers: $(DRC_RUN_RELEASED)/drc/violations.txt
	@test -f $(DRC_LIST_ECO) || { echo "no DRC list of the 1.1 top: run make signoff"; exit 1; }
	@test $(DRC_LIST_ECO) -nt $(ECO_DIR)/final.gds || { echo "the 1.1 top's DRC list is older than its GDS: run make signoff"; exit 1; }
	$(PYTHON) $(DRC_MARKERS) summary $(ECO_DIR)/final.def $(BUILD)/tile/final.def $(DRC_LIST_ECO)
	$(PYTHON) $(DRC_MARKERS) diff $(TOP_DIR)/final.def $(DRC_RUN_RELEASED)/drc/violations.txt \
	    $(ECO_DIR)/final.def $(DRC_LIST_ECO) --nets $(ECO_DIR)/eco_report.json

# -----------------------------------------------------------------------------
# DRC markers of 2.0 against 1.1
# -----------------------------------------------------------------------------

# The compact top's unjudged markers by rule against those of the 1.1 top,
# per mm of routed wire (top plus 16 tiles), per SRAM and split between the
# tiles and the top's own area (R-57, Compact Top: DRC Markers Against
# Release 1.1). It reads the DRC lists of the last whole or release runs of
# both tops and runs no check. A list older than its top's or tile's GDS
# fails the target.
DRC_LIST_COMPACT := $(BUILD)/signoff/jdd_top_compact/drc/violations.txt
DRC_COMPARE_DIR  := $(BUILD)/drc_markers_compact

.PHONY: drc-markers-compact

drc-markers-compact:
	@for list in $(DRC_LIST_ECO) $(DRC_LIST_COMPACT); do \
	  test -f $$list || { echo "no DRC list $$list: run make signoff"; exit 1; }; \
	done
	@for gds in $(ECO_DIR)/final.gds $(BUILD)/tile/final.gds; do \
	  test $(DRC_LIST_ECO) -nt $$gds || { echo "the 1.1 top's DRC list is older than $$gds: run make signoff"; exit 1; }; \
	done
	@for gds in $(COMPACT_TOP_DIR)/final.gds $(COMPACT_TILE_DIR)/final.gds; do \
	  test $(DRC_LIST_COMPACT) -nt $$gds || { echo "the compact top's DRC list is older than $$gds: run make signoff"; exit 1; }; \
	done
	@mkdir -p $(DRC_COMPARE_DIR)
	$(PYTHON) $(DRC_MARKERS) compare \
	    $(ECO_DIR)/final.def $(BUILD)/tile/final.def $(DRC_LIST_ECO) \
	    $(COMPACT_TOP_DIR)/final.def $(COMPACT_TILE_DIR)/final.def $(DRC_LIST_COMPACT) \
	    --names 1.1 2.0 > $(DRC_COMPARE_DIR)/compare.txt
	@cat $(DRC_COMPARE_DIR)/compare.txt
