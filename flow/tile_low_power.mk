# =============================================================================
# tile_low_power.mk
# Tile settings of the low-power derivative
# =============================================================================

# The low-power patch leaves the tile's RTL as it is, so this level is the
# compact tile built in a folder of its own, with every setting of that
# level. Its outline and pins must stay those of release 2.0.
tile_low_power.DESIGN_NAME    := $(tile_compact.DESIGN_NAME)
tile_low_power.RTL_FILES      := $(tile_compact.RTL_FILES)
tile_low_power.SDC_FILE       := $(tile_compact.SDC_FILE)
tile_low_power.LIB_FILES      := $(tile_compact.LIB_FILES)
tile_low_power.LIB_FILES_slow := $(tile_compact.LIB_FILES_slow)
tile_low_power.LIB_FILES_fast := $(tile_compact.LIB_FILES_fast)
tile_low_power.GDS_FILES      := $(tile_compact.GDS_FILES)
tile_low_power.MACRO_LEF      := $(tile_compact.MACRO_LEF)
tile_low_power.BLACKBOXES     := $(tile_compact.BLACKBOXES)
tile_low_power.DONT_USE       := $(tile_compact.DONT_USE)
tile_low_power.DIE            := $(tile_compact.DIE)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(foreach stage,synth floorplan scan pdn pins place report stitch cts groute route final stream abstract, \
  $(eval tile_low_power.$(stage) := $(tile_compact.$(stage))))

# After setup repair on the global routes, SLVT cells whose paths have
# 60 ps of slack go back to LVT.
tile_low_power.groute := $(tile_compact.groute) \
                         SLVT_RECOVERY_SLACK=60

TILE_LOW_POWER_ABSTRACT_DIR := $(BUILD)/tile_low_power/abstract
TILE_LOW_POWER_ABSTRACT     := $(TILE_LOW_POWER_ABSTRACT_DIR)/jdd_tile.lef \
                               $(foreach corner,$(TILE_CORNERS),$(TILE_LOW_POWER_ABSTRACT_DIR)/jdd_tile_$(corner).lib)
