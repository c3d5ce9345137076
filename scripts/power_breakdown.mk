# =============================================================================
# power_breakdown.mk
# Flat power of the compact top on the workload
# =============================================================================

# The workload run of the top bench on the routed netlists of both compact
# levels gives the toggle counts of every net. The timer then reads both
# netlists flat, each tile with its own parasitics, and sums the power of
# every cell at TT by part, class and flavour. The layouts are read as they
# stand, so no target here starts a layout stage, and a missing netlist
# fails the run.

include tools/power_activity.mk

POWER_DIR           := $(BUILD)/power_breakdown
POWER_CASE_DIR      := $(POWER_DIR)/cases
POWER_SAIF          := $(POWER_DIR)/workload.saif
POWER_SIM_LOG       := $(POWER_DIR)/workload.log
POWER_SCRIPT        := scripts/power_breakdown.tcl
POWER_TABLE_TOOL    := scripts/power_breakdown.py
POWER_DESIGN        := designs/jdd_top_compact.json
POWER_LIMITS        := signoff/jdd_top_compact.limits.toml
POWER_SDC           := constraints/jdd_top_func.sdc
POWER_LIBS           = $(TYPICAL_LIBS) $(SRAM_LIB)
POWER_TOLERANCE_PCT := 2

# The run that sign-off's power check takes, over its whole length
POWER_RUN           := +test=workload
POWER_PERIOD         = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(POWER_DESIGN)"))["clocks"][0]["period_ns"])')
POWER_NETLISTS      := $(COMPACT_TILE_DIR)/final.v $(COMPACT_TOP_DIR)/final.v
POWER_SIM_SOURCES    = $(CELL_MODELS) $(ECO_BENCH_SRAM) $(POWER_NETLISTS) $(COMPACT_SOURCE_DIR)/tb/jdd_top_tb.sv

.PHONY: compact-power compact-power-missing-activity compact-power-off-reference

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

$(POWER_SAIF): $(COMPACT_PATCHED) $(CELL_MODELS) $(ECO_BENCH_SRAM) $(POWER_NETLISTS)
	@mkdir -p $(@D)
	@rm -f $@ $@.part
	@echo "workload activity, $(POWER_RUN) on the routed netlists"
	@$(call power_activity_sim,$(POWER_SIM_LOG),$(POWER_SIM_SOURCES),$(POWER_RUN) +period_ns=$(POWER_PERIOD),$@.part,jdd_top_tb.dut); \
	 $(call bench_passed,$(POWER_SIM_LOG)) || \
	   { tail -n 20 $(POWER_SIM_LOG); rm -f $@.part; echo "the workload run failed, see $(POWER_SIM_LOG)"; exit 1; }
	@test -s $@.part || { echo "the workload run wrote no activity"; exit 1; }
	@mv $@.part $@
	@grep -h -e '^FIGURE cycles_per_quad' -e '^BENCH' $(POWER_SIM_LOG)

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# power_session ACTIVITY,DIR: the flat power of both levels into DIR
power_session = mkdir -p $(2) && rm -f $(2)/results.tsv && \
                env LIB_FILES='$(POWER_LIBS)' \
                    TOP_NETLIST=$(COMPACT_TOP_DIR)/final.v \
                    TILE_NETLIST=$(COMPACT_TILE_DIR)/final.v \
                    TOP_SPEF=$(COMPACT_TOP_DIR)/final.spef \
                    TILE_SPEF=$(COMPACT_TILE_DIR)/final.spef \
                    SDC_FILE=$(POWER_SDC) \
                    ACTIVITY_FILE=$(1) \
                    ACTIVITY_SCOPE=jdd_top_tb/dut \
                    RESULTS_FILE=$(2)/results.tsv \
                    REPORT_FILE=$(2)/report_power.txt \
                    $(TIMING_RUN) $(POWER_SCRIPT) > $(2)/power.log 2>&1

# power_table RESULTS,SIGNOFF_CSV,TABLE: the table against sign-off's record
power_table   = $(PYTHON) $(POWER_TABLE_TOOL) --results $(1) --signoff-csv $(2) \
                    --limits $(POWER_LIMITS) --tolerance-pct $(POWER_TOLERANCE_PCT) --table $(3)

compact-power: $(POWER_SAIF) $(POWER_LIBS)
	@start=$$(date +%s); \
	 $(call power_session,$(POWER_SAIF),$(POWER_DIR)) || \
	   { grep -h '^POWER-FAIL' $(POWER_DIR)/power.log || tail -n 5 $(POWER_DIR)/power.log; exit 1; }; \
	 echo "flat power: $$(( $$(date +%s) - start )) s, log $(POWER_DIR)/power.log"
	@grep -h -e '^Activity' -e '^Pass-through' -e '^Check' $(POWER_DIR)/power.log
	@$(call power_table,$(POWER_DIR)/results.tsv,runs/signoff.csv,$(POWER_DIR)/table.txt)

# -----------------------------------------------------------------------------
# Failing cases
# -----------------------------------------------------------------------------

# The session on an activity file that does not exist
compact-power-missing-activity: $(POWER_LIBS)
	@if $(call power_session,$(POWER_CASE_DIR)/no_such.saif,$(POWER_CASE_DIR)/missing); then \
	   echo "$@: the session passed without activity, see $(POWER_CASE_DIR)/missing/power.log"; exit 1; fi
	@grep -h 'POWER-FAIL: ACTIVITY_FILE .* is missing' $(POWER_CASE_DIR)/missing/power.log || \
	   { echo "$@: failed for another reason, see $(POWER_CASE_DIR)/missing/power.log"; exit 1; }
	@echo "$@: the session refused a missing activity file, as it must"

# The table of the last run against a sign-off record 5% higher
compact-power-off-reference: $(POWER_DIR)/results.tsv
	@mkdir -p $(POWER_CASE_DIR)
	@awk -F, -v OFS=, '$$1 == "jdd_top_compact" && $$2 == "power_mw" { $$3 = $$3 * 1.05 } 1' \
	   runs/signoff.csv > $(POWER_CASE_DIR)/signoff_high.csv
	@if $(call power_table,$<,$(POWER_CASE_DIR)/signoff_high.csv,$(POWER_CASE_DIR)/table_high.txt) \
	     > $(POWER_CASE_DIR)/off_reference.log 2>&1; then \
	   echo "$@: the table passed against a record 5% off, see $(POWER_CASE_DIR)/off_reference.log"; exit 1; fi
	@grep -h '^POWER FAIL: the sum .* over' $(POWER_CASE_DIR)/off_reference.log || \
	   { echo "$@: failed for another reason, see $(POWER_CASE_DIR)/off_reference.log"; exit 1; }
	@echo "$@: the table refused a sum 5% off the record, as it must"
