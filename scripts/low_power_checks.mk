# =============================================================================
# low_power_checks.mk
# Own checks on the low-power derivative's tile and top
# =============================================================================

# The released levels' checks, run on the low-power tile and top by pointing
# their variables at build/tile_low_power and build/top_low_power, as
# scripts/compact_checks.mk does for the compact levels. The proofs and
# scan orders keep their files in the low-power folders.
#
# No check starts a stage of a low-power level: the levels are built first,
# and a missing file fails the check. This file is read before those of the
# checks, so whatever names their variables is expanded only when a target
# runs.

LOW_POWER_TILE_DIR     := $(BUILD)/tile_low_power
LOW_POWER_TOP_DIR      := $(BUILD)/top_low_power
LOW_POWER_CHECK_STAGE  ?= stitch
LOW_POWER_SOURCES_FILE := signoff/jdd_top_low_power.sources.toml

# Scan order of each level, traced from its own clock-tree database, with
# the low-power tile's order on the top's chains
LOW_POWER_ORDER_DIR       = $(LOW_POWER_DIR)/scan_order
LOW_POWER_TILE_ORDER      = $(LOW_POWER_ORDER_DIR)/tile_low_power.order
LOW_POWER_TOP_ORDER       = $(LOW_POWER_ORDER_DIR)/top_low_power.order
order_blocks.tile_low_power :=
order_blocks.top_low_power   = jdd_tile=$(LOW_POWER_TILE_ORDER)

.PHONY: low-power-checks low-power-checks-tile low-power-checks-top low-power-power-sources
.PHONY: low-power-check-tile-floorplan low-power-check-tile-final low-power-check-top-floorplan
.PHONY: low-power-power-sources-stale

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The stitched layouts at placement, and the routed tile against the final
# utilization window of 57 to 62%
low-power-check-tile-floorplan:
	$(call floorplan_check,tile_low_power,$(LOW_POWER_CHECK_STAGE))

low-power-check-tile-final:
	$(PYTHON) $(FLOORPLAN_CHECK) --level tile_low_power --stage final \
	    --def $(LOW_POWER_TILE_DIR)/final.def \
	    --lef $(TECH_LEF) $(SC_LEF) $(tile_low_power.MACRO_LEF) \
	    --flow-dir flow --stitched $(FLOORPLAN_OPTIONS)

low-power-check-top-floorplan:
	$(call floorplan_check,top_low_power,$(LOW_POWER_CHECK_STAGE))

# -----------------------------------------------------------------------------
# Tile: equivalence, scan shift and order
# -----------------------------------------------------------------------------

LOW_POWER_TILE_VARS   = EQUIV_LEVEL=tile_low_power \
                        EQUIV_DIR=$(LOW_POWER_TILE_DIR)/equivalence \
                        PLACED_NETLIST=$(LOW_POWER_TILE_DIR)/checks/$(LOW_POWER_CHECK_STAGE).v \
                        TILE_NETLIST=$(LOW_POWER_TILE_DIR)/final.v \
                        SCAN_SIM_DIR=$(LOW_POWER_TILE_DIR)/scan_sim \
                        SCAN_ORDER_DIR=$(LOW_POWER_ORDER_DIR) \
                        TILE_ORDER=$(LOW_POWER_TILE_ORDER)

LOW_POWER_TILE_CHECKS := equivalence-tile equivalence-tile-inverted \
                         tile-shift tile-shift-broken tile-shift-swapped

.PHONY: $(addprefix low-power-,$(LOW_POWER_TILE_CHECKS))

$(addprefix low-power-,$(LOW_POWER_TILE_CHECKS)): low-power-%:
	@$(MAKE) --no-print-directory $* $(LOW_POWER_TILE_VARS)

# -----------------------------------------------------------------------------
# Top: equivalence
# -----------------------------------------------------------------------------

# The stitched top against the low-power RTL, tiles and SRAMs compared at
# their pins. The RTL's clock gates are proved as the enables of their
# registers.
LOW_POWER_TOP_PROOFS  := equivalence-top equivalence-top-inverted
LOW_POWER_PROOF_VARS   = EQUIV_TOP_LEVEL=top_low_power \
                         EQUIV_TOP_DIR=$(LOW_POWER_TOP_DIR)/equivalence \
                         TOP_PLACED_NETLIST=$(LOW_POWER_TOP_DIR)/checks/$(LOW_POWER_CHECK_STAGE).v

.PHONY: $(addprefix low-power-,$(LOW_POWER_TOP_PROOFS))

$(addprefix low-power-,$(LOW_POWER_TOP_PROOFS)): low-power-%: $(LOW_POWER_PATCHED)
	@$(MAKE) --no-print-directory $* $(LOW_POWER_PROOF_VARS)

# -----------------------------------------------------------------------------
# Top: reset, scan shift and order, flat timing, targets, feed points
# -----------------------------------------------------------------------------

# The reset check and its fault run take the low-power RTL in
# build/low_power/src. The scan runs take the low-power tile's netlist and
# order, and flat timing its netlist and parasitics.
LOW_POWER_TOP_VARS    = TOP_NETLIST=$(LOW_POWER_TOP_DIR)/final.v \
                        TOP_SCAN_SIM_DIR=$(LOW_POWER_TOP_DIR)/scan_sim \
                        TOP_ORDER=$(LOW_POWER_TOP_ORDER) \
                        TILE_NETLIST=$(LOW_POWER_TILE_DIR)/final.v \
                        SCAN_SIM_DIR=$(LOW_POWER_TILE_DIR)/scan_sim \
                        SCAN_ORDER_DIR=$(LOW_POWER_ORDER_DIR) \
                        TILE_ORDER=$(LOW_POWER_TILE_ORDER) \
                        TOP_FINAL_V=$(LOW_POWER_TOP_DIR)/final.v \
                        TOP_FINAL_SPEF=$(LOW_POWER_TOP_DIR)/final.spef \
                        TOP_FINAL_DEF=$(LOW_POWER_TOP_DIR)/final.def \
                        TILE_FINAL_V=$(LOW_POWER_TILE_DIR)/final.v \
                        TILE_FINAL_SPEF=$(LOW_POWER_TILE_DIR)/final.spef \
                        TIMING_DIR=$(LOW_POWER_TOP_DIR)/timing \
                        SOURCES_FILE=$(LOW_POWER_SOURCES_FILE) \
                        RESET_CHECK_DIR=$(LOW_POWER_TOP_DIR)/reset_check \
                        RESET_CHECK_RTL='$(RESET_CHECK_ICG) $(top_low_power.RTL_FILES)' \
                        RESET_CHECK_FAULT_RTL='$(top_low_power.RTL_FILES)' \
                        RESET_CHECK_FAULT_ROOT=$(LOW_POWER_SOURCE_DIR)

LOW_POWER_TOP_CHECKS  := reset-check reset-check-fault \
                         top-shift top-shift-broken top-shift-swapped top-shift-moved \
                         timing-flat timing-targets timing-cases power-sources-check

.PHONY: $(addprefix low-power-,$(LOW_POWER_TOP_CHECKS))

$(addprefix low-power-,$(LOW_POWER_TOP_CHECKS)): low-power-%: $(LOW_POWER_PATCHED)
	@$(MAKE) --no-print-directory $* $(LOW_POWER_TOP_VARS)

# The feed points of sign-off's IR check, which jdd_top_low_power.toml
# includes. The file is generated from the routed low-power top and
# committed, and the check above holds it to the layout.
low-power-power-sources:
	@$(MAKE) --no-print-directory power-sources TOP_FINAL_DEF=$(LOW_POWER_TOP_DIR)/final.def \
	    SOURCES_FILE=$(LOW_POWER_SOURCES_FILE)

# The compact top's case, on a copy of the low-power file with its first
# feed point moved by 1 um
low-power-power-sources-stale:
	@$(MAKE) --no-print-directory compact-power-sources-stale \
	    COMPACT_TOP_DIR=$(LOW_POWER_TOP_DIR) \
	    COMPACT_SOURCES_FILE=$(LOW_POWER_SOURCES_FILE) \
	    COMPACT_STALE_SOURCES=$(LOW_POWER_TOP_DIR)/checks/jdd_top_low_power_stale.sources.toml

# -----------------------------------------------------------------------------
# Lists
# -----------------------------------------------------------------------------

# Every check of these lists must fail once on a bad input of the low-power
# levels: the floorplan check on its low-power cases, the proofs in their
# inverted copies, the others in the cases listed with them.
LOW_POWER_TILE_LIST   := low-power-check-tile-floorplan low-power-check-tile-final \
                         low-power-equivalence-tile low-power-equivalence-tile-inverted \
                         low-power-tile-shift low-power-tile-shift-broken low-power-tile-shift-swapped
LOW_POWER_TOP_LIST    := low-power-check-top-floorplan low-power-equivalence-top low-power-equivalence-top-inverted \
                         low-power-reset-check low-power-reset-check-fault \
                         low-power-top-shift low-power-top-shift-broken low-power-top-shift-swapped low-power-top-shift-moved \
                         low-power-timing-flat low-power-timing-targets low-power-timing-cases \
                         low-power-power-sources-check low-power-power-sources-stale
LOW_POWER_CHECKS      := $(LOW_POWER_TILE_LIST) $(LOW_POWER_TOP_LIST)

# Every check runs, and the target fails after the last one if any failed.
low-power-checks:      LOW_POWER_LIST = $(LOW_POWER_CHECKS)
low-power-checks-tile: LOW_POWER_LIST = $(LOW_POWER_TILE_LIST)
low-power-checks-top:  LOW_POWER_LIST = $(LOW_POWER_TOP_LIST)

low-power-checks low-power-checks-tile low-power-checks-top:
	@failed=""; \
	for check in $(LOW_POWER_LIST); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "low-power checks failed:$$failed"; exit 1; fi; \
	echo "low-power checks: all $(words $(LOW_POWER_LIST)) passed"
