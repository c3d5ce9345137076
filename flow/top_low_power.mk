# =============================================================================
# top_low_power.mk
# Top-level settings of the low-power derivative
# =============================================================================

# The low-power top is the compact top with clock gates on the wide register
# banks. It places the low-power tile, and every stage takes the compact
# top's settings, so that the outline and pins stay those of release 2.0.
top_low_power.DESIGN_NAME       := $(top_compact.DESIGN_NAME)
top_low_power.RTL_FILES         := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/jdd_top_low_power.json"))["files"]))')
top_low_power.SDC_FILE          := $(top_compact.SDC_FILE)
top_low_power.TILE_ABSTRACT_DIR := $(BUILD)/tile_low_power/abstract
top_low_power.LIB_FILES          = $(SLOW_LIBS) $(SRAM_LIB) $(top_low_power.TILE_ABSTRACT_DIR)/jdd_tile_slow.lib
top_low_power.LIB_FILES_slow     = $(SLOW_LIBS) $(SRAM_LIB) $(top_low_power.TILE_ABSTRACT_DIR)/jdd_tile_slow.lib
top_low_power.LIB_FILES_fast     = $(FAST_LIBS) $(SRAM_LIB) $(top_low_power.TILE_ABSTRACT_DIR)/jdd_tile_fast.lib
top_low_power.MACRO_LEF          = $(SRAM_LEF) $(top_low_power.TILE_ABSTRACT_DIR)/jdd_tile.lef
top_low_power.BLACKBOXES        := $(top_compact.BLACKBOXES)
top_low_power.GDS_FILES         := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                                   $(BUILD)/tile_low_power/final.gds
top_low_power.DONT_USE          := $(top_compact.DONT_USE)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(foreach stage,synth floorplan scan pdn pins place report stitch cts groute route final stream abstract, \
  $(eval top_low_power.$(stage) := $(top_compact.$(stage))))

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The SRAM clock gates weigh a tap's arrival more than its distance, because
# with the register gates in the tree the nearest taps left one SRAM 98 ps
# ahead of the register mean. They aim 47 ps ahead, not 50, which keeps the
# skew over registers and SRAM pins under 100 ps while the result word's
# gated branches come out late. Setup repair leaves the tree as built here
# and on the global routes (runs/low_power_closure.rst).
top_low_power.cts := $(filter-out SRAM_ARRIVAL_WEIGHT=% SRAM_CLOCK_ADVANCE=%,$(top_compact.cts)) \
                     SRAM_ARRIVAL_WEIGHT=5 \
                     SRAM_CLOCK_ADVANCE=47 \
                     SETUP_REPAIR_OPTIONS=-skip_last_gasp

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# After setup repair, SLVT cells whose paths have 60 ps of slack go back to
# LVT. Setup repair had hung the take logic straight on rgb_ready, so a
# port left without its buffer gets one again.
top_low_power.groute := $(top_compact.groute) \
                        SLVT_RECOVERY_SLACK=60 \
                        SETUP_REPAIR_OPTIONS=-skip_last_gasp \
                        PORT_BUFFER_REPAIR=BUFx12f_ASAP7_75t_L
