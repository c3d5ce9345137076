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
