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
# busiest cut through the SRAM row. The weight pair's channel is widened to
# 86.4 um at the middle of the row and holds the top's central logic (shuffle,
# reduction, requantizer, registers), whose wires then cross no SRAM. The
# three copies of each bank stand together, so that one selected word a bank
# and reader runs along the band. The count on the placed top and the
# derivation are in the specification's floorplan of the compact derivative.
top_compact.floorplan := $(filter-out BAND_WIRES=%,$(top.floorplan)) \
                         SRAM_PAIR_CHANNELS=10.8,10.8,10.8,86.4,10.8,10.8,10.8 \
                         BAND_WIRES=1600

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The bank selects are kept whole. Flattened, their gates were merged with
# the shuffle's rotation and the streamer's bank choice, and every SRAM word
# then ran along the band to them.
top_compact.synth := $(top.synth) \
                     KEEP_MODULES=bank_select

# -----------------------------------------------------------------------------
# Other stages
# -----------------------------------------------------------------------------

$(foreach stage,scan pdn pins place report stitch groute route final stream abstract, \
  $(eval top_compact.$(stage) := $(top.$(stage))))

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The SRAM row is 76 um wider than the released one, for the middle channel,
# so the streamer's read of the westmost bank crosses about 400 um of band.
# The SRAMs are clocked 50 ps ahead of the registers' mean, not 15, which
# the write data, address and enable paths into them can spare. The bound
# on an SRAM's distance from the mean grows with it.
top_compact.cts := $(filter-out SRAM_CLOCK_ADVANCE=% SRAM_SKEW_LIMIT=%,$(top.cts)) \
                   SRAM_CLOCK_ADVANCE=50 \
                   SRAM_SKEW_LIMIT=100
