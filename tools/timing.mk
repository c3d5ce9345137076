# =============================================================================
# timing.mk
# Flat timing and design targets across the hierarchy
# =============================================================================

# laypnr times the flat hierarchy in seconds where sta takes minutes, and
# links from Liberty alone when no LEF is read.
TIMING_TOOL      := laypnr
TIMING_THREADS   := 4
TIMING_RUN        = $(TIMING_TOOL) -threads $(TIMING_THREADS) -no_splash -exit

# The placed views come from the layout tool, which alone reads its database.
VIEWS_RUN         = $(PNR_TOOL) -threads $(TIMING_THREADS) -no_splash -exit

TIMING_SCRIPT    := scripts/flat_timing.tcl
TIMING_SUMMARY   := scripts/flat_summary.py
TARGETS_SCRIPT   := scripts/measure_targets.py
TIMING_DIR       := $(BUILD)/timing

TIMING_MODES     := func shift
TIMING_CORNERS   := slow fast

# -----------------------------------------------------------------------------
# Corners and modes
# -----------------------------------------------------------------------------

# The kit has one extraction rule set, so both corners read the same SPEF and
# differ by their Liberty. The SRAM has a typical view only.
timing.libs.slow  = $(SLOW_LIBS) $(SRAM_LIB)
timing.libs.fast  = $(FAST_LIBS) $(SRAM_LIB)
timing.sdc.func  := constraints/jdd_top_func.sdc
timing.sdc.shift := constraints/jdd_top_shift.sdc

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

TILE_FINAL_V     := $(BUILD)/tile/final.v
TILE_FINAL_SPEF  := $(BUILD)/tile/final.spef
TOP_FINAL_V      := $(BUILD)/top/final.v
TOP_FINAL_SPEF   := $(BUILD)/top/final.spef
TOP_FINAL_DEF    := $(BUILD)/top/final.def

# The placed top is timed on its netlist and on parasitics estimated from the
# placement, written together from the placed database. Any stage from
# placement to global routing can stand for the top.
#
# The rule follows the DEF that each stage writes beside its database, so that
# no timing target rebuilds a level. The levels are built first, and a missing
# view fails the check.
TOP_PLACED_STAGE ?= place
PLACED_DIR       := $(TIMING_DIR)/$(TOP_PLACED_STAGE)
PLACED_TOP_V     := $(PLACED_DIR)/jdd_top.v
PLACED_TOP_SPEF  := $(PLACED_DIR)/jdd_top.spef
PLACED_TOP_DEF   := $(BUILD)/top/$(TOP_PLACED_STAGE).def
# Fill and taps stay out of the netlist, as in the tile's final views.
TIMING_SKIP       = $(call listed,$(call setting,tile,final,NETLIST_SKIP_CELLS))

$(PLACED_TOP_V): $(PLACED_TOP_DEF) $(SLOW_LIBS) $(SRAM_LIB)
	@mkdir -p $(@D)
	@rm -f $@ $(PLACED_TOP_SPEF)
	@{ for lib in $(SLOW_LIBS) $(SRAM_LIB); do echo "read_liberty $$lib"; done; \
	   echo "read_db $(BUILD)/top/$(TOP_PLACED_STAGE).odb"; \
	   echo "source $(SET_RC_TCL)"; \
	   echo "set_routing_layers -signal $(call setting,top,report,SIGNAL_LAYERS) -clock $(call setting,top,report,CLOCK_LAYERS)"; \
	   echo "estimate_parasitics -placement -spef_file $(PLACED_TOP_SPEF)"; \
	   echo "write_verilog -remove_cells {$(TIMING_SKIP)} $@"; } > $(@D)/write_placed.tcl
	@$(VIEWS_RUN) $(@D)/write_placed.tcl $(call run_stage,$(@D)/write_placed.log)
	@test -s $(PLACED_TOP_SPEF) || { echo "no estimated SPEF in $(PLACED_TOP_SPEF)"; rm -f $@; exit 1; }

$(PLACED_TOP_SPEF): $(PLACED_TOP_V)

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# flat_session DIR,MODE,CORNER,TOP_NETLIST,TOP_SPEF,PARASITICS,SDC,SETTINGS:
# one mode and corner in a session of its own
flat_session    = mkdir -p $(1)/$(2)/$(3) && rm -f $(1)/$(2)/$(3)/results.txt && \
                  env TIMING_MODE=$(2) \
                      TIMING_CORNER=$(3) \
                      LIB_FILES='$(timing.libs.$(3))' \
                      SDC_FILE=$(7) \
                      TOP_NETLIST=$(4) \
                      TOP_SPEF=$(5) \
                      TOP_PARASITICS=$(6) \
                      TILE_NETLIST=$(TILE_FINAL_V) \
                      TILE_SPEF=$(TILE_FINAL_SPEF) \
                      RESULTS_FILE=$(1)/$(2)/$(3)/results.txt \
                      PATHS_FILE=$(1)/$(2)/$(3)/paths.rpt \
                      $(8) \
                      $(TIMING_RUN) $(TIMING_SCRIPT) > $(1)/$(2)/$(3)/flat.log 2>&1

# flat_all DIR,TOP_NETLIST,TOP_SPEF,PARASITICS: every mode and corner, then
# the summary, failing after the last run if any missed
flat_all        = status=0; \
                  $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS), \
                    start=$$(date +%s); session=0; \
                    $(call flat_session,$(1),$(mode),$(corner),$(2),$(3),$(4),$(timing.sdc.$(mode))) || session=1; \
                    echo "flat timing $(mode) $(corner): exit $$session in $$(( $$(date +%s) - start )) s, log $(1)/$(mode)/$(corner)/flat.log"; \
                    if [ $$session -ne 0 ]; then status=1; grep -h -e '^FLAT-FAIL' -e '^FLOW-FAIL' -e '^FAIL' $(1)/$(mode)/$(corner)/flat.log || tail -n 3 $(1)/$(mode)/$(corner)/flat.log; fi;)) \
                  $(PYTHON) $(TIMING_SUMMARY) --dir $(1) --modes $(TIMING_MODES) --corners $(TIMING_CORNERS) || status=1; \
                  exit $$status

.PHONY: timing-flat timing-flat-placed timing-targets timing-targets-placed

# Routed tile and routed top, with every SPEF extracted
timing-flat:
	@$(call flat_all,$(TIMING_DIR)/final,$(TOP_FINAL_V),$(TOP_FINAL_SPEF),extracted)

# Routed tile and placed top, the top's wires estimated
timing-flat-placed: $(PLACED_TOP_V)
	@$(call flat_all,$(PLACED_DIR),$(PLACED_TOP_V),$(PLACED_TOP_SPEF),estimated)

# -----------------------------------------------------------------------------
# Design targets
# -----------------------------------------------------------------------------

# Tile utilization and the channels between tiles are held by the floorplan
# check.
timing-targets:
	@$(PYTHON) $(TARGETS_SCRIPT) --netlist tile=$(TILE_FINAL_V) --netlist top=$(TOP_FINAL_V) --top-def $(TOP_FINAL_DEF)

timing-targets-placed: $(PLACED_TOP_V)
	@$(PYTHON) $(TARGETS_SCRIPT) --netlist tile=$(TILE_FINAL_V) --netlist top=$(PLACED_TOP_V) --top-def $(PLACED_TOP_DEF)

# -----------------------------------------------------------------------------
# Failing cases
# -----------------------------------------------------------------------------

# Each case runs one session on a bad input and passes only when the check
# fails with the expected message.
CASE_DIR         := $(TIMING_DIR)/cases
CASE_PERIOD      := 100
CASE_SDC         := $(CASE_DIR)/jdd_top_func_tight.sdc
TIMING_CASES     := timing-case-missing-spef timing-case-tile-pattern timing-case-group-pattern \
                    timing-case-tight-clock timing-case-skew timing-case-slvt timing-case-outline

.PHONY: timing-cases $(TIMING_CASES)

timing-cases: $(TIMING_CASES)
	@echo "timing cases: all $(words $(TIMING_CASES)) failed as expected"

# case_session NAME,TOP_SPEF,SDC,SETTINGS: the final views at func, slow
case_session    = $(call flat_session,$(CASE_DIR)/$(1),func,slow,$(TOP_FINAL_V),$(2),extracted,$(3),$(4))

# case_passed NAME,LOG: the check passed on a bad input
case_passed     = { echo "$(1): the check passed on a bad input, see $(2)"; exit 1; }

# case_message NAME,LOG,PATTERN: the failed run gave the expected message
case_message    = grep -h -e '$(3)' $(2) | head -n 3 | sed 's/^/$(1): /'; \
                  grep -q -e '$(3)' $(2) || { echo "$(1): failed for another reason, see $(2)"; exit 1; }

case_log         = $(CASE_DIR)/$(1)/func/slow/flat.log

timing-case-missing-spef:
	@if $(call case_session,missing-spef,$(CASE_DIR)/no_such.spef,$(timing.sdc.func),); then \
	  $(call case_passed,$@,$(call case_log,missing-spef)); fi
	@$(call case_message,$@,$(call case_log,missing-spef),FLAT-FAIL: TOP_SPEF .* is missing)

timing-case-tile-pattern:
	@if $(call case_session,tile-pattern,$(TOP_FINAL_SPEF),$(timing.sdc.func),TILE_INSTANCES='u_tiles_g*'); then \
	  $(call case_passed,$@,$(call case_log,tile-pattern)); fi
	@$(call case_message,$@,$(call case_log,tile-pattern),FLAT-FAIL: tile pattern .* matches no instance)

timing-case-group-pattern:
	@if $(call case_session,group-pattern,$(TOP_FINAL_SPEF),$(timing.sdc.func),SHUFFLE_REGISTERS='u_window_shufle.*'); then \
	  $(call case_passed,$@,$(call case_log,group-pattern)); fi
	@$(call case_message,$@,$(call case_log,group-pattern),^FAIL group shuffle_to_tile: -from matches nothing)

# A period far below one flop's clock-to-output and setup fails on any layout.
timing-case-tight-clock:
	@mkdir -p $(CASE_DIR)
	@sed 's/-name clk  -period 889 /-name clk  -period $(CASE_PERIOD) /' $(timing.sdc.func) > $(CASE_SDC)
	@grep -q -e '-name clk  -period $(CASE_PERIOD) ' $(CASE_SDC) || { echo "$@: the period was not replaced"; exit 1; }
	@if $(call case_session,tight-clock,$(TOP_FINAL_SPEF),$(CASE_SDC),); then \
	  $(call case_passed,$@,$(call case_log,tight-clock)); fi
	@$(call case_message,$@,$(call case_log,tight-clock),^FAIL setup WNS)

timing-case-skew:
	@if $(call case_session,skew,$(TOP_FINAL_SPEF),$(timing.sdc.func),SKEW_LIMIT_PS=1); then \
	  $(call case_passed,$@,$(call case_log,skew)); fi
	@$(call case_message,$@,$(call case_log,skew),^FAIL clock skew of flops .* over 1 ps)

# Every LVT and RVT cell of the tile renamed to its SLVT twin
timing-case-slvt:
	@mkdir -p $(CASE_DIR)
	@sed -E 's/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /' $(TILE_FINAL_V) > $(CASE_DIR)/tile_slvt.v
	@if $(PYTHON) $(TARGETS_SCRIPT) --netlist tile=$(CASE_DIR)/tile_slvt.v > $(CASE_DIR)/slvt.log 2>&1; then \
	  $(call case_passed,$@,$(CASE_DIR)/slvt.log); fi
	@$(call case_message,$@,$(CASE_DIR)/slvt.log,^FAIL slvt/tile)

# The top's DEF with a square die
timing-case-outline:
	@mkdir -p $(CASE_DIR)
	@sed -E '/^DIEAREA/{s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 400000 400000 ) ;/;q}' $(TOP_FINAL_DEF) > $(CASE_DIR)/square.def
	@if $(PYTHON) $(TARGETS_SCRIPT) --top-def $(CASE_DIR)/square.def > $(CASE_DIR)/outline.log 2>&1; then \
	  $(call case_passed,$@,$(CASE_DIR)/outline.log); fi
	@$(call case_message,$@,$(CASE_DIR)/outline.log,^FAIL outline/top .* ratio 1.00:1)

# -----------------------------------------------------------------------------
# ECO paths
# -----------------------------------------------------------------------------

# The ECO's new paths in each mode and corner, and the quad_ready arc of the
# released and the ECO top, each in a session of its own
ECO_PATHS_SCRIPT := scripts/eco_paths.tcl
ECO_PATHS_DIR     = $(ECO_DIR)/paths

# eco_paths_session DIR,MODE,CORNER,TOP_NETLIST,TOP_SPEF
eco_paths_session = mkdir -p $(1)/$(2)/$(3) && \
                    env TIMING_MODE=$(2) \
                        TIMING_CORNER=$(3) \
                        LIB_FILES='$(timing.libs.$(3))' \
                        SDC_FILE=$(timing.sdc.$(2)) \
                        TOP_NETLIST=$(4) \
                        TOP_SPEF=$(5) \
                        TILE_NETLIST=$(TILE_FINAL_V) \
                        TILE_SPEF=$(TILE_FINAL_SPEF) \
                        RESULTS_FILE=$(1)/$(2)/$(3)/results.txt \
                        PATHS_FILE=$(1)/$(2)/$(3)/paths.rpt \
                        $(TIMING_RUN) $(ECO_PATHS_SCRIPT) > $(1)/$(2)/$(3)/paths.log 2>&1 || \
                    { tail -n 5 $(1)/$(2)/$(3)/paths.log; exit 1; }

.PHONY: eco-paths

eco-paths: $(ECO_DIR)/final.odb
	@$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS), \
	  $(call eco_paths_session,$(ECO_PATHS_DIR)/eco,$(mode),$(corner),$(ECO_DIR)/final.v,$(ECO_DIR)/final.spef) && \
	  cat $(ECO_PATHS_DIR)/eco/$(mode)/$(corner)/results.txt &&)) true
	@$(foreach corner,$(TIMING_CORNERS), \
	  $(call eco_paths_session,$(ECO_PATHS_DIR)/released,func,$(corner),$(TOP_FINAL_V),$(TOP_FINAL_SPEF)) && \
	  sed 's/^PATH /PATH released /' $(ECO_PATHS_DIR)/released/func/$(corner)/results.txt &&) true
