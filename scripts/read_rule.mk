# =============================================================================
# read_rule.mk
# Read rule of the low-power clock gates on the bench
# =============================================================================

# The bench runs on a copy of the low-power RTL with
# tests/low_power/read_rule_check.sv bound in, which holds every gated
# register to its 2.0 logic on the edges that read it. Each case of
# tests/cases/low_power delays one gate enable by one edge, and its run must
# fail with the read rule message that the case names.
READ_RULE_DIR      := $(BUILD)/read_rule
READ_RULE_CHECK    := tests/low_power/read_rule_check.sv
READ_RULE_PATCHES  := $(COMPACT_PATCHES) low_power/rtl.patch
READ_RULE_COPY     := $(READ_RULE_DIR)/low_power
READ_RULE_CASE_DIR := tests/cases/low_power
READ_RULE_CASES    := $(sort $(basename $(notdir $(wildcard $(READ_RULE_CASE_DIR)/*.patch))))

# The runs and files are the low-power top's bench where its description
# exists, and the compact top's otherwise. Both name the same runs. Only the
# files of the patched copy are taken, each from the folder of the run.
READ_RULE_DESIGN   := $(firstword $(wildcard designs/jdd_top_low_power.json) designs/jdd_top_compact.json)
read_rule_design    = $(PYTHON) -c 'import json; design = json.load(open("$(READ_RULE_DESIGN)")); $(1)'
read_rule_copied    = print(" ".join(name.split("/src/", 1)[1] for name in $(1) if "/src/" in name))
READ_RULE_RTL      := $(shell $(call read_rule_design,$(call read_rule_copied,design["files"])))
READ_RULE_BENCH    := $(shell $(call read_rule_design,$(call read_rule_copied,design["bench"]["files"])))
READ_RULE_PERIOD   := $(shell $(call read_rule_design,print(design["clocks"][0]["period_ns"])))

READ_RULE_SRAM     := $(READ_RULE_DIR)/models/fakeram_256x128.v

# Mode-shift runs: a tile that finishes and drains in mode shift, then mode
# func, both resets and a tile compared in full, on a bench of their own
# beside the locked one. Each run is KINDS:SEED, one mode shift per kind.
READ_RULE_SHIFT_BENCH := tests/low_power/read_rule_shift_tb.sv
READ_RULE_SHIFT_DATA  := $(addprefix tests/cases/workload/,quads.hex rgb.hex weights.hex black_level.hex)
READ_RULE_SHIFT_RUNS  := random:1 still:2 stalled:3 stalled,random:4

.PHONY: read-rule read-rule-broken

# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------

# As for the eco bench, the SRAM model writes the word as the macro does
$(READ_RULE_SRAM): $(ECO_BENCH_SRAM_KIT)
	@mkdir -p $(@D)
	@sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	@grep -q 'mem\[addr_in\] <= wd_in;' $@ || { rm -f $@; echo "$@: write not corrected"; exit 1; }

$(READ_RULE_COPY)/patched: $(ECO_INPUTS) $(READ_RULE_PATCHES)
	@echo "read rule sources, $(strip $(READ_RULE_PATCHES)) applied"
	@mkdir -p $(@D)
	$(call patched_copy,$(READ_RULE_PATCHES))

$(READ_RULE_DIR)/cases/%/patched: $(ECO_INPUTS) $(READ_RULE_PATCHES) $(READ_RULE_CASE_DIR)/%.patch
	@echo "read rule case $*"
	@mkdir -p $(@D)
	$(call patched_copy,$(READ_RULE_PATCHES) $(READ_RULE_CASE_DIR)/$*.patch)

# read_rule_sources FOLDER: the bench with its models, the check and a copy
read_rule_sources = $(ECO_BENCH_ICG) $(READ_RULE_SRAM) $(addprefix $(1)/,$(READ_RULE_RTL) $(READ_RULE_BENCH)) $(READ_RULE_CHECK)

# read_rule_shift_sources: the models, the copy, the mode-shift bench and the check
read_rule_shift_sources = $(ECO_BENCH_ICG) $(READ_RULE_SRAM) $(addprefix $(READ_RULE_COPY)/,$(READ_RULE_RTL)) \
                          $(READ_RULE_SHIFT_BENCH) $(READ_RULE_CHECK)

read_rule_inputs  = test -n '$(READ_RULE_RTL)' && test -n '$(READ_RULE_BENCH)' || \
                      { echo 'read rule: no RTL or bench file in $(READ_RULE_DESIGN)'; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Every check prints a line at the first read that it compares. A run whose
# log lacks one of them did not check that register.
READ_RULE_REGISTERS := window_shuffle/broadcast window_shuffle/held_word tile_reduction/returned \
                       requantizer/result_data output_streamer/entry input_packer/fill

read_rule_started   = for register in $(READ_RULE_REGISTERS); do \
                        grep -q "^read rule check started: $$register " $(1) || \
                          { echo "  $$register was never compared in $(1)"; started=0; }; \
                      done

# In a mode-shift run, every check must compare again after the last mode
# shift, which shows that it armed again after the reset that followed.
read_rule_rearmed   = line=$$(grep -n '^SHIFT BENCH mode func from' $(1) | tail -n 1 | cut -d: -f1); \
                      if test -z "$$line"; then echo "  no return to mode func in $(1)"; started=0; \
                      else for register in $(READ_RULE_REGISTERS); do \
                        tail -n +$$line $(1) | grep -q "^read rule check started: $$register " || \
                          { echo "  $$register was never compared after the last mode shift in $(1)"; started=0; }; \
                      done; fi

# Every run of the bench list, then every mode-shift run, each passing with
# no read rule message
read-rule: $(READ_RULE_COPY)/patched $(READ_RULE_SRAM) $(READ_RULE_CHECK) $(READ_RULE_SHIFT_BENCH) $(READ_RULE_SHIFT_DATA)
	@$(read_rule_inputs)
	@failed=0; index=0; \
	while IFS= read -r plusargs; do \
	  index=$$((index + 1)); \
	  log=$(READ_RULE_DIR)/run$$index.log; \
	  echo "run $$index: $$plusargs"; \
	  $(call eco_bench_sim,$$log,$(call read_rule_sources,$(READ_RULE_COPY)),$$plusargs +period_ns=$(READ_RULE_PERIOD)); \
	  grep -h -e '^BENCH' -e 'read rule: ' $$log | head -n 5 | sed 's/^/  /' || true; \
	  started=1; $(call read_rule_started,$$log); \
	  if ! $(call bench_passed,$$log) || grep -q 'read rule: ' $$log || test $$started -eq 0; then failed=1; fi; \
	done < <($(call read_rule_design,print("\n".join(design["bench"]["plusargs"])))); \
	test $$index -ne 0 || { echo 'read rule: no run in $(READ_RULE_DESIGN)'; exit 1; }; \
	shifts=0; \
	for run in $(READ_RULE_SHIFT_RUNS); do \
	  shifts=$$((shifts + 1)); \
	  log=$(READ_RULE_DIR)/shift$$shifts.log; \
	  plusargs="+shifts=$${run%:*} +seed=$${run##*:}"; \
	  echo "mode-shift run $$shifts: $$plusargs"; \
	  $(call read_rule_shift_sim,$$log,$(read_rule_shift_sources),$$plusargs +period_ns=$(READ_RULE_PERIOD)); \
	  grep -h -e '^BENCH' -e 'read rule: ' $$log | head -n 5 | sed 's/^/  /' || true; \
	  started=1; $(call read_rule_rearmed,$$log); \
	  if ! $(call bench_passed,$$log) || grep -q 'read rule: ' $$log || test $$started -eq 0; then failed=1; fi; \
	done; \
	test $$shifts -ne 0 || { echo 'read rule: no mode-shift run'; exit 1; }; \
	test $$failed -eq 0 || { echo 'read rule: FAIL'; exit 1; }; \
	echo "read rule: PASS, $$index runs and $$shifts mode-shift runs"

# Each case names its run and the start of the message it must end with in
# its header, which patch skips:
#   Run: +test=workload
#   Fails: read rule: window_shuffle broadcast slice 0
read-rule-broken: $(foreach case,$(READ_RULE_CASES),$(READ_RULE_DIR)/cases/$(case)/patched) $(READ_RULE_SRAM) $(READ_RULE_CHECK)
	@$(read_rule_inputs)
	@test -n '$(READ_RULE_CASES)' || { echo 'read rule broken: no case in $(READ_RULE_CASE_DIR)'; exit 1; }
	@failed=0; \
	for case in $(READ_RULE_CASES); do \
	  patch=$(READ_RULE_CASE_DIR)/$$case.patch; \
	  log=$(READ_RULE_DIR)/cases/$$case.log; \
	  plusargs=$$(sed -n 's/^Run: //p' $$patch); \
	  text=$$(sed -n 's/^Fails: //p' $$patch); \
	  if test -z "$$plusargs" || test "$${text#read rule: }" = "$$text"; then \
	    echo "$$case: $$patch names no run or no read rule message"; failed=1; continue; fi; \
	  echo "$$case: $$plusargs"; \
	  $(call eco_bench_sim,$$log,$(call read_rule_sources,$(READ_RULE_DIR)/cases/$$case),$$plusargs +period_ns=$(READ_RULE_PERIOD)); \
	  if $(call bench_passed,$$log); then \
	    echo "$$case: the run passed, a read rule failure was expected"; failed=1; \
	  elif grep -q -F "$$text" $$log; then \
	    grep -h -m 1 -F "$$text" $$log | sed 's/^/  /'; \
	    echo "$$case: PASS, the read rule failed as it must"; \
	  else \
	    grep -h -e '^BENCH' -e 'read rule: ' $$log | head -n 5 | sed 's/^/  /'; \
	    echo "$$case: failed, but not with '$$text'"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 || { echo 'read rule broken: FAIL'; exit 1; }; \
	echo "read rule broken: PASS, $(words $(READ_RULE_CASES)) cases"
