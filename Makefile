# =============================================================================
# Makefile
# Horley-JDD implementation flow by level and stage
# =============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.SUFFIXES:

BUILD          := build
SCRATCH        := $(BUILD)/flow
PYTHON         := python3

include tools/tools.mk
include flow/platform.mk

TILE_ABSTRACT_DIR := $(BUILD)/tile/abstract
TILE_CORNERS      := slow fast typical
TILE_ABSTRACT     := $(TILE_ABSTRACT_DIR)/jdd_tile.lef \
                     $(foreach corner,$(TILE_CORNERS),$(TILE_ABSTRACT_DIR)/jdd_tile_$(corner).lib)

include flow/tile.mk
include flow/top.mk
include flow/tile_compact.mk
include flow/top_compact.mk
include flow/tile_low_power.mk
include flow/top_low_power.mk

LEVELS         := tile top tile_compact top_compact tile_low_power top_low_power
STAGES         := synth floorplan scan pdn pins place report stitch cts groute route final gds

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: all tile top tile-abstract clean-tile clean-top FORCE
.PHONY: $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)))

all: tile

tile: tile-report tile-gds
top: top-report

$(foreach level,$(LEVELS),$(eval $(level)-synth:     $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(BUILD)/$(level)/floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-scan:      $(BUILD)/$(level)/scan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-pdn:       $(BUILD)/$(level)/pdn.odb))
$(foreach level,$(LEVELS),$(eval $(level)-pins:      $(BUILD)/$(level)/pins.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place:     $(BUILD)/$(level)/place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-report:    $(BUILD)/$(level)/place_timing.rpt))
$(foreach level,$(LEVELS),$(eval $(level)-stitch:    $(BUILD)/$(level)/stitch.odb))
$(foreach level,$(LEVELS),$(eval $(level)-cts:       $(BUILD)/$(level)/cts.odb))
$(foreach level,$(LEVELS),$(eval $(level)-groute:    $(BUILD)/$(level)/groute.odb))
$(foreach level,$(LEVELS),$(eval $(level)-route:     $(BUILD)/$(level)/route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-final:     $(BUILD)/$(level)/final.odb))
$(foreach level,$(LEVELS),$(eval $(level)-gds:       $(BUILD)/$(level)/final.gds))

tile-abstract: $(TILE_ABSTRACT)

clean-tile:
	rm -rf $(BUILD)/tile

clean-top:
	rm -rf $(BUILD)/top

# -----------------------------------------------------------------------------
# Stamps
# -----------------------------------------------------------------------------

# A stamp holds a hash of a stage's input files and settings. It is rewritten
# only when that hash changes, so a stage is redone when the content of its
# inputs changes, whatever their dates. The new hash goes to a file of the
# shell's own, since make runs of parallel CI steps can check one stamp at
# the same time, and the rename leaves the stamp whole for either of them.
define stamp
	@mkdir -p $(@D); new=$@.new.$$$$; \
	{ sha256sum $(filter-out FORCE,$^); echo '$(call quoted,$(1))'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$@ changed"; fi
endef

# quoted TEXT: text for a single-quoted shell word
quote          := '
quoted          = $(subst $(quote),$(quote)\$(quote)$(quote),$(1))

# setting LEVEL,STAGE,NAME: one value from a stage's settings
setting         = $(patsubst $(3)=%,%,$(filter $(3)=%,$($(1).$(2))))
comma          := ,
empty          :=
space          := $(empty) $(empty)
listed          = $(subst $(comma),$(space),$(1))

# run_stage LOG: run a tool and keep its output, showing the end on failure
run_stage       = > $(1) 2>&1 || { tail -n 40 $(1); echo "failed, see $(1)"; exit 1; }

# -----------------------------------------------------------------------------
# Stage environment
# -----------------------------------------------------------------------------

FLOW_SCRIPTS   := flow/load.tcl flow/checks.tcl

layout_env      = DESIGN_NAME=$($(1).DESIGN_NAME) \
                  STAGE_DIR=$(BUILD)/$(1) \
                  LIB_FILES='$($(1).LIB_FILES)' \
                  TECH_LEF=$(TECH_LEF) \
                  SC_LEF='$(SC_LEF)' \
                  MACRO_LEF='$($(1).MACRO_LEF)' \
                  SDC_FILE=$($(1).SDC_FILE) \
                  SET_RC_TCL=$(SET_RC_TCL) \
                  MAKE_TRACKS=$(MAKE_TRACKS) \
                  LAYOUT_DONT_USE='$(LAYOUT_DONT_USE) $($(1).DONT_USE)'

# Stages that time several corners read each corner's libraries.
corner_env      = $(foreach corner,slow fast typical,LIB_FILES_$(corner)='$($(1).LIB_FILES_$(corner))')
corner_libs     = $$($$*.LIB_FILES_slow) $$($$*.LIB_FILES_fast)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(BUILD)/%/synth.stamp: $$($$*.RTL_FILES) $$($$*.SDC_FILE) $(SYNTH_SCRIPT) $$($$*.LIB_FILES) $$($$*.MACRO_LEF) FORCE
	$(call stamp,$(SYNTH_VERSION) $(SYNTH_THREADS) $(SYNTH_DONT_USE) $($*.BLACKBOXES) $($*.synth))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@echo "$(notdir $(@D)) $(notdir $@)"
	@rm -rf $@ $(@D)/synth_stages
	@env DESIGN_NAME=$($*.DESIGN_NAME) \
	    STAGE_DIR=$(@D) \
	    RTL_FILES='$($*.RTL_FILES)' \
	    BLACKBOXES='$($*.BLACKBOXES)' \
	    SDC_FILE=$($*.SDC_FILE) \
	    LIB_FILES='$($*.LIB_FILES)' \
	    TECH_LEF=$(TECH_LEF) \
	    SC_LEF='$(SC_LEF)' \
	    MACRO_LEF='$($*.MACRO_LEF)' \
	    DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	    SYNTH_THREADS=$(SYNTH_THREADS) \
	    $($*.synth) \
	    $(SYNTH_RUN) $(call run_stage,$(@D)/synth.log)
	@grep -h -e '^cells' -e '^area' $(@D)/synth_area.txt

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v flow/floorplan.py flow/floorplan.tcl $(FLOW_SCRIPTS) \
                            $$($$*.SDC_FILE) $$($$*.LIB_FILES) $$($$*.MACRO_LEF) \
                            $$(call setting,$$*,floorplan,MACRO_PLACEMENT_TCL) FORCE
	$(call stamp,$(PNR_VERSION) $($*.floorplan) $($*.DIE) $(call layout_env,$*))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	@echo "$(notdir $(@D)) $(notdir $@)"
	@rm -f $@
	@$(PYTHON) flow/floorplan.py \
	    --netlist      $(@D)/synth.v \
	    --top          $($*.DESIGN_NAME) \
	    --lef          $(SC_LEF) $($*.MACRO_LEF) \
	    $(if $($*.DIE),--die $($*.DIE)) \
	    --utilization  $(call setting,$*,floorplan,UTILIZATION) \
	    --growth       $(call setting,$*,floorplan,LAYOUT_GROWTH) \
	    --aspect       $(call setting,$*,floorplan,ASPECT_RATIO) \
	    --tap-master   $(call setting,$*,pdn,TAP_CELL) \
	    --tap-distance $(call setting,$*,pdn,TAP_DISTANCE) \
	    --site-width   $(SITE_WIDTH) \
	    --row-height   $(ROW_HEIGHT) \
	    --width-step   $(call setting,$*,floorplan,DIE_WIDTH_STEP) \
	    --height-step  $(call setting,$*,floorplan,DIE_HEIGHT_STEP) \
	    --margin       $(call listed,$(call setting,$*,floorplan,CORE_MARGIN)) \
	    --tcl          $(@D)/outline.tcl \
	    --json         $(@D)/outline.json
	@env $(call layout_env,$*) $($*.floorplan) \
	    NETLIST=$(@D)/synth.v \
	    OUTLINE_TCL=$(@D)/outline.tcl \
	    OUTPUT_DB=$@ \
	    $(PNR_RUN) flow/floorplan.tcl $(call run_stage,$(@D)/floorplan.log)

# A level with macros needs its macro placement script.
flow/%_macros.tcl:
	@echo "$@ is missing: the $* level has no macro placement yet"
	@exit 1

# -----------------------------------------------------------------------------
# Scan flop swap
# -----------------------------------------------------------------------------

$(BUILD)/%/scan.stamp: $(BUILD)/%/floorplan.odb flow/scan.tcl $(FLOW_SCRIPTS) $$($$*.SDC_FILE) $$($$*.LIB_FILES) FORCE
	$(call stamp,$(PNR_VERSION) $($*.scan) $(call layout_env,$*))

$(BUILD)/%/scan.odb: $(BUILD)/%/scan.stamp
	@echo "$(notdir $(@D)) $(notdir $@)"
	@rm -f $@
	@env $(call layout_env,$*) $($*.scan) \
	    INPUT_DB=$(@D)/floorplan.odb \
	    OUTPUT_DB=$@ \
	    $(PNR_RUN) flow/scan.tcl $(call run_stage,$(@D)/scan.log)
	@grep -h '^Scan flops' $(@D)/scan.log

# -----------------------------------------------------------------------------
# Taps and supply grid
# -----------------------------------------------------------------------------

$(BUILD)/%/pdn.stamp: $(BUILD)/%/scan.odb flow/pdn.tcl $(FLOW_SCRIPTS) $$($$*.SDC_FILE) $$($$*.LIB_FILES) FORCE
	$(call stamp,$(PNR_VERSION) $($*.pdn) $(call layout_env,$*))

$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.stamp
	@echo "$(notdir $(@D)) $(notdir $@)"
	@rm -f $@
	@env $(call layout_env,$*) $($*.pdn) \
	    INPUT_DB=$(@D)/scan.odb \
	    OUTPUT_DB=$@ \
	    $(PNR_RUN) flow/pdn.tcl $(call run_stage,$(@D)/pdn.log)

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

$(BUILD)/%/pins.stamp: $(BUILD)/%/pdn.odb flow/pins_survey.tcl flow/pins.py flow/pins.tcl $(FLOW_SCRIPTS) \
                       $$($$*.SDC_FILE) $$($$*.LIB_FILES) FORCE
	$(call stamp,$(PNR_VERSION) $($*.pins) $(call layout_env,$*))

$(BUILD)/%/pins.odb: $(BUILD)/%/pins.stamp
	@echo "$(notdir $(@D)) $(notdir $@)"
	@rm -f $@
	@env $(call layout_env,$*) $($*.pins) \
	    INPUT_DB=$(@D)/pdn.odb \
	    PIN_SURVEY=$(@D)/pin_survey.txt \
	    $(PNR_RUN) flow/pins_survey.tcl $(call run_stage,$(@D)/pins_survey.log)
	@$(PYTHON) flow/pins.py \
	    --survey $(@D)/pin_survey.txt \
	    --edge   $(call setting,$*,pins,PIN_EDGE) \
	    --order  $(call listed,$(call setting,$*,pins,PIN_ORDER)) \
	    --centre $(call setting,$*,pins,PIN_CENTRE) \
	    --corner $(call setting,$*,pins,PIN_CORNER) \
	    --length $(call setting,$*,pins,PIN_LENGTH) \
	    --tcl    $(@D)/pin_placement.tcl
	@env $(call layout_env,$*) $($*.pins) \
	    INPUT_DB=$(@D)/pdn.odb \
	    PIN_PLACEMENT_TCL=$(@D)/pin_placement.tcl \
	    OUTPUT_DB=$@ \
	    $(PNR_RUN) flow/pins.tcl $(call run_stage,$(@D)/pins.log)

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

$(BUILD)/%/place.stamp: $(BUILD)/%/pins.odb flow/place.tcl $(FLOW_SCRIPTS) $$($$*.SDC_FILE) $$($$*.LIB_FILES) FORCE
	$(call stamp,$(PNR_VERSION) $($*.place) $(call layout_env,$*))

$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp
	@echo "$(notdir $(@D)) $(notdir $@)"
	@rm -f $@
	@env $(call layout_env,$*) $($*.place) \
	    INPUT_DB=$(@D)/pins.odb \
	    OUTPUT_DB=$@ \
	    OUTPUT_DEF=$(@D)/place.def \
	    $(PNR_RUN) flow/place.tcl $(call run_stage,$(@D)/place.log)

# -----------------------------------------------------------------------------
# Placed timing
# -----------------------------------------------------------------------------

$(BUILD)/%/report.stamp: $(BUILD)/%/place.odb flow/report.tcl flow/top_band_wires.tcl $(FLOW_SCRIPTS) $$($$*.SDC_FILE) $$($$*.LIB_FILES) FORCE
	$(call stamp,$(PNR_VERSION) $($*.report) $(call layout_env,$*))

$(BUILD)/%/place_timing.rpt: $(BUILD)/%/report.stamp
	@echo "$(notdir $(@D)) $(notdir $@)"
	@rm -f $@
	@env $(call layout_env,$*) $($*.report) \
	    INPUT_DB=$(@D)/place.odb \
	    TIMING_REPORT=$@ \
	    TIMING_SUMMARY=$(@D)/place_summary.txt \
	    $(PNR_RUN) flow/report.tcl $(call run_stage,$(@D)/report.log)
	@cat $(@D)/place_summary.txt

# -----------------------------------------------------------------------------
# Top floorplan, grid and pins
# -----------------------------------------------------------------------------

# The top's outline and slots come from the tile and SRAM views, not from its
# own cell area, so its floorplan, grid and pin stages have rules of their own.
# They serve every top level: the released top, the compact one and the
# low-power one, each with the tile abstract that it places.
TOP_LEVELS     := top top_compact top_low_power
TOP_DIR        := $(BUILD)/top
top_setting     = $(call setting,$*,$(1),$(2))
top_rule        = $(foreach level,$(TOP_LEVELS),$(BUILD)/$(level)/$(1))

$(call top_rule,floorplan.stamp): $(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v flow/top_floorplan.py flow/top_macros.tcl flow/floorplan.tcl \
                            $(FLOW_SCRIPTS) $$($$*.SDC_FILE) $$($$*.LIB_FILES) $$($$*.MACRO_LEF) \
                            $$(filter-out flow/top_macros.tcl,$$(call setting,$$*,floorplan,MACRO_PLACEMENT_TCL)) FORCE
	$(call stamp,$(PNR_VERSION) $($*.floorplan) $(call layout_env,$*))

$(call top_rule,floorplan.odb): $(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	@echo "$* $(notdir $@)"
	@rm -f $@
	@$(PYTHON) flow/top_floorplan.py \
	    --tile-lef      $($*.TILE_ABSTRACT_DIR)/jdd_tile.lef \
	    --tile          jdd_tile \
	    --sram-lef      $(SRAM_LEF) \
	    --sram          fakeram_256x128 \
	    --columns       $(call top_setting,floorplan,TILE_COLUMNS) \
	    --tile-channel  $(call top_setting,floorplan,TILE_CHANNEL) \
	    --edge-margin   $(call top_setting,floorplan,EDGE_MARGIN) \
	    --band-wires    $(call top_setting,floorplan,BAND_WIRES) \
	    --sram-tracks   $(call listed,$(call top_setting,floorplan,SRAM_ROW_TRACKS)) \
	    --strip-tracks  $(call listed,$(call top_setting,floorplan,STRIP_TRACKS)) \
	    --route-fill    $(call top_setting,floorplan,BAND_ROUTE_FILL) \
	    --strip-min     $(call top_setting,floorplan,LOGIC_STRIP_MIN) \
	    --sram-channel  $(call top_setting,floorplan,SRAM_CHANNEL) \
	    $(if $(call top_setting,floorplan,SRAM_PAIR_CHANNELS),--pair-channels $(call listed,$(call top_setting,floorplan,SRAM_PAIR_CHANNELS))) \
	    --sram-gap      $(call top_setting,floorplan,SRAM_GAP) \
	    --sram-order    $(call listed,$(call top_setting,floorplan,SRAM_ORDER)) \
	    --site-width    $(SITE_WIDTH) \
	    --row-height    $(ROW_HEIGHT) \
	    --x-step        $(call top_setting,floorplan,X_STEP) \
	    --y-step        $(call top_setting,floorplan,Y_STEP) \
	    --tcl           $(@D)/outline.tcl \
	    --plan          $(@D)/macro_plan.tcl \
	    --json          $(@D)/outline.json
	@env $(call layout_env,$*) $($*.floorplan) \
	    NETLIST=$(@D)/synth.v \
	    OUTLINE_TCL=$(@D)/outline.tcl \
	    MACRO_PLAN_TCL=$(@D)/macro_plan.tcl \
	    OUTPUT_DB=$@ \
	    $(PNR_RUN) flow/floorplan.tcl $(call run_stage,$(@D)/floorplan.log)

$(call top_rule,pdn.stamp): $(BUILD)/%/pdn.stamp: $(BUILD)/%/scan.odb flow/top_pdn.tcl $(FLOW_SCRIPTS) $$($$*.SDC_FILE) $$($$*.LIB_FILES) FORCE
	$(call stamp,$(PNR_VERSION) $($*.pdn) $(call layout_env,$*))

$(call top_rule,pdn.odb): $(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.stamp
	@echo "$* $(notdir $@)"
	@rm -f $@
	@env $(call layout_env,$*) $($*.pdn) \
	    INPUT_DB=$(@D)/scan.odb \
	    OUTPUT_DB=$@ \
	    $(PNR_RUN) flow/top_pdn.tcl $(call run_stage,$(@D)/pdn.log)

TOP_PIN_LAYERS  = $(call listed,$(call top_setting,pins,PIN_LAYERS))

$(call top_rule,pins.stamp): $(BUILD)/%/pins.stamp: $(BUILD)/%/pdn.odb $(BUILD)/%/floorplan.odb flow/pins_survey.tcl flow/top_pins.py flow/top_pins.tcl flow/top_port_registers.tcl \
                       flow/top_pass_repeaters.tcl \
                       $(FLOW_SCRIPTS) $$($$*.SDC_FILE) $$($$*.LIB_FILES) FORCE
	$(call stamp,$(PNR_VERSION) $($*.pins) $(call layout_env,$*))

$(call top_rule,pins.odb): $(BUILD)/%/pins.odb: $(BUILD)/%/pins.stamp
	@echo "$* $(notdir $@)"
	@rm -f $@
	@for layer in $(TOP_PIN_LAYERS); do \
	  env $(call layout_env,$*) $($*.pins) \
	      PIN_LAYER=$$layer \
	      INPUT_DB=$(@D)/pdn.odb \
	      PIN_SURVEY=$(@D)/pin_survey_$$layer.txt \
	      $(PNR_RUN) flow/pins_survey.tcl $(call run_stage,$(@D)/pins_survey_$$layer.log); \
	done
	@$(PYTHON) flow/top_pins.py \
	    --survey      $(foreach layer,$(TOP_PIN_LAYERS),$(layer)=$(@D)/pin_survey_$(layer).txt) \
	    --outline     $(@D)/outline.json \
	    --bus-layer   $(call top_setting,pins,PIN_BUS_LAYER) \
	    --side-layer  $(call top_setting,pins,PIN_SIDE_LAYER) \
	    --north-layer $(call top_setting,pins,PIN_NORTH_LAYER) \
	    --bus-step    $(call top_setting,pins,PIN_BUS_STEP) \
	    --side-step   $(call top_setting,pins,PIN_SIDE_STEP) \
	    --north-step  $(call top_setting,pins,PIN_NORTH_STEP) \
	    --group-gap   $(call top_setting,pins,PIN_GROUP_GAP) \
	    --length      $(call top_setting,pins,PIN_LENGTH) \
	    --tcl         $(@D)/pin_placement.tcl
	@env $(call layout_env,$*) $($*.pins) \
	    INPUT_DB=$(@D)/pdn.odb \
	    MACRO_PLAN_TCL=$(@D)/macro_plan.tcl \
	    PIN_PLACEMENT_TCL=$(@D)/pin_placement.tcl \
	    OUTPUT_DB=$@ \
	    $(PNR_RUN) flow/top_pins.tcl $(call run_stage,$(@D)/pins.log)

# -----------------------------------------------------------------------------
# Scan stitching
# -----------------------------------------------------------------------------

# The top stitches 17 chains through the tiles, so it has a script of its
# own.
$(call top_rule,stitch.stamp): $(BUILD)/%/stitch.stamp: $(BUILD)/%/place.odb flow/top_stitch.tcl flow/scan_chain.tcl flow/figures.tcl $(FLOW_SCRIPTS) \
                         $$($$*.SDC_FILE) $$($$*.LIB_FILES_slow) $$($$*.LIB_FILES_fast) FORCE
	$(call stamp,$(PNR_VERSION) $($*.stitch) $(call layout_env,$*) $(call corner_env,$*))

$(call top_rule,stitch.odb): $(BUILD)/%/stitch.odb: $(BUILD)/%/stitch.stamp
	@echo "$* $(notdir $@)"
	@rm -f $@
	@env $(call layout_env,$*) $(call corner_env,$*) $($*.stitch) \
	    INPUT_DB=$(@D)/place.odb \
	    OUTPUT_DB=$@ \
	    OUTPUT_DEF=$(@D)/stitch.def \
	    $(PNR_RUN) flow/top_stitch.tcl $(call run_stage,$(@D)/stitch.log)
	@grep -h -e '^Scan chains' -e '^Scan enable' $(@D)/stitch.log
	@cat $(@D)/stitch_summary.txt

$(BUILD)/%/stitch.stamp: $(BUILD)/%/place.odb flow/stitch.tcl flow/scan_chain.tcl flow/figures.tcl $(FLOW_SCRIPTS) \
                         $$($$*.SDC_FILE) $(corner_libs) FORCE
	$(call stamp,$(PNR_VERSION) $($*.stitch) $(call layout_env,$*) $(call corner_env,$*))

$(BUILD)/%/stitch.odb: $(BUILD)/%/stitch.stamp
	@echo "$(notdir $(@D)) $(notdir $@)"
	@rm -f $@
	@env $(call layout_env,$*) $(call corner_env,$*) $($*.stitch) \
	    INPUT_DB=$(@D)/place.odb \
	    OUTPUT_DB=$@ \
	    OUTPUT_DEF=$(@D)/stitch.def \
	    $(PNR_RUN) flow/stitch.tcl $(call run_stage,$(@D)/stitch.log)
	@grep -h -e '^Scan chain' -e '^Scan enable' $(@D)/stitch.log
	@cat $(@D)/stitch_summary.txt

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# The top takes its SRAM clocks off the tree and regroups 17 chains, so it
# has a script of its own.
$(call top_rule,cts.stamp): $(BUILD)/%/cts.stamp: $(BUILD)/%/stitch.odb flow/top_cts.tcl flow/scan_chain.tcl flow/figures.tcl $(FLOW_SCRIPTS) \
                      $$($$*.SDC_FILE) $$($$*.LIB_FILES_slow) $$($$*.LIB_FILES_fast) FORCE
	$(call stamp,$(PNR_VERSION) $($*.cts) $(call layout_env,$*) $(call corner_env,$*))

$(call top_rule,cts.odb): $(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp
	@echo "$* $(notdir $@)"
	@rm -f $@
	@env $(call layout_env,$*) $(call corner_env,$*) $($*.cts) \
	    INPUT_DB=$(@D)/stitch.odb \
	    OUTPUT_DB=$@ \
	    OUTPUT_DEF=$(@D)/cts.def \
	    $(PNR_RUN) flow/top_cts.tcl $(call run_stage,$(@D)/cts.log)
	@grep -h -e '^SRAM clocks' -e '^Scan chains' -e 'hold buffers' $(@D)/cts.log
	@cat $(@D)/cts_summary.txt

$(BUILD)/%/cts.stamp: $(BUILD)/%/stitch.odb flow/cts.tcl flow/scan_chain.tcl flow/figures.tcl $(FLOW_SCRIPTS) $$($$*.SDC_FILE) \
                      $(corner_libs) FORCE
	$(call stamp,$(PNR_VERSION) $($*.cts) $(call layout_env,$*) $(call corner_env,$*))

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp
	@echo "$(notdir $(@D)) $(notdir $@)"
	@rm -f $@
	@env $(call layout_env,$*) $(call corner_env,$*) $($*.cts) \
	    INPUT_DB=$(@D)/stitch.odb \
	    OUTPUT_DB=$@ \
	    OUTPUT_DEF=$(@D)/cts.def \
	    $(PNR_RUN) flow/cts.tcl $(call run_stage,$(@D)/cts.log)
	@cat $(@D)/cts_summary.txt

# -----------------------------------------------------------------------------
# Global and detailed routing
# -----------------------------------------------------------------------------

$(BUILD)/%/groute.stamp: $(BUILD)/%/cts.odb flow/groute.tcl flow/figures.tcl $(FLOW_SCRIPTS) $$($$*.SDC_FILE) \
                         $(corner_libs) FORCE
	$(call stamp,$(PNR_VERSION) $($*.groute) $(call layout_env,$*) $(call corner_env,$*))

$(BUILD)/%/groute.odb: $(BUILD)/%/groute.stamp
	@echo "$(notdir $(@D)) $(notdir $@)"
	@rm -f $@
	@env $(call layout_env,$*) $(call corner_env,$*) $($*.groute) \
	    INPUT_DB=$(@D)/cts.odb \
	    OUTPUT_DB=$@ \
	    OUTPUT_DEF=$(@D)/groute.def \
	    $(PNR_RUN) flow/groute.tcl $(call run_stage,$(@D)/groute.log)
	@grep -h '^Global route overflow' $(@D)/groute.log
	@cat $(@D)/groute_summary.txt

$(BUILD)/%/route.stamp: $(BUILD)/%/groute.odb flow/route.tcl flow/figures.tcl $(FLOW_SCRIPTS) $$($$*.SDC_FILE) \
                        $(corner_libs) FORCE
	$(call stamp,$(PNR_VERSION) $($*.route) $(call layout_env,$*) $(call corner_env,$*))

$(BUILD)/%/route.odb: $(BUILD)/%/route.stamp
	@echo "$(notdir $(@D)) $(notdir $@)"
	@rm -f $@
	@env $(call layout_env,$*) $(call corner_env,$*) $($*.route) \
	    INPUT_DB=$(@D)/groute.odb \
	    OUTPUT_DB=$@ \
	    OUTPUT_DEF=$(@D)/route.def \
	    $(PNR_RUN) flow/route.tcl $(call run_stage,$(@D)/route.log)
	@grep -h '^Router violations' $(@D)/route.log
	@cat $(@D)/route_summary.txt

# -----------------------------------------------------------------------------
# Fill and final views
# -----------------------------------------------------------------------------

$(BUILD)/%/final.stamp: $(BUILD)/%/route.odb flow/final.tcl flow/figures.tcl $(FLOW_SCRIPTS) $$($$*.SDC_FILE) \
                        $(corner_libs) FORCE
	$(call stamp,$(PNR_VERSION) $($*.final) $(call layout_env,$*) $(call corner_env,$*))

$(BUILD)/%/final.odb: $(BUILD)/%/final.stamp
	@echo "$(notdir $(@D)) $(notdir $@)"
	@rm -f $@
	@env $(call layout_env,$*) $(call corner_env,$*) $($*.final) \
	    INPUT_DB=$(@D)/route.odb \
	    OUTPUT_DB=$@ \
	    OUTPUT_DEF=$(@D)/final.def \
	    OUTPUT_NETLIST=$(@D)/final.v \
	    OUTPUT_SPEF=$(@D)/final.spef \
	    $(PNR_RUN) flow/final.tcl $(call run_stage,$(@D)/final.log)
	@cat $(@D)/final_summary.txt

# The cell layouts are merged by KLayout from the DEF, which is written
# together with the database.
STREAM_RUN     := klayout -zz -r flow/stream.py

$(BUILD)/%/gds.stamp: $(BUILD)/%/final.odb flow/stream.py $$($$*.GDS_FILES) FORCE
	$(call stamp,$(TECH_LEF) $(SC_LEF) $($*.MACRO_LEF) $($*.stream))

$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp
	@echo "$(notdir $(@D)) $(notdir $@)"
	@rm -f $@
	@$(STREAM_RUN) \
	    -rd def_file=$(@D)/final.def \
	    -rd lef_files='$(abspath $(TECH_LEF) $(SC_LEF) $($*.MACRO_LEF))' \
	    -rd gds_files='$($*.GDS_FILES)' \
	    -rd tech_file=$(call setting,$*,stream,TECH_FILE) \
	    -rd pin_datatype=$(call setting,$*,stream,PIN_DATATYPE) \
	    -rd allow_empty='$(call listed,$(call setting,$*,stream,ALLOW_EMPTY))' \
	    -rd top=$($*.DESIGN_NAME) \
	    -rd out_file=$@ \
	    $(call run_stage,$(@D)/stream.log)
	@grep -h '^stream:' $(@D)/stream.log

# -----------------------------------------------------------------------------
# Tile abstract
# -----------------------------------------------------------------------------

# Each Liberty view is written in a session with only its own corner loaded,
# because a session with several gives the fast view slow output delays.
corner.slow     := $(SLOW_LIBS)
corner.fast     := $(FAST_LIBS)
corner.typical  := $(TYPICAL_LIBS)
# The views come from the routed tile. They once came from the placed tile
# until a routed one existed, but make decides that when it reads this file,
# so a clean build wrote the typical view, which the top's build never asks
# for again, from the placed tile.
TILE_LEVELS     := tile tile_compact tile_low_power

# abstract_env VIEW,LEVEL: the session that writes one view of a tile level
abstract_env    = $(call layout_env,$(2)) $($(2).report) $($(2).abstract) \
                  INPUT_DB=$(BUILD)/$(2)/final.odb \
                  VIEW_SDC=$(BUILD)/$(2)/abstract/$(1).sdc

# tile_views LEVEL: the abstract and timing views of one tile level
define tile_views
$(BUILD)/$(1)/abstract/lef.stamp: $(BUILD)/$(1)/final.odb flow/abstract.tcl $(FLOW_SCRIPTS) $$($(1).SDC_FILE) $(SLOW_LIBS) FORCE
	$$(call stamp,$$(PNR_VERSION) $$(call abstract_env,lef,$(1)))

$(BUILD)/$(1)/abstract/jdd_tile.lef: $(BUILD)/$(1)/abstract/lef.stamp
	@echo "$(1) $$(notdir $$@)"
	@rm -f $$@
	@env $$(call abstract_env,lef,$(1)) \
	    VIEW=lef \
	    VIEW_FILE=$$@ \
	    $$(PNR_RUN) flow/abstract.tcl $$(call run_stage,$$(@D)/lef.log)

$(BUILD)/$(1)/abstract/%.stamp: $(BUILD)/$(1)/final.odb flow/abstract.tcl $(FLOW_SCRIPTS) $$($(1).SDC_FILE) $$$$(corner.$$$$*) FORCE
	$$(call stamp,$$(PNR_VERSION) $$(call abstract_env,$$*,$(1)) $$(corner.$$*))

$(BUILD)/$(1)/abstract/jdd_tile_%.lib: $(BUILD)/$(1)/abstract/%.stamp
	@echo "$(1) $$(notdir $$@)"
	@rm -f $$@
	@env $$(call abstract_env,$$*,$(1)) \
	    LIB_FILES='$$(corner.$$*)' \
	    VIEW=lib \
	    VIEW_FILE=$$@ \
	    VIEW_LIBRARY=jdd_tile_$$* \
	    $$(PNR_RUN) flow/abstract.tcl $$(call run_stage,$$(@D)/$$*.log)
endef

$(foreach level,$(TILE_LEVELS),$(eval $(call tile_views,$(level))))

# -----------------------------------------------------------------------------
# Top hand-off views
# -----------------------------------------------------------------------------

# As for the tile, each Liberty view is written in a session with its own
# corner alone, the tiles' views of that corner included.
TOP_VIEW_DIR    := $(BUILD)/top/views
TOP_VIEWS       := $(TOP_VIEW_DIR)/jdd_top.lef $(TOP_VIEW_DIR)/jdd_top_slow.lib $(TOP_VIEW_DIR)/jdd_top_fast.lib
top_corner.slow  = $(top.LIB_FILES_slow)
top_corner.fast  = $(top.LIB_FILES_fast)

# top_view_env VIEW,LEVEL: the session that writes one view of a top level
top_view_env    = $(call layout_env,$(2)) $($(2).report) $($(2).abstract) \
                  INPUT_DB=$(BUILD)/$(2)/final.odb \
                  VIEW_SDC=$(BUILD)/$(2)/views/$(1).sdc

.PHONY: top-views handoff

top-views: $(TOP_VIEWS)

# top_views LEVEL: the hand-off LEF and Liberty of one top level
define top_views
$(BUILD)/$(1)/views/lef.stamp: $(BUILD)/$(1)/final.odb flow/abstract.tcl $(FLOW_SCRIPTS) $$($(1).SDC_FILE) $$($(1).LIB_FILES) FORCE
	$$(call stamp,$$(PNR_VERSION) $$(call top_view_env,lef,$(1)))

$(BUILD)/$(1)/views/jdd_top.lef: $(BUILD)/$(1)/views/lef.stamp
	@echo "$(1) $$(notdir $$@)"
	@rm -f $$@
	@env $$(call top_view_env,lef,$(1)) \
	    VIEW=lef \
	    VIEW_FILE=$$@ \
	    $$(PNR_RUN) flow/abstract.tcl $$(call run_stage,$$(@D)/lef.log)

$(BUILD)/$(1)/views/%.stamp: $(BUILD)/$(1)/final.odb flow/abstract.tcl $(FLOW_SCRIPTS) $$($(1).SDC_FILE) $$$$($(1).LIB_FILES_$$$$*) FORCE
	$$(call stamp,$$(PNR_VERSION) $$(call top_view_env,$$*,$(1)) $$($(1).LIB_FILES_$$*))

$(BUILD)/$(1)/views/jdd_top_%.lib: $(BUILD)/$(1)/views/%.stamp
	@echo "$(1) $$(notdir $$@)"
	@rm -f $$@
	@env $$(call top_view_env,$$*,$(1)) \
	    LIB_FILES='$$($(1).LIB_FILES_$$*)' \
	    VIEW=lib \
	    VIEW_FILE=$$@ \
	    VIEW_LIBRARY=jdd_top_$$* \
	    $$(PNR_RUN) flow/abstract.tcl $$(call run_stage,$$(@D)/$$*.log)
endef

$(foreach level,$(TOP_LEVELS),$(eval $(call top_views,$(level))))

# Committed views
# -----------------------------------------------------------------------------

# The top's LEF and Liberty and the tile's LEF are committed in views/, each
# with a line at its head that names its generator. build/views holds the
# same files from the current build, which sign-off compares with views/
# ([[rebuilt]] in the sign-off configurations).
# The writer's own stamp line is dropped, so that the views name no tool.
# make views-update copies them in after a layout change.
VIEWS_DIR       := views
BUILT_VIEWS_DIR := $(BUILD)/views
BUILT_VIEWS     := $(BUILT_VIEWS_DIR)/jdd_top.lef $(BUILT_VIEWS_DIR)/jdd_top_slow.lib \
                   $(BUILT_VIEWS_DIR)/jdd_top_fast.lib $(BUILT_VIEWS_DIR)/jdd_tile.lef
VIEW_ORIGIN     := generated by make views from the routed layout (flow/abstract.tcl); do not edit

.PHONY: views views-update

views: $(BUILT_VIEWS)

$(BUILT_VIEWS_DIR)/jdd_top%: $(TOP_VIEW_DIR)/jdd_top%
	@mkdir -p $(@D)
	@case $@ in \
	  *.lib) { echo "/* $(notdir $@): $(VIEW_ORIGIN) */"; sed '1,3{/generated-by: /d}' $<; } > $@ ;; \
	  *) { echo "# $(notdir $@): $(VIEW_ORIGIN)"; sed '1,3{/generated-by: /d}' $<; } > $@ ;; \
	esac

$(BUILT_VIEWS_DIR)/jdd_tile.lef: $(TILE_ABSTRACT_DIR)/jdd_tile.lef
	@mkdir -p $(@D)
	@{ echo "# $(notdir $@): $(VIEW_ORIGIN)"; sed '1,3{/generated-by: /d}' $<; } > $@

views-update: $(BUILT_VIEWS)
	@mkdir -p $(VIEWS_DIR)
	@cp $(BUILT_VIEWS) $(VIEWS_DIR)/
	@echo "views: $(VIEWS_DIR)/ updated from the build"

# -----------------------------------------------------------------------------
# Release 1.1 ECO
# -----------------------------------------------------------------------------

include scripts/eco.mk
include scripts/compact.mk
include scripts/compact_checks.mk
include scripts/low_power.mk
include scripts/low_power_checks.mk
include tools/eco_bench.mk
include scripts/eco_bench.mk
include scripts/read_rule.mk
include scripts/low_power_release.mk

# -----------------------------------------------------------------------------
# Hand-off set
# -----------------------------------------------------------------------------

# The hand-off set of the macro: layout with the tiles merged, abstract,
# timing views, netlists and parasitics of both levels, and the constraints
# of both modes. The kit has one set of extraction rules, so each level's
# SPEF serves the slow and the fast corner alike. Release 1.1 takes the top
# from the ECO, and handoff-1.0 gathers the released set.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_1_0_DIR := $(BUILD)/handoff-1.0
HANDOFF_SDC     := constraints/jdd_top_func.sdc constraints/jdd_top_shift.sdc
HANDOFF_TILE    := $(BUILD)/tile/final.v $(BUILD)/tile/final.spef $(BUILT_VIEWS_DIR)/jdd_tile.lef

.PHONY: handoff-1.0

# handoff_set DIR,TOP_LAYOUT_DIR,TOP_VIEWS: the set into DIR
define handoff_set
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp $(2)/final.gds $(1)/jdd_top.gds
	@cp $(3) $(BUILT_VIEWS_DIR)/jdd_tile.lef $(HANDOFF_SDC) $(1)/
	@cp $(2)/final.v $(1)/jdd_top.v
	@cp $(2)/final.spef $(1)/jdd_top.spef
	@cp $(BUILD)/tile/final.v $(1)/jdd_tile.v
	@cp $(BUILD)/tile/final.spef $(1)/jdd_tile.spef
	@cd $(1) && sha256sum * > SHA256SUMS
	@ls -l $(1)
endef

handoff: $(ECO_DIR)/final.gds $(ECO_VIEWS) $(HANDOFF_TILE) $(HANDOFF_SDC)
	$(call handoff_set,$(HANDOFF_DIR),$(ECO_DIR),$(ECO_VIEWS))

handoff-1.0: $(TOP_DIR)/final.gds $(BUILT_VIEWS) $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(HANDOFF_TILE) $(HANDOFF_SDC)
	$(call handoff_set,$(HANDOFF_1_0_DIR),$(TOP_DIR),$(filter $(BUILT_VIEWS_DIR)/jdd_top%,$(BUILT_VIEWS)))

# -----------------------------------------------------------------------------
# Checks and continuous integration
# -----------------------------------------------------------------------------

include scripts/checks.mk
include tools/equivalence.mk
include scripts/mutant_proofs.mk
include tools/reset_check.mk
include scripts/ci.mk
include tools/timing.mk
include scripts/signoff.mk
include scripts/scan.mk
include scripts/power_breakdown.mk
include scripts/load_share.mk

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------

# The pictures in the documents are drawn by flow/picture.tcl from each
# level's layout of this stage, with the marks of flow/picture_<level>.tcl,
# and committed. The DEF is copied first, so that a rebuild during the
# drawing cannot change it under the reader. The drawing's anti-aliased cell
# outlines take over 600 kB as a true-colour PNG, so it is stored with a
# palette of 32 colours.
PICTURE_STAGE  ?= final
PICTURE_DIR    := $(BUILD)/docs
PICTURE_WIDTH  := 1600
picture.top.lef  = $(TECH_LEF) $(SC_LEF) $(top.MACRO_LEF)
picture.tile.lef = $(TECH_LEF) $(SC_LEF)

.PHONY: picture picture-tile
picture: doc/images/jdd_top.png
picture-tile: doc/images/jdd_tile.png

doc/images/jdd_%.png: $(BUILD)/$$*/$(PICTURE_STAGE).def flow/picture.tcl flow/picture_$$*.tcl
	@mkdir -p $(@D) $(PICTURE_DIR)
	@cp $< $(PICTURE_DIR)/$*_picture.def
	@env QT_QPA_PLATFORM=offscreen \
	    PICTURE_LEFS='$(picture.$*.lef)' \
	    PICTURE_DEF=$(PICTURE_DIR)/$*_picture.def \
	    PICTURE_MARKS=flow/picture_$*.tcl \
	    PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    PICTURE_FILE=$(PICTURE_DIR)/$*_picture.png \
	    openroad -threads 2 -exit -no_splash flow/picture.tcl $(call run_stage,$(PICTURE_DIR)/picture_$*.log)
	@magick -limit thread 2 $(PICTURE_DIR)/$*_picture.png -dither None -colors 32 PNG8:$@
	@rm -f $(PICTURE_DIR)/$*_picture.def $(PICTURE_DIR)/$*_picture.png
	@grep -h '^Picture' $(PICTURE_DIR)/picture_$*.log
	@ls -l $@
