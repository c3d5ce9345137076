# =============================================================================
# load_share.mk
# Load shares and power of the compact top's register groups
# =============================================================================

# The workload runs on the 2.0 RTL with a probe bound into the top, which
# counts the edges on which each register group must load. The flat power
# session of scripts/power_breakdown.mk then gives each group's flops their
# power from the routed layouts and the workload activity of R-56, which is
# read as it stands: no target here runs the gate-level workload.

LOAD_SHARE_DIR       := $(BUILD)/load_share
LOAD_SHARE_CASE_DIR  := $(LOAD_SHARE_DIR)/cases
LOAD_SHARE_LOG       := $(LOAD_SHARE_DIR)/workload.log
LOAD_SHARE_COUNTS    := $(LOAD_SHARE_DIR)/counts.txt
LOAD_SHARE_POWER_DIR := $(LOAD_SHARE_DIR)/power
LOAD_SHARE_PROBE     := scripts/load_share_probe.sv
LOAD_SHARE_SCRIPT    := scripts/load_share_power.tcl
LOAD_SHARE_TOOL      := scripts/load_share.py
LOAD_SHARE_BENCH      = $(COMPACT_SOURCE_DIR)/tb/jdd_top_tb.sv
LOAD_SHARE_SOURCES    = $(ECO_BENCH_ICG) $(ECO_BENCH_SRAM) $(top_compact.RTL_FILES) $(LOAD_SHARE_BENCH) $(LOAD_SHARE_PROBE)

# The group removed from the counts in the failing case
LOAD_SHARE_DROPPED   := returned_g2

.PHONY: load-share load-share-missing-group

# -----------------------------------------------------------------------------
# Counts
# -----------------------------------------------------------------------------

$(LOAD_SHARE_COUNTS): $(COMPACT_PATCHED) $(LOAD_SHARE_SOURCES)
	@mkdir -p $(@D)
	@rm -f $@
	@echo "load shares, $(POWER_RUN) on the 2.0 RTL"
	@$(call eco_bench_sim,$(LOAD_SHARE_LOG),$(LOAD_SHARE_SOURCES),$(POWER_RUN) +period_ns=$(POWER_PERIOD)); \
	 $(call bench_passed,$(LOAD_SHARE_LOG)) || \
	   { tail -n 20 $(LOAD_SHARE_LOG); echo "the workload run failed, see $(LOAD_SHARE_LOG)"; exit 1; }
	@grep -h -e '^FIGURE cycles_per_quad' -e '^BENCH' $(LOAD_SHARE_LOG)
	@grep '^LOAD_SHARE' $(LOAD_SHARE_LOG) > $@.part || { echo "the probe printed nothing, see $(LOAD_SHARE_LOG)"; exit 1; }
	@mv $@.part $@

# -----------------------------------------------------------------------------
# Group power and table
# -----------------------------------------------------------------------------

load-share: $(LOAD_SHARE_COUNTS) $(LOAD_SHARE_SCRIPT) $(POWER_SCRIPT) $(POWER_LIBS)
	@test -s $(POWER_SAIF) || { echo "no workload activity in $(POWER_SAIF); make compact-power writes it"; exit 1; }
	@start=$$(date +%s); \
	 export POWER_EXTRA_SCRIPT=$(LOAD_SHARE_SCRIPT) \
	        GROUP_RESULTS_FILE=$(LOAD_SHARE_POWER_DIR)/groups.tsv \
	        GROUP_GATE_REPORT=$(LOAD_SHARE_POWER_DIR)/clock_gates.txt; \
	 rm -f $(LOAD_SHARE_POWER_DIR)/groups.tsv; \
	 $(call power_session,$(POWER_SAIF),$(LOAD_SHARE_POWER_DIR)) || \
	   { grep -h '^POWER-FAIL' $(LOAD_SHARE_POWER_DIR)/power.log || tail -n 5 $(LOAD_SHARE_POWER_DIR)/power.log; exit 1; }; \
	 echo "group power: $$(( $$(date +%s) - start )) s, log $(LOAD_SHARE_POWER_DIR)/power.log"
	@grep -h -e '^Activity' -e '^Check Total' -e '^Groups' $(LOAD_SHARE_POWER_DIR)/power.log
	@$(PYTHON) $(LOAD_SHARE_TOOL) --log $(LOAD_SHARE_COUNTS) --power $(LOAD_SHARE_POWER_DIR)/groups.tsv \
	    --table $(LOAD_SHARE_DIR)/table.txt

# -----------------------------------------------------------------------------
# Failing case
# -----------------------------------------------------------------------------

# The counts of the last run without one group's line
load-share-missing-group: $(LOAD_SHARE_COUNTS)
	@mkdir -p $(LOAD_SHARE_CASE_DIR)
	@grep -v '^LOAD_SHARE $(LOAD_SHARE_DROPPED) ' $< > $(LOAD_SHARE_CASE_DIR)/missing_group.txt || true
	@test $$(( $$(wc -l < $<) - $$(wc -l < $(LOAD_SHARE_CASE_DIR)/missing_group.txt) )) -eq 1 || \
	   { echo "$@: no line of $(LOAD_SHARE_DROPPED) was removed from $<"; exit 1; }
	@if $(PYTHON) $(LOAD_SHARE_TOOL) --log $(LOAD_SHARE_CASE_DIR)/missing_group.txt \
	     > $(LOAD_SHARE_CASE_DIR)/missing_group.log 2>&1; then \
	   echo "$@: the table passed without $(LOAD_SHARE_DROPPED), see $(LOAD_SHARE_CASE_DIR)/missing_group.log"; exit 1; fi
	@grep -h '^LOAD SHARE FAIL: .*LOAD_SHARE has no line for $(LOAD_SHARE_DROPPED)$$' $(LOAD_SHARE_CASE_DIR)/missing_group.log || \
	   { echo "$@: failed for another reason, see $(LOAD_SHARE_CASE_DIR)/missing_group.log"; exit 1; }
	@echo "$@: the table refused counts without $(LOAD_SHARE_DROPPED), as it must"
