# =============================================================================
# top_compact.mk
# Top-level settings of the compact derivative
# =============================================================================

top_compact.DESIGN_NAME       := $(top.DESIGN_NAME)
top_compact.RTL_FILES         := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/jdd_top_compact.json"))["files"]))')
top_compact.SDC_FILE          := $(top.SDC_FILE)
top_compact.TILE_ABSTRACT_DIR := $(BUILD)/tile_compact/abstract
top_compact.LIB_FILES          = $(SLOW_LIBS) $(SRAM_LIB) $(top_compact.TILE_ABSTRACT_DIR)/jdd_tile_slow.lib
top_compact.LIB_FILES_slow     = $(SLOW_LIBS) $(SRAM_LIB) $(top_compact.TILE_ABSTRACT_DIR)/jdd_tile_slow.lib
top_compact.LIB_FILES_fast     = $(FAST_LIBS) $(SRAM_LIB) $(top_compact.TILE_ABSTRACT_DIR)/jdd_tile_fast.lib
top_compact.MACRO_LEF          = $(SRAM_LEF) $(top_compact.TILE_ABSTRACT_DIR)/jdd_tile.lef
top_compact.BLACKBOXES        := $(top.BLACKBOXES)
top_compact.GDS_FILES         := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                                 $(BUILD)/tile_compact/final.gds
top_compact.DONT_USE          := $(top.DONT_USE)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The band is sized, as in the released top, from the east-west nets at the
# busiest cut through the SRAM row, which the compact RTL and SRAM order
# bring down (the specification's floorplan of the compact derivative). The
# three copies of each bank stand together, so that their read selection
# and write data stay beside them, with the weight pair at the middle next
# to the broadcast register.
top_compact.floorplan := $(filter-out BAND_WIRES=%,$(top.floorplan)) \
                         BAND_WIRES=1600

# -----------------------------------------------------------------------------
# Other stages
# -----------------------------------------------------------------------------

$(foreach stage,synth scan pdn pins place report stitch cts groute route final stream abstract, \
  $(eval top_compact.$(stage) := $(top.$(stage))))
