# =============================================================================
# eco_bench.mk
# Simulator command for the top bench on RTL copies
# =============================================================================

ECO_BENCH_THREADS := 4

# eco_bench_sim LOG,SOURCES,PLUSARGS: one run of the top bench, with its exit
# in $status
eco_bench_sim = { start=$$(date +%s); status=0; \
                  $(SIM_TOOL) sim $(2) --top jdd_top_tb \
                    --threads $(ECO_BENCH_THREADS) --build-threads $(ECO_BENCH_THREADS) \
                    --timescale 1ns/1ps -nospecify $(3) \
                    > $(1) 2>&1 || status=$$?; \
                  echo "  exit $$status in $$(( $$(date +%s) - start )) s, log $(1)"; }

# read_rule_shift_sim LOG,SOURCES,PLUSARGS: one run of the mode-shift bench
# of the read-rule assertions, with its exit in $status. Every register
# starts at 0 (--x-initial 0), not unknown: from unknown starts the SRAMs of
# the draining buffer are clocked in mode shift with an unknown address, the
# SRAM model then makes every word of them unknown, and an unknown register
# equals its unknown copy in the assertions, which then judge nothing.
read_rule_shift_sim = { start=$$(date +%s); status=0; \
                        $(SIM_TOOL) sim $(2) --top read_rule_shift_tb \
                          --threads $(ECO_BENCH_THREADS) --build-threads $(ECO_BENCH_THREADS) \
                          --timescale 1ns/1ps -nospecify --x-initial 0 $(3) \
                          > $(1) 2>&1 || status=$$?; \
                        echo "  exit $$status in $$(( $$(date +%s) - start )) s, log $(1)"; }
