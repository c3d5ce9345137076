# =============================================================================
# compact_checks.mk
# Own checks on the compact derivative's tile and top
# =============================================================================

# The released levels' checks, run on the compact tile and top by pointing
# their variables at build/tile_compact and build/top_compact, as
# scripts/eco.mk does for the ECO top. They hold what sign-off does not
# measure: the floorplan, the placed netlist's equivalence, scan shift and
# order, the reset from unknown states, flat timing across the hierarchy,
# skew, SLVT share and outline ratio, and the committed feed points.
#
# The top's checks read its layout as it stands, so that none of them starts
# a stage of the compact top: it is built first, and a missing file fails
# the check. The tile's equivalence proof writes its netlist from the
# stitched database by that database's rule, as the release's does.
#
# This file is read before those of the checks, so whatever names their
# variables is expanded only when a target runs.

COMPACT_TILE_DIR     := $(BUILD)/tile_compact
COMPACT_TOP_DIR      := $(BUILD)/top_compact
COMPACT_CHECK_STAGE  ?= stitch
COMPACT_SOURCES_FILE := signoff/jdd_top_compact.sources.toml

# Scan order of each level, traced from its own clock-tree database, with
# the compact tile's order on the top's chains
COMPACT_TILE_ORDER    = $(SCAN_ORDER_DIR)/tile_compact.order
COMPACT_TOP_ORDER     = $(SCAN_ORDER_DIR)/top_compact.order
order_blocks.tile_compact :=
order_blocks.top_compact   = jdd_tile=$(COMPACT_TILE_ORDER)

.PHONY: compact-checks compact-checks-tile compact-checks-top compact-power-sources
.PHONY: compact-check-tile-floorplan compact-check-tile-final compact-check-top-floorplan
.PHONY: compact-power-sources-stale

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The release's checker and rules, with the compact levels' settings: the
# stitched layouts at placement, the routed tile against the final
# utilization window of 57 to 62%
compact-check-tile-floorplan:
	$(call floorplan_check,tile_compact,$(COMPACT_CHECK_STAGE))

compact-check-tile-final:
	$(PYTHON) $(FLOORPLAN_CHECK) --level tile_compact --stage final \
	    --def $(COMPACT_TILE_DIR)/final.def \
	    --lef $(TECH_LEF) $(SC_LEF) $(tile_compact.MACRO_LEF) \
	    --flow-dir flow --stitched $(FLOORPLAN_OPTIONS)

compact-check-top-floorplan:
	$(call floorplan_check,top_compact,$(COMPACT_CHECK_STAGE))

# -----------------------------------------------------------------------------
# Tile: equivalence, scan shift and order
# -----------------------------------------------------------------------------

COMPACT_TILE_VARS   = EQUIV_LEVEL=tile_compact \
                      TILE_NETLIST=$(COMPACT_TILE_DIR)/final.v \
                      SCAN_SIM_DIR=$(COMPACT_TILE_DIR)/scan_sim \
                      TILE_ORDER=$(COMPACT_TILE_ORDER)

COMPACT_TILE_CHECKS := equivalence-tile equivalence-tile-inverted \
                       tile-shift tile-shift-broken tile-shift-swapped

.PHONY: $(addprefix compact-,$(COMPACT_TILE_CHECKS))

$(addprefix compact-,$(COMPACT_TILE_CHECKS)): compact-%:
	@$(MAKE) --no-print-directory $* $(COMPACT_TILE_VARS)

# -----------------------------------------------------------------------------
# Top: equivalence
# -----------------------------------------------------------------------------

# The stitched top against the compact RTL, tiles and SRAMs compared at
# their pins
COMPACT_TOP_PROOFS  := equivalence-top equivalence-top-inverted

.PHONY: $(addprefix compact-,$(COMPACT_TOP_PROOFS))

$(addprefix compact-,$(COMPACT_TOP_PROOFS)): compact-%: $(COMPACT_PATCHED)
	@$(MAKE) --no-print-directory $* EQUIV_TOP_LEVEL=top_compact

# -----------------------------------------------------------------------------
# Top: reset, scan shift and order, flat timing, targets, feed points
# -----------------------------------------------------------------------------

# The reset check and its fault run take the compact RTL in
# build/compact/src. The scan runs take the compact tile's netlist and
# order, and flat timing its netlist and parasitics.
COMPACT_TOP_VARS    = TOP_NETLIST=$(COMPACT_TOP_DIR)/final.v \
                      TOP_SCAN_SIM_DIR=$(COMPACT_TOP_DIR)/scan_sim \
                      TOP_ORDER=$(COMPACT_TOP_ORDER) \
                      TILE_NETLIST=$(COMPACT_TILE_DIR)/final.v \
                      SCAN_SIM_DIR=$(COMPACT_TILE_DIR)/scan_sim \
                      TILE_ORDER=$(COMPACT_TILE_ORDER) \
                      TOP_FINAL_V=$(COMPACT_TOP_DIR)/final.v \
                      TOP_FINAL_SPEF=$(COMPACT_TOP_DIR)/final.spef \
                      TOP_FINAL_DEF=$(COMPACT_TOP_DIR)/final.def \
                      TILE_FINAL_V=$(COMPACT_TILE_DIR)/final.v \
                      TILE_FINAL_SPEF=$(COMPACT_TILE_DIR)/final.spef \
                      TIMING_DIR=$(COMPACT_TOP_DIR)/timing \
                      SOURCES_FILE=$(COMPACT_SOURCES_FILE) \
                      RESET_CHECK_DIR=$(COMPACT_TOP_DIR)/reset_check \
                      RESET_CHECK_RTL='$(RESET_CHECK_ICG) $(top_compact.RTL_FILES)' \
                      RESET_CHECK_FAULT_RTL='$(top_compact.RTL_FILES)' \
                      RESET_CHECK_FAULT_ROOT=$(COMPACT_SOURCE_DIR)

COMPACT_TOP_CHECKS  := reset-check reset-check-fault \
                       top-shift top-shift-broken top-shift-swapped top-shift-moved \
                       timing-flat timing-targets timing-cases power-sources-check

.PHONY: $(addprefix compact-,$(COMPACT_TOP_CHECKS))

$(addprefix compact-,$(COMPACT_TOP_CHECKS)): compact-%: $(COMPACT_PATCHED)
	@$(MAKE) --no-print-directory $* $(COMPACT_TOP_VARS)

# The feed points of sign-off's IR check, which jdd_top_compact.toml
# includes. The file is generated from the routed compact top and
# committed, and the check above holds it to the layout.
compact-power-sources:
	@$(MAKE) --no-print-directory power-sources TOP_FINAL_DEF=$(COMPACT_TOP_DIR)/final.def \
	    SOURCES_FILE=$(COMPACT_SOURCES_FILE)

# The check on a copy of the committed file with its first feed point moved
# by 1 um, which it must refuse
COMPACT_STALE_SOURCES = $(BUILD)/checks/jdd_top_compact_stale.sources.toml

compact-power-sources-stale:
	@mkdir -p $(dir $(COMPACT_STALE_SOURCES))
	@awk '!moved && match($$0, /\["M7", [0-9.]+,/) { \
	        x = substr($$0, RSTART + 7, RLENGTH - 8); \
	        $$0 = substr($$0, 1, RSTART + 6) sprintf("%.3f", x + 1) substr($$0, RSTART + RLENGTH - 1); \
	        moved = 1 } 1' $(COMPACT_SOURCES_FILE) > $(COMPACT_STALE_SOURCES)
	@test "$$(diff $(COMPACT_SOURCES_FILE) $(COMPACT_STALE_SOURCES) | grep -c '^>')" = 1 || \
	    { echo "$@: the copy does not differ from the committed file in one line"; exit 1; }
	@if $(MAKE) --no-print-directory power-sources-check TOP_FINAL_DEF=$(COMPACT_TOP_DIR)/final.def \
	      SOURCES_FILE=$(COMPACT_STALE_SOURCES) > $(COMPACT_STALE_SOURCES).log 2>&1; then \
	  echo "$@: the check passed on a moved feed point, see $(COMPACT_STALE_SOURCES).log"; exit 1; fi
	@grep -h 'does not match the built top' $(COMPACT_STALE_SOURCES).log || \
	    { echo "$@: failed for another reason, see $(COMPACT_STALE_SOURCES).log"; exit 1; }
	@echo "$@: the check refused a feed point moved by 1 um, as it must"

# -----------------------------------------------------------------------------
# Lists
# -----------------------------------------------------------------------------

# Each check has failed once on a bad input: the floorplan check on the
# compact cases of its tests, the tile's proof in
# compact-equivalence-tile-inverted, the top's in
# compact-equivalence-top-inverted, the others in the cases listed with
# them.
COMPACT_TILE_LIST   := compact-check-tile-floorplan compact-check-tile-final compact-equivalence-tile \
                       compact-tile-shift compact-tile-shift-broken compact-tile-shift-swapped
COMPACT_TOP_LIST    := compact-check-top-floorplan compact-equivalence-top compact-reset-check compact-reset-check-fault \
                       compact-top-shift compact-top-shift-broken compact-top-shift-swapped compact-top-shift-moved \
                       compact-timing-flat compact-timing-targets compact-timing-cases \
                       compact-power-sources-check compact-power-sources-stale
COMPACT_CHECKS      := $(COMPACT_TILE_LIST) $(COMPACT_TOP_LIST)

# Every check runs, and the target fails after the last one if any failed.
compact-checks:      COMPACT_LIST = $(COMPACT_CHECKS)
compact-checks-tile: COMPACT_LIST = $(COMPACT_TILE_LIST)
compact-checks-top:  COMPACT_LIST = $(COMPACT_TOP_LIST)

compact-checks compact-checks-tile compact-checks-top:
	@failed=""; \
	for check in $(COMPACT_LIST); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "compact checks failed:$$failed"; exit 1; fi; \
	echo "compact checks: all $(words $(COMPACT_LIST)) passed"
