# =============================================================================
# tile_compact.mk
# Tile settings of the compact derivative
# =============================================================================

# The compact tile is the same RTL in a new outline. Every stage takes the
# released tile's settings but the floorplan, whose die is given here.
tile_compact.DESIGN_NAME    := $(tile.DESIGN_NAME)
tile_compact.RTL_FILES      := $(tile.RTL_FILES)
tile_compact.SDC_FILE       := $(tile.SDC_FILE)
tile_compact.LIB_FILES      := $(tile.LIB_FILES)
tile_compact.LIB_FILES_slow := $(tile.LIB_FILES_slow)
tile_compact.LIB_FILES_fast := $(tile.LIB_FILES_fast)
tile_compact.GDS_FILES      := $(tile.GDS_FILES)
tile_compact.MACRO_LEF      :=
tile_compact.BLACKBOXES     :=
tile_compact.DONT_USE       := $(tile.DONT_USE)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The band of the compact top is lower than the released one, so the tile
# gives up width for height at the same core area (2,700 um2, 60% of the
# placed scan netlist grown by 6%). The height is 62 double rows of 0.54 um
# and the width 195 steps of 0.432 um, which keeps the die within the
# released tile's 2,831.4 um2. The derivation is in the specification.
tile_compact.DIE            := 84.24 33.48
tile_compact.floorplan      := $(tile.floorplan)

# -----------------------------------------------------------------------------
# Other stages
# -----------------------------------------------------------------------------

$(foreach stage,synth scan pdn pins place report stitch cts groute route final stream abstract, \
  $(eval tile_compact.$(stage) := $(tile.$(stage))))

TILE_COMPACT_ABSTRACT_DIR := $(BUILD)/tile_compact/abstract
TILE_COMPACT_ABSTRACT     := $(TILE_COMPACT_ABSTRACT_DIR)/jdd_tile.lef \
                             $(foreach corner,$(TILE_CORNERS),$(TILE_COMPACT_ABSTRACT_DIR)/jdd_tile_$(corner).lib)
