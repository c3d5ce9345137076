# =============================================================================
# eco_bench.mk
# Release 1.1 bench against the patched and 1.0 RTL
# =============================================================================

ECO_BENCH_DIR          := $(BUILD)/eco_bench
ECO_BENCH_RTL_PATCH    := eco/rtl.patch
ECO_BENCH_TB_PATCH     := eco/tb.patch
ECO_BENCH_READY_PATCH  := tests/cases/eco/ready_gate_only.patch
ECO_BENCH_MUTANT_PATCH := tests/cases/mutants/27_layer_sequencer_previous_written.patch
ECO_BENCH_SOURCE       := tb/jdd_top_tb.sv
ECO_BENCH_DESIGN       := designs/jdd_top.json
ECO_BENCH_ICG          := tests/reset_check/clock_gate_cell.sv
ECO_BENCH_SRAM_KIT      = $(PLATFORM_DIR)/verilog/fakeram_256x128.v
ECO_BENCH_SRAM         := $(ECO_BENCH_DIR)/models/fakeram_256x128.v
ECO_BENCH_PERIOD       := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(ECO_BENCH_DESIGN)"))["clocks"][0]["period_ns"])')

# Runs that must fail on a broken copy, and the start of their message
ECO_BENCH_FAIL_RUN     := +test=tile_boundary +seed=4
ECO_BENCH_FAIL_TEXT    := tile boundary:
MUTANT27_RUN           := +test=workload
MUTANT27_TEXT          := two tiles in steady state took

ECO_BENCH_INPUTS       := $(ECO_BENCH_SRAM) $(ECO_BENCH_SOURCE) $(ECO_BENCH_ICG) $(top.RTL_FILES)

.PHONY: eco-bench eco-bench-on-1.0 eco-bench-ready-only mutant27-bench

# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------

# The kit's SRAM model ORs each write into the old word, so the copy here
# writes the word as the macro does.
$(ECO_BENCH_SRAM): $(ECO_BENCH_SRAM_KIT)
	@mkdir -p $(@D)
	@sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	@grep -q 'mem\[addr_in\] <= wd_in;' $@ || { rm -f $@; echo "$@: write not corrected"; exit 1; }

# bench_copy FOLDER,FILES,PATCHES: a fresh copy of the files with the patches
# applied. Each target has a folder of its own, so that they can run
# together.
bench_copy    = rm -rf $(1) && mkdir -p $(1) && cp --parents $(2) $(1)/ \
                $(foreach patch,$(3),&& patch --batch --forward --silent -p1 -d $(1) < $(patch))

# bench_sources RTL_FOLDER,BENCH: the bench with its models and an RTL copy
bench_sources = $(ECO_BENCH_ICG) $(ECO_BENCH_SRAM) $(addprefix $(1)/,$(top.RTL_FILES)) $(2)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run passes on exit 0 with BENCH PASS and no BENCH FAIL in its log.
bench_passed      = test $$status -eq 0 && grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1)

# bench_expect_fail NAME,SOURCES,PLUSARGS,TEXT: passes only when the run
# fails with a BENCH FAIL message that starts with TEXT
bench_expect_fail = echo "$(1): $(3)"; \
                    $(call eco_bench_sim,$(ECO_BENCH_DIR)/$(1).log,$(2),$(3) +period_ns=$(ECO_BENCH_PERIOD)); \
                    if $(call bench_passed,$(ECO_BENCH_DIR)/$(1).log); then \
                      echo "$(1): the bench passed, a failure was expected"; exit 1; fi; \
                    grep -q '^BENCH FAIL $(4)' $(ECO_BENCH_DIR)/$(1).log || \
                      { tail -n 20 $(ECO_BENCH_DIR)/$(1).log; \
                        echo "$(1): failed, but not with '$(4)'"; exit 1; }; \
                    grep -h '^BENCH FAIL' $(ECO_BENCH_DIR)/$(1).log; \
                    echo "$(1): PASS, the bench failed as it must"

# Every run of the design's bench list, with the patched bench on the
# patched RTL
eco-bench: $(ECO_BENCH_INPUTS) $(ECO_BENCH_RTL_PATCH) $(ECO_BENCH_TB_PATCH)
	@$(call bench_copy,$(ECO_BENCH_DIR)/eco_bench,$(top.RTL_FILES) $(ECO_BENCH_SOURCE),$(ECO_BENCH_RTL_PATCH) $(ECO_BENCH_TB_PATCH))
	@failed=0; index=0; \
	while IFS= read -r plusargs; do \
	  index=$$((index + 1)); \
	  log=$(ECO_BENCH_DIR)/eco_bench_run$$index.log; \
	  echo "run $$index: $$plusargs"; \
	  $(call eco_bench_sim,$$log,$(call bench_sources,$(ECO_BENCH_DIR)/eco_bench,$(ECO_BENCH_DIR)/eco_bench/$(ECO_BENCH_SOURCE)),$$plusargs +period_ns=$(ECO_BENCH_PERIOD)); \
	  grep -h -e '^BENCH' -e '^tile boundary' $$log || true; \
	  $(call bench_passed,$$log) || failed=1; \
	done < <($(PYTHON) -c 'import json; print("\n".join(json.load(open("$(ECO_BENCH_DESIGN)"))["bench"]["plusargs"]))'); \
	test $$index -ne 0 || { echo 'eco bench: no run in $(ECO_BENCH_DESIGN)'; exit 1; }; \
	test $$failed -eq 0 || { echo 'eco bench: FAIL'; exit 1; }; \
	echo "eco bench: PASS, $$index runs"

eco-bench-on-1.0: $(ECO_BENCH_INPUTS) $(ECO_BENCH_TB_PATCH)
	@$(call bench_copy,$(ECO_BENCH_DIR)/on_1.0,$(ECO_BENCH_SOURCE),$(ECO_BENCH_TB_PATCH))
	@$(call bench_expect_fail,eco_bench_on_1.0,$(call bench_sources,.,$(ECO_BENCH_DIR)/on_1.0/$(ECO_BENCH_SOURCE)),$(ECO_BENCH_FAIL_RUN),$(ECO_BENCH_FAIL_TEXT))

eco-bench-ready-only: $(ECO_BENCH_INPUTS) $(ECO_BENCH_TB_PATCH) $(ECO_BENCH_READY_PATCH)
	@$(call bench_copy,$(ECO_BENCH_DIR)/ready_only,$(top.RTL_FILES) $(ECO_BENCH_SOURCE),$(ECO_BENCH_READY_PATCH) $(ECO_BENCH_TB_PATCH))
	@$(call bench_expect_fail,eco_bench_ready_only,$(call bench_sources,$(ECO_BENCH_DIR)/ready_only,$(ECO_BENCH_DIR)/ready_only/$(ECO_BENCH_SOURCE)),$(ECO_BENCH_FAIL_RUN),$(ECO_BENCH_FAIL_TEXT))

# The committed bench on survivor 27, which adds 12 cycles to every tile
mutant27-bench: $(ECO_BENCH_INPUTS) $(ECO_BENCH_MUTANT_PATCH)
	@$(call bench_copy,$(ECO_BENCH_DIR)/mutant27,$(top.RTL_FILES),$(ECO_BENCH_MUTANT_PATCH))
	@$(call bench_expect_fail,mutant27_bench,$(call bench_sources,$(ECO_BENCH_DIR)/mutant27,$(ECO_BENCH_SOURCE)),$(MUTANT27_RUN),$(MUTANT27_TEXT))
