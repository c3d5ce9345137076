# =============================================================================
# eco.mk
# Release 1.1 functional ECO on the released top
# =============================================================================

# Sources and synthesis of the ECO lie in build/eco, as a level named eco.
# Its layout and views go to ECO_DIR, which a scratch folder can replace to
# try the stages below on a stand-in layout.
ECO_LEVEL_DIR   := $(BUILD)/eco
ECO_DIR         ?= $(ECO_LEVEL_DIR)
ECO_SOURCE_DIR  := $(ECO_LEVEL_DIR)/src
ECO_PATCHES     := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_DESIGN      := designs/jdd_top_eco.json
ECO_DESIGN_TOOL := scripts/eco_design.py

.PHONY: eco-source eco-synth eco-design eco-design-check eco-final eco-gds eco-views eco-views-update
.PHONY: eco-build eco-run

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The released rtl/ and tb/ stay as they are. The copy is patched afresh
# whenever a source or a patch changes.
ECO_INPUTS      := $(sort $(wildcard rtl/* tb/*))
ECO_PATCHED     := $(ECO_SOURCE_DIR)/patched

$(ECO_SOURCE_DIR)/source.stamp: $(ECO_INPUTS) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES))

# patched_copy PATCHES: rtl/ and tb/ copied beside the target and patched
define patched_copy
	@rm -rf $@ $(@D)/rtl $(@D)/tb $(@D)/patch.log
	@cp -r rtl tb $(@D)/
	@for patch in $(1); do \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(@D) -i $(CURDIR)/$$patch \
	    >> $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
endef

$(ECO_PATCHED): $(ECO_SOURCE_DIR)/source.stamp
	@echo "eco sources, $(strip $(ECO_PATCHES)) applied"
	$(call patched_copy,$(ECO_PATCHES))

eco-source: $(ECO_PATCHED)

# The design description follows the released one, with its RTL and bench
# files taken from the patched copy. It is committed, since sign-off reads it.
eco-design:
	$(PYTHON) $(ECO_DESIGN_TOOL) --design designs/jdd_top.json --source-dir $(ECO_SOURCE_DIR) --out $(ECO_DESIGN)

eco-design-check:
	@mkdir -p $(BUILD)/checks
	@$(PYTHON) $(ECO_DESIGN_TOOL) --design designs/jdd_top.json --source-dir $(ECO_SOURCE_DIR) \
	    --out $(BUILD)/checks/jdd_top_eco.json > /dev/null
	@cmp -s $(BUILD)/checks/jdd_top_eco.json $(ECO_DESIGN) || \
	    { echo "$(ECO_DESIGN) does not follow designs/jdd_top.json; run make eco-design"; exit 1; }
	@echo "eco design: $(ECO_DESIGN) follows designs/jdd_top.json"

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The top's synthesis rule and settings, on the patched files
eco.DESIGN_NAME := $(top.DESIGN_NAME)
eco.RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
eco.SDC_FILE     = $(top.SDC_FILE)
eco.LIB_FILES    = $(top.LIB_FILES)
eco.MACRO_LEF    = $(top.MACRO_LEF)
eco.BLACKBOXES   = $(top.BLACKBOXES)
eco.DONT_USE     = $(top.DONT_USE)
eco.synth        = $(top.synth)

$(filter $(ECO_SOURCE_DIR)/%,$(eco.RTL_FILES)): $(ECO_PATCHED) ;

ECO_SYNTH       := $(ECO_LEVEL_DIR)/synth.v

eco-synth: $(ECO_SYNTH)

# -----------------------------------------------------------------------------
# ECO run
# -----------------------------------------------------------------------------

# flow/eco.py runs in OpenROAD's Python on the released routed top, whose
# netlist it compares with the synthesis of the patched RTL. It writes
# eco.def (placed, routed and filled) and eco_report.json, from which every
# stage below starts.
ECO_RUN         := openroad -python -exit
ECO_REGISTERS   := eco/registers

eco.layout      := CORNERS=slow,fast \
                   ISOLATION_DISTANCE_UM=50 \
                   ISOLATION_BUFFER=BUFx4_ASAP7_75t_R \
                   MAX_WIRE_UM=80 \
                   SETUP_MARGIN=20 \
                   HOLD_MARGIN=10 \
                   FILL_CELLS=FILLER_ASAP7_75t_*,FILLERxp5_ASAP7_75t_* \
                   PIN_ACCESS_LAYERS=M1,M2 \
                   PLACE_WINDOW_UM=40 \
                   SIGNAL_LAYERS=M2-M7 \
                   CLOCK_LAYERS=M4-M7 \
                   ROUTE_SEED=0 \
                   ROUTE_ROUNDS=4 \
                   ROUTE_BLOCKAGE_MARGIN_UM=0.01 \
                   CHECK_MARGIN_UM=1 \
                   PORT_KEEPOUT_UM=0.3 \
                   THREADS=$(PNR_THREADS)

eco_run_env      = $(eco.layout) \
                   TECH_LEF=$(TECH_LEF) \
                   SC_LEF='$(SC_LEF)' \
                   MACRO_LEF='$(top.MACRO_LEF)' \
                   LIB_FILES_slow='$(top.LIB_FILES_slow)' \
                   LIB_FILES_fast='$(top.LIB_FILES_fast)' \
                   SET_RC_TCL=$(SET_RC_TCL) \
                   LAYOUT_DONT_USE='$(LAYOUT_DONT_USE)' \
                   SDC_FILE=$(top.SDC_FILE) \
                   ROUTE_RUN='$(PNR_RUN)' \
                   ROUTE_SCRIPT=flow/eco_route.tcl \
                   CHECK_SCRIPT=flow/eco_check.tcl

$(ECO_DIR)/eco.stamp: $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(ECO_SYNTH) $(ECO_REGISTERS) \
                      flow/eco.py flow/eco_netlist.py flow/eco_route.tcl flow/eco_check.tcl flow/checks.tcl \
                      $(top.SDC_FILE) $(top.MACRO_LEF) \
                      $(top.LIB_FILES_slow) $(top.LIB_FILES_fast) FORCE
	$(call stamp,$(PNR_VERSION) $(eco_run_env))

$(ECO_DIR)/eco.def: $(ECO_DIR)/eco.stamp
	@echo "eco $(notdir $@)"
	@rm -f $@
	@env $(eco_run_env) \
	    ECO_REGISTERS=$(ECO_REGISTERS) \
	    INPUT_DEF=$(TOP_DIR)/final.def \
	    INPUT_NETLIST=$(TOP_DIR)/final.v \
	    SYNTH_NETLIST=$(ECO_SYNTH) \
	    STAGE_DIR=$(@D) \
	    OUTPUT_DEF=$@ \
	    ECO_REPORT=$(@D)/eco_report.json \
	    $(ECO_RUN) flow/eco.py $(call run_stage,$(@D)/eco.log)
	@grep -h '^eco .*cells added' $(@D)/eco.log

eco-run: $(ECO_DIR)/eco.def

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

ECO_LEF         := $(TECH_LEF) $(SC_LEF) $(top.MACRO_LEF)
eco_layout_env   = $(call layout_env,top) $(call corner_env,top) $(top.final) STAGE_DIR=$(ECO_DIR)

$(ECO_DIR)/final.stamp: $(ECO_DIR)/eco.def flow/eco_final.tcl flow/figures.tcl $(FLOW_SCRIPTS) $(top.SDC_FILE) \
                        $(ECO_LEF) $(top.LIB_FILES_slow) $(top.LIB_FILES_fast) FORCE
	$(call stamp,$(PNR_VERSION) $(eco_layout_env))

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.stamp
	@echo "eco $(notdir $@)"
	@rm -f $@
	@env $(eco_layout_env) \
	    LEF_FILES='$(ECO_LEF)' \
	    INPUT_DEF=$(@D)/eco.def \
	    OUTPUT_DB=$@ \
	    OUTPUT_DEF=$(@D)/final.def \
	    OUTPUT_NETLIST=$(@D)/final.v \
	    OUTPUT_SPEF=$(@D)/final.spef \
	    $(PNR_RUN) flow/eco_final.tcl $(call run_stage,$(@D)/final.log)
	@cat $(@D)/final_summary.txt

eco-final: $(ECO_DIR)/final.odb

# As for the released top, with the tiles' layout merged
$(ECO_DIR)/gds.stamp: $(ECO_DIR)/final.odb flow/stream.py $(top.GDS_FILES) FORCE
	$(call stamp,$(TECH_LEF) $(SC_LEF) $(top.MACRO_LEF) $(top.stream))

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.stamp
	@echo "eco $(notdir $@)"
	@rm -f $@
	@$(STREAM_RUN) \
	    -rd def_file=$(@D)/final.def \
	    -rd lef_files='$(abspath $(ECO_LEF))' \
	    -rd gds_files='$(top.GDS_FILES)' \
	    -rd tech_file=$(call setting,top,stream,TECH_FILE) \
	    -rd pin_datatype=$(call setting,top,stream,PIN_DATATYPE) \
	    -rd allow_empty='$(call listed,$(call setting,top,stream,ALLOW_EMPTY))' \
	    -rd top=$(top.DESIGN_NAME) \
	    -rd out_file=$@ \
	    $(call run_stage,$(@D)/stream.log)
	@grep -h '^stream:' $(@D)/stream.log

eco-gds: $(ECO_DIR)/final.gds

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# Written as the released top's, one session a corner, into abstract/.
# views/ holds them with the note of their origin, as sign-off compares them
# with the copies committed in eco/views.
ECO_ABSTRACT_DIR := $(ECO_DIR)/abstract
ECO_VIEW_DIR     := $(ECO_DIR)/views
ECO_VIEW_NAMES   := jdd_top.lef jdd_top_slow.lib jdd_top_fast.lib
ECO_VIEWS        := $(addprefix $(ECO_VIEW_DIR)/,$(ECO_VIEW_NAMES))
ECO_COMMITTED    := eco/views
ECO_VIEW_ORIGIN  := generated by make eco-views from the routed ECO layout (flow/abstract.tcl); do not edit

eco_view_env     = $(call layout_env,top) $(top.report) $(top.abstract) \
                   STAGE_DIR=$(ECO_DIR) \
                   INPUT_DB=$(ECO_DIR)/final.odb \
                   VIEW_SDC=$(ECO_ABSTRACT_DIR)/$(1).sdc

$(ECO_ABSTRACT_DIR)/lef.stamp: $(ECO_DIR)/final.odb flow/abstract.tcl $(FLOW_SCRIPTS) $(top.SDC_FILE) $(top.LIB_FILES) FORCE
	$(call stamp,$(PNR_VERSION) $(call eco_view_env,lef))

$(ECO_ABSTRACT_DIR)/jdd_top.lef: $(ECO_ABSTRACT_DIR)/lef.stamp
	@echo "eco $(notdir $@)"
	@rm -f $@
	@env $(call eco_view_env,lef) \
	    VIEW=lef \
	    VIEW_FILE=$@ \
	    $(PNR_RUN) flow/abstract.tcl $(call run_stage,$(@D)/lef.log)

$(ECO_ABSTRACT_DIR)/%.stamp: $(ECO_DIR)/final.odb flow/abstract.tcl $(FLOW_SCRIPTS) $(top.SDC_FILE) $$(top_corner.$$*) FORCE
	$(call stamp,$(PNR_VERSION) $(call eco_view_env,$*) $(top_corner.$*))

$(ECO_ABSTRACT_DIR)/jdd_top_%.lib: $(ECO_ABSTRACT_DIR)/%.stamp
	@echo "eco $(notdir $@)"
	@rm -f $@
	@env $(call eco_view_env,$*) \
	    LIB_FILES='$(top_corner.$*)' \
	    VIEW=lib \
	    VIEW_FILE=$@ \
	    VIEW_LIBRARY=jdd_top_$* \
	    $(PNR_RUN) flow/abstract.tcl $(call run_stage,$(@D)/$*.log)

$(ECO_VIEW_DIR)/jdd_top%: $(ECO_ABSTRACT_DIR)/jdd_top%
	@mkdir -p $(@D)
	@case $@ in \
	  *.lib) { echo "/* $(notdir $@): $(ECO_VIEW_ORIGIN) */"; sed '1,3{/generated-by: /d}' $<; } > $@ ;; \
	  *) { echo "# $(notdir $@): $(ECO_VIEW_ORIGIN)"; sed '1,3{/generated-by: /d}' $<; } > $@ ;; \
	esac

eco-views: $(ECO_VIEWS)

eco-views-update: $(ECO_VIEWS)
	@mkdir -p $(ECO_COMMITTED)
	@cp $(ECO_VIEWS) $(ECO_COMMITTED)/
	@echo "eco views: $(ECO_COMMITTED)/ updated from the build"

# Everything of 1.1 that sign-off reads
eco-build: eco-source eco-synth eco-final eco-gds eco-views

# -----------------------------------------------------------------------------
# Liberty against the release
# -----------------------------------------------------------------------------

# Only the arcs of the pins that the ECO changes may differ from 1.0, and
# those by at most LIBERTY_TOLERANCE_PS on any table entry. Other pins move
# only by the coupling of their nets to the new wires: at most
# LIBERTY_OTHER_PS on a table entry, LIBERTY_OTHER_FF on a pin capacitance
# and a relative LIBERTY_OTHER_SHIFT on a table index.
LIBERTY_COMPARE   := scripts/compare_liberty.py
LIBERTY_TESTS     := scripts/test_compare_liberty.py
LIBERTY_ALLOWED   ?= quad_ready
LIBERTY_TOLERANCE_PS ?= 10
LIBERTY_OTHER_PS  ?= 1.5
LIBERTY_OTHER_FF  ?= 0.005
LIBERTY_OTHER_SHIFT ?= 0.001
LIBERTY_DIR       := $(ECO_DIR)/liberty_compare
LIBERTY_CORNERS   := slow fast

# liberty_compare RELEASED,ECO,LOG: one corner's pair
liberty_compare    = $(PYTHON) $(LIBERTY_COMPARE) $(1) $(2) \
                       $(addprefix --allow ,$(LIBERTY_ALLOWED)) --tolerance-ps $(LIBERTY_TOLERANCE_PS) \
                       --other-tolerance-ps $(LIBERTY_OTHER_PS) --other-tolerance-ff $(LIBERTY_OTHER_FF) \
                       --other-index-shift $(LIBERTY_OTHER_SHIFT) --cell-attribute area > $(3) 2>&1

.PHONY: eco-liberty-compare eco-liberty-compare-broken eco-liberty-tests

eco-liberty-compare: $(foreach corner,$(LIBERTY_CORNERS),$(BUILT_VIEWS_DIR)/jdd_top_$(corner).lib $(ECO_VIEW_DIR)/jdd_top_$(corner).lib)
	@mkdir -p $(LIBERTY_DIR)
	@status=0; \
	for corner in $(LIBERTY_CORNERS); do \
	  $(call liberty_compare,$(BUILT_VIEWS_DIR)/jdd_top_$$corner.lib,$(ECO_VIEW_DIR)/jdd_top_$$corner.lib,$(LIBERTY_DIR)/$$corner.log) || status=1; \
	  sed "s/^/$$corner: /" $(LIBERTY_DIR)/$$corner.log | tail -n 40; \
	  echo "$$corner: log $(LIBERTY_DIR)/$$corner.log"; \
	done; \
	exit $$status

# The released slow view against a copy of itself with one table entry of
# another pin's arc raised by 50 ps. The compare must refuse it, naming that
# pin and that change alone.
LIBERTY_BREAK      := tests/liberty_break.py
LIBERTY_BROKEN     := $(LIBERTY_DIR)/broken_slow.lib
LIBERTY_BROKEN_PIN ?= rgb_valid

eco-liberty-compare-broken: $(BUILT_VIEWS_DIR)/jdd_top_slow.lib $(LIBERTY_BREAK)
	@mkdir -p $(LIBERTY_DIR)
	@$(PYTHON) $(LIBERTY_BREAK) $(BUILT_VIEWS_DIR)/jdd_top_slow.lib $(LIBERTY_BROKEN) --pin $(LIBERTY_BROKEN_PIN) --add 50
	@if $(call liberty_compare,$(BUILT_VIEWS_DIR)/jdd_top_slow.lib,$(LIBERTY_BROKEN),$(LIBERTY_DIR)/broken.log); then \
	  echo "$@: the compare passed on an edited copy, see $(LIBERTY_DIR)/broken.log"; exit 1; fi
	@grep -h -e '^DIFF' -e '^FAIL' $(LIBERTY_DIR)/broken.log
	@test "$$(grep -c '^DIFF' $(LIBERTY_DIR)/broken.log)" = 1 && \
	 grep -q '^DIFF pin $(LIBERTY_BROKEN_PIN) .* largest +50.000 ps .*(not allowed)$$' $(LIBERTY_DIR)/broken.log || \
	    { echo "$@: failed for another reason, see $(LIBERTY_DIR)/broken.log"; exit 1; }
	@echo "$@: the compare refused the edited $(LIBERTY_BROKEN_PIN) arc as it must"

eco-liberty-tests:
	$(PYTHON) -m pytest -q $(LIBERTY_TESTS)

# -----------------------------------------------------------------------------
# Own checks on the ECO top
# -----------------------------------------------------------------------------

# The released top's checks, run on the ECO's netlist, parasitics and DEF by
# pointing their variables at ECO_DIR. Scan order stays the one traced from
# the released clock-tree database, since the ECO must leave every chain as
# it was. The reset check runs on the patched RTL.
ECO_CHECK_VARS   = TOP_FINAL_V=$(ECO_DIR)/final.v \
                   TOP_FINAL_SPEF=$(ECO_DIR)/final.spef \
                   TOP_FINAL_DEF=$(ECO_DIR)/final.def \
                   TIMING_DIR=$(ECO_DIR)/timing \
                   TOP_NETLIST=$(ECO_DIR)/final.v \
                   TOP_SCAN_SIM_DIR=$(ECO_DIR)/scan_sim \
                   RESET_CHECK_DIR=$(ECO_DIR)/reset_check \
                   RESET_CHECK_RTL='$(RESET_CHECK_ICG) $(eco.RTL_FILES)'

ECO_TOP_CHECKS  := reset-check top-shift top-shift-broken top-shift-swapped top-shift-moved \
                   timing-flat timing-targets timing-cases power-sources-check
ECO_CHECKS      := $(addprefix eco-,$(ECO_TOP_CHECKS)) eco-design-check eco-liberty-compare eco-liberty-compare-broken

.PHONY: $(addprefix eco-,$(ECO_TOP_CHECKS))

$(addprefix eco-,$(ECO_TOP_CHECKS)): eco-%: $(ECO_PATCHED)
	@$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)
