# =============================================================================
# low_power_release.mk
# Liberty compare, hand-off set and picture of release 2.1
# =============================================================================

# -----------------------------------------------------------------------------
# Liberty against release 2.0
# -----------------------------------------------------------------------------

# Each level's Liberty views of 2.1 against those of 2.0 at SS and FF. The
# arcs are meant to move, since the tile trades SLVT cells for LVT and the
# top gates its registers' clocks, so the compare runs without bounds.
# Every change goes to the log, and the largest of each kind are shown. A
# drop-in keeps the views' shape, so a pin, arc or table that one view lacks
# fails the compare, as does a missing or unreadable view.
#
# The view writer picks each table's index points afresh, so a 2.1 table is
# read at 2.0's points. The views are no prerequisites, so that the compare
# never starts a stage of either release.
LOW_POWER_COMPARE_DIR     := $(LOW_POWER_DIR)/liberty_compare
LOW_POWER_COMPARE_LEVELS  := tile top
LOW_POWER_COMPARE_LARGEST ?= 3

# Views of each level by corner
compact_liberty.tile       = $(COMPACT_TILE_DIR)/abstract/jdd_tile_$(1).lib
compact_liberty.top        = $(COMPACT_TOP_DIR)/views/jdd_top_$(1).lib
low_power_liberty.tile     = $(LOW_POWER_TILE_DIR)/abstract/jdd_tile_$(1).lib
low_power_liberty.top      = $(LOW_POWER_TOP_DIR)/views/jdd_top_$(1).lib

# low_power_compare RELEASED,NEW,LOG: one pair without bounds
low_power_compare          = $(PYTHON) $(LIBERTY_COMPARE) $(1) $(2) --report \
                               --largest $(LOW_POWER_COMPARE_LARGEST) > $(3) 2>&1

# compare_pair LEVEL,CORNER: one level at one corner, with its summary
compare_pair               = log=$(LOW_POWER_COMPARE_DIR)/$(1)_$(2).log; \
                             $(call low_power_compare,$(call compact_liberty.$(1),$(2)),$(call low_power_liberty.$(1),$(2)),$$log) \
                               || status=1; \
                             { grep -h -e '^RANGE' -e '^LARGEST' -e '(different shape)$$' -e '^PASS' -e '^FAIL' $$log \
                               | head -n 60 | sed 's/^/$(1) $(2): /'; } || true; \
                             echo "$(1) $(2): every change in $$log";

.PHONY: low-power-liberty-compare low-power-liberty-compare-broken

low-power-liberty-compare:
	@mkdir -p $(LOW_POWER_COMPARE_DIR)
	@status=0; \
	$(foreach level,$(LOW_POWER_COMPARE_LEVELS),$(foreach corner,$(LIBERTY_CORNERS),$(call compare_pair,$(level),$(corner)))) \
	exit $$status

# The 2.0 top's SS view against a copy of 2.1's without one pin. The
# compare must refuse the copy for that pin alone, while the arcs that moved
# are only reported.
LOW_POWER_BROKEN     := $(LOW_POWER_COMPARE_DIR)/broken_slow.lib
LOW_POWER_BROKEN_LOG := $(LOW_POWER_COMPARE_DIR)/broken.log
LOW_POWER_BROKEN_PIN ?= rgb_valid

low-power-liberty-compare-broken: $(LIBERTY_BREAK)
	@mkdir -p $(LOW_POWER_COMPARE_DIR)
	@$(PYTHON) $(LIBERTY_BREAK) $(call low_power_liberty.top,slow) $(LOW_POWER_BROKEN) --pin $(LOW_POWER_BROKEN_PIN) --drop

	@if $(call low_power_compare,$(call compact_liberty.top,slow),$(LOW_POWER_BROKEN),$(LOW_POWER_BROKEN_LOG)); then \
	  echo "$@: the compare passed on a view without $(LOW_POWER_BROKEN_PIN), see $(LOW_POWER_BROKEN_LOG)"; exit 1; fi
	@grep -h -e '(different shape)$$' -e '^FAIL' $(LOW_POWER_BROKEN_LOG)

	@test "$$(grep -c '(different shape)$$' $(LOW_POWER_BROKEN_LOG))" = 1 && \
	 grep -q '^DIFF pin $(LOW_POWER_BROKEN_PIN): only in the released view (different shape)$$' $(LOW_POWER_BROKEN_LOG) && \
	 grep -q '^FAIL liberty compare: .*: [1-9][0-9]* reported, 1 different shape$$' $(LOW_POWER_BROKEN_LOG) || \
	    { echo "$@: failed for another reason, see $(LOW_POWER_BROKEN_LOG)"; exit 1; }
	@echo "$@: the compare refused the view without $(LOW_POWER_BROKEN_PIN) as it must"

# -----------------------------------------------------------------------------
# Hand-off set of release 2.1
# -----------------------------------------------------------------------------

# The same set as release 2.0's, from the low-power levels
HANDOFF_2_1_DIR := $(BUILD)/handoff-2.1

.PHONY: handoff-2.1

handoff-2.1: $(LOW_POWER_TOP_DIR)/final.gds $(LOW_POWER_BUILT_VIEWS) $(LOW_POWER_TOP_DIR)/final.v $(LOW_POWER_TOP_DIR)/final.spef \
             $(LOW_POWER_TILE_DIR)/final.v $(LOW_POWER_TILE_DIR)/final.spef $(HANDOFF_SDC)
	@rm -rf $(HANDOFF_2_1_DIR)
	@mkdir -p $(HANDOFF_2_1_DIR)
	@cp $(LOW_POWER_TOP_DIR)/final.gds $(HANDOFF_2_1_DIR)/jdd_top.gds
	@cp $(LOW_POWER_BUILT_VIEWS) $(HANDOFF_SDC) $(HANDOFF_2_1_DIR)/
	@cp $(LOW_POWER_TOP_DIR)/final.v $(HANDOFF_2_1_DIR)/jdd_top.v
	@cp $(LOW_POWER_TOP_DIR)/final.spef $(HANDOFF_2_1_DIR)/jdd_top.spef
	@cp $(LOW_POWER_TILE_DIR)/final.v $(HANDOFF_2_1_DIR)/jdd_tile.v
	@cp $(LOW_POWER_TILE_DIR)/final.spef $(HANDOFF_2_1_DIR)/jdd_tile.spef
	@cd $(HANDOFF_2_1_DIR) && sha256sum * > SHA256SUMS
	@ls -l $(HANDOFF_2_1_DIR)

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------

# Drawn by the picture rule of the Makefile from the low-power top's
# placement, as the compact top's is, with its clock gates marked
picture.top_low_power.lef = $(TECH_LEF) $(SC_LEF) $(top_low_power.MACRO_LEF)

.PHONY: picture-low-power

picture-low-power:
	@$(MAKE) --no-print-directory doc/images/jdd_top_low_power.png PICTURE_STAGE=place
