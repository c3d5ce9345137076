# =============================================================================
# compact.mk
# Sources and descriptions of the compact derivative
# =============================================================================

# The compact top is release 1.1 with the RTL patch of compact/, applied to
# a copy after the ECO's patches. rtl/, tb/ and eco/ stay as they are.
COMPACT_DIR        := $(BUILD)/compact
COMPACT_SOURCE_DIR := $(COMPACT_DIR)/src
COMPACT_PATCHES    := $(ECO_PATCHES) compact/rtl.patch
COMPACT_PATCHED    := $(COMPACT_SOURCE_DIR)/patched
COMPACT_DESIGNS    := designs/jdd_tile_compact.json designs/jdd_top_compact.json

.PHONY: compact-source compact-design compact-design-check

$(COMPACT_SOURCE_DIR)/source.stamp: $(ECO_INPUTS) $(COMPACT_PATCHES) FORCE
	$(call stamp,$(COMPACT_PATCHES))

$(COMPACT_PATCHED): $(COMPACT_SOURCE_DIR)/source.stamp
	@echo "compact sources, $(strip $(COMPACT_PATCHES)) applied"
	$(call patched_copy,$(COMPACT_PATCHES))

compact-source: $(COMPACT_PATCHED)

# Both descriptions follow the released ones, with every RTL and bench file
# taken from the patched copy. They are committed, since sign-off reads them.
COMPACT_NEW_RTL := rtl/bank_select.sv
compact_design  = $(PYTHON) $(ECO_DESIGN_TOOL) --design designs/$(1).json --source-dir $(COMPACT_SOURCE_DIR) \
                      --add $(COMPACT_NEW_RTL) --out $(2)

compact-design:
	$(call compact_design,jdd_tile,designs/jdd_tile_compact.json)
	$(call compact_design,jdd_top,designs/jdd_top_compact.json)

compact-design-check:
	@mkdir -p $(BUILD)/checks
	@for level in jdd_tile jdd_top; do \
	  $(call compact_design,$$level,$(BUILD)/checks/$${level}_compact.json) > /dev/null; \
	  cmp -s $(BUILD)/checks/$${level}_compact.json designs/$${level}_compact.json || \
	    { echo "designs/$${level}_compact.json does not follow designs/$$level.json; run make compact-design"; exit 1; }; \
	done
	@echo "compact designs: $(COMPACT_DESIGNS) follow the released descriptions"

$(filter $(COMPACT_SOURCE_DIR)/%,$(top_compact.RTL_FILES)): $(COMPACT_PATCHED) ;
