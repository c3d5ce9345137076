# =============================================================================
# power_breakdown.mk
# Flat power of the compact and low-power tops
# =============================================================================

# The workload run of the top bench on the routed netlists of both compact
# levels gives the toggle counts of every net. The timer then reads both
# netlists flat, each tile with its own parasitics, and sums the power of
# every cell at TT by part, class and flavour. The layouts are read as they
# stand, so no target here starts a layout stage, and a missing netlist
# fails the run. The low-power levels take the same targets with the level
# variables pointed at them, and their results go against those of 2.0.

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

# Levels, sources and sign-off names, which the low-power run sets below
POWER_TOP_DIR       := $(COMPACT_TOP_DIR)
POWER_TILE_DIR      := $(COMPACT_TILE_DIR)
POWER_SOURCE_DIR    := $(COMPACT_SOURCE_DIR)
POWER_PATCHED       := $(COMPACT_PATCHED)
POWER_SIGNOFF_TOP   := jdd_top_compact
POWER_SIGNOFF_TILE  := jdd_tile_compact

# The run that sign-off's power check takes, over its whole length
POWER_RUN           := +test=workload
POWER_PERIOD         = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(POWER_DESIGN)"))["clocks"][0]["period_ns"])')
POWER_NETLISTS      := $(POWER_TILE_DIR)/final.v $(POWER_TOP_DIR)/final.v
POWER_SIM_SOURCES    = $(CELL_MODELS) $(ECO_BENCH_SRAM) $(POWER_NETLISTS) $(POWER_SOURCE_DIR)/tb/jdd_top_tb.sv

.PHONY: compact-power compact-power-missing-activity compact-power-off-reference

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

$(POWER_SAIF): $(POWER_PATCHED) $(CELL_MODELS) $(ECO_BENCH_SRAM) $(POWER_NETLISTS)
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
                    TOP_NETLIST=$(POWER_TOP_DIR)/final.v \
                    TILE_NETLIST=$(POWER_TILE_DIR)/final.v \
                    TOP_SPEF=$(POWER_TOP_DIR)/final.spef \
                    TILE_SPEF=$(POWER_TILE_DIR)/final.spef \
                    SDC_FILE=$(POWER_SDC) \
                    ACTIVITY_FILE=$(1) \
                    ACTIVITY_SCOPE=jdd_top_tb/dut \
                    RESULTS_FILE=$(2)/results.tsv \
                    REPORT_FILE=$(2)/report_power.txt \
                    $(TIMING_RUN) $(POWER_SCRIPT) > $(2)/power.log 2>&1

# power_table RESULTS,SIGNOFF_CSV,TABLE: the table against sign-off's record
power_table   = $(PYTHON) $(POWER_TABLE_TOOL) --results $(1) --signoff-csv $(2) \
                    --top $(POWER_SIGNOFF_TOP) --tile $(POWER_SIGNOFF_TILE) \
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
	@awk -F, -v OFS=, -v top=$(POWER_SIGNOFF_TOP) \
	   '$$1 == top && $$2 == "power_mw" { $$3 = $$3 * 1.05 } 1' \
	   runs/signoff.csv > $(POWER_CASE_DIR)/signoff_high.csv
	@if $(call power_table,$<,$(POWER_CASE_DIR)/signoff_high.csv,$(POWER_CASE_DIR)/table_high.txt) \
	     > $(POWER_CASE_DIR)/off_reference.log 2>&1; then \
	   echo "$@: the table passed against a record 5% off, see $(POWER_CASE_DIR)/off_reference.log"; exit 1; fi
	@grep -h '^POWER FAIL: the sum .* over' $(POWER_CASE_DIR)/off_reference.log || \
	   { echo "$@: failed for another reason, see $(POWER_CASE_DIR)/off_reference.log"; exit 1; }
	@echo "$@: the table refused a sum 5% off the record, as it must"

# -----------------------------------------------------------------------------
# Low-power levels
# -----------------------------------------------------------------------------

# The same activity run, session and table on the routed low-power levels,
# by a second make with the variables above pointed at them. The table
# holds the sum against the power row of jdd_top_low_power in the record,
# and fails while there is none.
LOW_POWER_POWER_DIR    := $(BUILD)/power_breakdown_low_power
LOW_POWER_POWER_DESIGN := designs/jdd_top_low_power.json
LOW_POWER_POWER_LIMITS := signoff/jdd_top_low_power.limits.toml
LOW_POWER_POWER_VARS    = POWER_DIR=$(LOW_POWER_POWER_DIR) \
                          POWER_TOP_DIR=$(LOW_POWER_TOP_DIR) \
                          POWER_TILE_DIR=$(LOW_POWER_TILE_DIR) \
                          POWER_SOURCE_DIR=$(LOW_POWER_SOURCE_DIR) \
                          POWER_PATCHED=$(LOW_POWER_PATCHED) \
                          POWER_DESIGN=$(LOW_POWER_POWER_DESIGN) \
                          POWER_LIMITS=$(LOW_POWER_POWER_LIMITS) \
                          POWER_SIGNOFF_TOP=jdd_top_low_power \
                          POWER_SIGNOFF_TILE=jdd_tile_low_power

.PHONY: low-power-power low-power-power-table low-power-power-missing-activity low-power-power-off-reference
.PHONY: low-power-power-no-record compact-power-table compact-power-no-record

low-power-power:
	@$(MAKE) --no-print-directory compact-power $(LOW_POWER_POWER_VARS)

low-power-power-table:
	@$(MAKE) --no-print-directory compact-power-table $(LOW_POWER_POWER_VARS)

low-power-power-missing-activity:
	@$(MAKE) --no-print-directory compact-power-missing-activity $(LOW_POWER_POWER_VARS)

low-power-power-off-reference:
	@$(MAKE) --no-print-directory compact-power-off-reference $(LOW_POWER_POWER_VARS)

low-power-power-no-record:
	@$(MAKE) --no-print-directory compact-power-no-record $(LOW_POWER_POWER_VARS)

# The table step alone, on the results of the last session
compact-power-table:
	@test -s $(POWER_DIR)/results.tsv || { echo "no results in $(POWER_DIR); run the power target first"; exit 1; }
	@$(call power_table,$(POWER_DIR)/results.tsv,runs/signoff.csv,$(POWER_DIR)/table.txt)

# The table of the last run against a record without the top's power row
compact-power-no-record: $(POWER_DIR)/results.tsv
	@mkdir -p $(POWER_CASE_DIR)
	@awk -F, -v top=$(POWER_SIGNOFF_TOP) '!($$1 == top && $$2 == "power_mw")' \
	   runs/signoff.csv > $(POWER_CASE_DIR)/signoff_no_record.csv
	@if $(call power_table,$<,$(POWER_CASE_DIR)/signoff_no_record.csv,$(POWER_CASE_DIR)/table_no_record.txt) \
	     > $(POWER_CASE_DIR)/no_record.log 2>&1; then \
	   echo "$@: the table passed without a record of $(POWER_SIGNOFF_TOP), see $(POWER_CASE_DIR)/no_record.log"; exit 1; fi
	@grep -h '^POWER FAIL: .* records no power_mw of $(POWER_SIGNOFF_TOP)' $(POWER_CASE_DIR)/no_record.log || \
	   { echo "$@: failed for another reason, see $(POWER_CASE_DIR)/no_record.log"; exit 1; }
	@echo "$@: the table refused to pass without a record to check against, as it must"

# -----------------------------------------------------------------------------
# Register groups
# -----------------------------------------------------------------------------

# The session again on the run's activity, ending with the group power of
# scripts/load_share_power.tcl and the top's clock gates with their
# branches. The low-power groups go against those of R-63 (make load-share).
POWER_GROUP_DIR       = $(POWER_DIR)/groups
POWER_GROUP_SCRIPT   := scripts/load_share_power.tcl
POWER_GROUP_TOOL     := scripts/gated_group_power.py
LOW_POWER_GROUP_DIR   = $(LOW_POWER_POWER_DIR)/groups

# The clock gate removed from the branches in the failing case
POWER_GROUP_DROPPED  := u_window_shuffle.held_half[1].u_held_gate.u_icg

# group_table BRANCHES,TABLE: the gated groups of 2.1 against 2.0
group_table = $(PYTHON) $(POWER_GROUP_TOOL) --counts $(LOAD_SHARE_COUNTS) \
                  --before $(LOAD_SHARE_POWER_DIR)/groups.tsv --after $(LOW_POWER_GROUP_DIR)/groups.tsv \
                  --branches $(1) --table $(2)

.PHONY: compact-power-groups low-power-power-groups power-groups-low-power power-groups-low-power-missing-gate

compact-power-groups: $(POWER_GROUP_SCRIPT) $(POWER_SCRIPT) $(POWER_LIBS)
	@test -s $(POWER_SAIF) || { echo "no workload activity in $(POWER_SAIF); run the power target first"; exit 1; }
	@start=$$(date +%s); \
	 export POWER_EXTRA_SCRIPT=$(POWER_GROUP_SCRIPT) \
	        GROUP_RESULTS_FILE=$(POWER_GROUP_DIR)/groups.tsv \
	        GROUP_GATE_REPORT=$(POWER_GROUP_DIR)/clock_gates.txt \
	        GROUP_BRANCH_FILE=$(POWER_GROUP_DIR)/branches.tsv; \
	 rm -f $(POWER_GROUP_DIR)/groups.tsv $(POWER_GROUP_DIR)/branches.tsv; \
	 $(call power_session,$(POWER_SAIF),$(POWER_GROUP_DIR)) || \
	   { grep -h '^POWER-FAIL' $(POWER_GROUP_DIR)/power.log || tail -n 5 $(POWER_GROUP_DIR)/power.log; exit 1; }; \
	 echo "group power: $$(( $$(date +%s) - start )) s, log $(POWER_GROUP_DIR)/power.log"
	@grep -h -e '^Check Total' -e '^Groups' -e '^Branches' $(POWER_GROUP_DIR)/power.log

low-power-power-groups:
	@$(MAKE) --no-print-directory compact-power-groups $(LOW_POWER_POWER_VARS)

power-groups-low-power:
	@for file in $(LOAD_SHARE_COUNTS) $(LOAD_SHARE_POWER_DIR)/groups.tsv; do \
	   test -s $$file || { echo "no $$file; make load-share writes it"; exit 1; }; done
	@for file in $(LOW_POWER_GROUP_DIR)/groups.tsv $(LOW_POWER_GROUP_DIR)/branches.tsv; do \
	   test -s $$file || { echo "no $$file; make low-power-power-groups writes it"; exit 1; }; done
	@$(call group_table,$(LOW_POWER_GROUP_DIR)/branches.tsv,$(LOW_POWER_GROUP_DIR)/table.txt)

# The branches of the last run without one of the held word's two gates
power-groups-low-power-missing-gate: $(LOW_POWER_GROUP_DIR)/branches.tsv
	@mkdir -p $(LOW_POWER_POWER_DIR)/cases
	@grep -v -F '$(POWER_GROUP_DROPPED)' $< > $(LOW_POWER_POWER_DIR)/cases/branches_missing_gate.tsv || true
	@test $$(( $$(wc -l < $<) - $$(wc -l < $(LOW_POWER_POWER_DIR)/cases/branches_missing_gate.tsv) )) -eq 1 || \
	   { echo "$@: no line of $(POWER_GROUP_DROPPED) was removed from $<"; exit 1; }
	@if $(call group_table,$(LOW_POWER_POWER_DIR)/cases/branches_missing_gate.tsv,$(LOW_POWER_POWER_DIR)/cases/table_missing_gate.txt) \
	     > $(LOW_POWER_POWER_DIR)/cases/missing_gate.log 2>&1; then \
	   echo "$@: the table passed without $(POWER_GROUP_DROPPED), see $(LOW_POWER_POWER_DIR)/cases/missing_gate.log"; exit 1; fi
	@grep -h '^GROUP POWER FAIL: held_word, 2 halves: 1 of 2 clock gates found, clocking 128 of 256 flops$$' \
	   $(LOW_POWER_POWER_DIR)/cases/missing_gate.log || \
	   { echo "$@: failed for another reason, see $(LOW_POWER_POWER_DIR)/cases/missing_gate.log"; exit 1; }
	@echo "$@: the table refused branches without $(POWER_GROUP_DROPPED), as it must"

# -----------------------------------------------------------------------------
# 2.1 against 2.0
# -----------------------------------------------------------------------------

# The part removed from the 2.1 results in the failing case
POWER_COMPARE_DROPPED := pass

# compare_table BEFORE,AFTER,TABLE: the flat power of two runs, part by part
compare_table = $(PYTHON) $(POWER_TABLE_TOOL) --compare $(1) --results $(2) \
                    --before-limits $(POWER_LIMITS) --limits $(LOW_POWER_POWER_LIMITS) \
                    --before-name 2.0 --after-name 2.1 --table $(3)

.PHONY: power-compare-low-power power-compare-low-power-missing-part

power-compare-low-power:
	@test -s $(POWER_DIR)/results.tsv || { echo "no 2.0 results in $(POWER_DIR); make compact-power writes them"; exit 1; }
	@test -s $(LOW_POWER_POWER_DIR)/results.tsv || \
	   { echo "no 2.1 results in $(LOW_POWER_POWER_DIR); make low-power-power writes them"; exit 1; }
	@$(call compare_table,$(POWER_DIR)/results.tsv,$(LOW_POWER_POWER_DIR)/results.tsv,$(LOW_POWER_POWER_DIR)/compare.txt)

# The 2.1 results without the cells of one part
power-compare-low-power-missing-part: $(LOW_POWER_POWER_DIR)/results.tsv
	@mkdir -p $(LOW_POWER_POWER_DIR)/cases
	@awk -F'\t' '!($$1 == "cells" && $$2 == "$(POWER_COMPARE_DROPPED)")' $< > $(LOW_POWER_POWER_DIR)/cases/results_missing_part.tsv
	@! cmp -s $< $(LOW_POWER_POWER_DIR)/cases/results_missing_part.tsv || \
	   { echo "$@: no cells of $(POWER_COMPARE_DROPPED) were removed from $<"; exit 1; }
	@if $(call compare_table,$(POWER_DIR)/results.tsv,$(LOW_POWER_POWER_DIR)/cases/results_missing_part.tsv,$(LOW_POWER_POWER_DIR)/cases/compare_missing_part.txt) \
	     > $(LOW_POWER_POWER_DIR)/cases/missing_part.log 2>&1; then \
	   echo "$@: the comparison passed without the $(POWER_COMPARE_DROPPED) cells, see $(LOW_POWER_POWER_DIR)/cases/missing_part.log"; exit 1; fi
	@grep -h '^POWER FAIL: .*results_missing_part.tsv has no cells of part $(POWER_COMPARE_DROPPED)$$' \
	   $(LOW_POWER_POWER_DIR)/cases/missing_part.log || \
	   { echo "$@: failed for another reason, see $(LOW_POWER_POWER_DIR)/cases/missing_part.log"; exit 1; }
	@echo "$@: the comparison refused results without the $(POWER_COMPARE_DROPPED) cells, as it must"
