# =============================================================================
# power_activity.mk
# Simulator command for the workload's toggle counts
# =============================================================================

POWER_SIM_THREADS := 4

# power_activity_sim LOG,SOURCES,PLUSARGS,ACTIVITY,SCOPE: one four-state run
# of the top bench that writes a SAIF of every net under SCOPE (dotted), with
# its exit in $status
power_activity_sim = { start=$$(date +%s); status=0; \
                       $(SIM_TOOL) sim $(2) --top jdd_top_tb \
                         --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) \
                         --timescale 1ns/1ps -nospecify $(3) \
                         --activity $(4) --activity-scope $(5) \
                         > $(1) 2>&1 || status=$$?; \
                       echo "  exit $$status in $$(( $$(date +%s) - start )) s, log $(1)"; }
