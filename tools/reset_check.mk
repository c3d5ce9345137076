# =============================================================================
# reset_check.mk
# Four-state reset check of the top level
# =============================================================================

RESET_CHECK_SIM      := poppy
RESET_CHECK_THREADS  := 2
RESET_CHECK_SEED     ?= 1
RESET_CHECK_DIR       = $(BUILD)/reset_check
RESET_CHECK_BENCH    := tests/reset_check/reset_check.f
RESET_CHECK_PATCH    := tests/reset_check/rgb_valid_no_reset.patch
RESET_CHECK_FAULT    := rgb_valid

# The kit has no simulation model of the LVT clock gate, so the RTL runs take
# the project's own. The SRAM model is read where the kit keeps it.
RESET_CHECK_ICG      := tests/reset_check/clock_gate_cell.sv
RESET_CHECK_SRAM      = $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
RESET_CHECK_RTL       = $(RESET_CHECK_ICG) $(top.RTL_FILES)

.PHONY: reset-check reset-check-fault reset-check-netlist

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

RESET_CHECK_RUNS     := x_start random_start tile_controls

reset_check_args.x_start       := +start=x
reset_check_args.random_start  := +start=random
reset_check_args.tile_controls := +start=x +tile_controls

# reset_check_sim NAME,SOURCES,PLUSARGS: one run, with its exit in $status
reset_check_sim = { start=$$(date +%s); status=0; \
                    $(RESET_CHECK_SIM) sim -F $(RESET_CHECK_BENCH) $(2) $(RESET_CHECK_SRAM) \
                      --top reset_check_tb --seed $(RESET_CHECK_SEED) \
                      --threads $(RESET_CHECK_THREADS) --build-threads $(RESET_CHECK_THREADS) \
                      --timescale 1ns/1ps -nospecify +seed=$(RESET_CHECK_SEED) $(3) \
                      > $(RESET_CHECK_DIR)/$(1).log 2>&1 || status=$$?; \
                    grep -h '^RESET CHECK\|UNKNOWN\|MISMATCH' $(RESET_CHECK_DIR)/$(1).log | sed 's/^/$(1): /' || true; \
                    echo "$(1): exit $$status in $$(( $$(date +%s) - start )) s, log $(RESET_CHECK_DIR)/$(1).log"; }

# A run passes on exit 0 with the bench's own verdict, so a bench that ends
# early fails.
reset_check_pass = { $(call reset_check_sim,$(1),$(2),$(3)); \
                     test $$status -eq 0 && grep -q '^RESET CHECK PASS' $(RESET_CHECK_DIR)/$(1).log; }

# reset_check_all PREFIX,SOURCES: every run, failing after the last if any failed
reset_check_all = failed=0; \
                  $(foreach run,$(RESET_CHECK_RUNS),$(call reset_check_pass,$(1)$(run),$(2),$(reset_check_args.$(run))) || failed=1; ) \
                  test $$failed -eq 0 || { echo 'reset check: FAIL'; exit 1; }; \
                  echo 'reset check: PASS'

reset_check_inputs = test -n '$(top.RTL_FILES)' || { echo 'reset check: no RTL file list'; exit 1; }; \
                     test -f '$(RESET_CHECK_SRAM)' || { echo 'reset check: no SRAM model at $(RESET_CHECK_SRAM)'; exit 1; }; \
                     mkdir -p $(RESET_CHECK_DIR)

reset-check:
	@$(reset_check_inputs)
	@$(call reset_check_all,,$(RESET_CHECK_RTL))

# -----------------------------------------------------------------------------
# Fault run
# -----------------------------------------------------------------------------

# The patch takes the reset off one control register in a copy of the RTL.
# The target passes only when the check fails and names that output. The
# copy is of RESET_CHECK_FAULT_RTL, and the patch's rtl/ is the one in
# RESET_CHECK_FAULT_ROOT: the released RTL by default, or a patched copy
# such as the compact derivative's in build/compact/src.
RESET_CHECK_FAULT_DIR = $(RESET_CHECK_DIR)/fault
RESET_CHECK_FAULT_RTL = $(top.RTL_FILES)
RESET_CHECK_FAULT_ROOT = .

reset-check-fault:
	@$(reset_check_inputs)
	@rm -rf $(RESET_CHECK_FAULT_DIR)
	@mkdir -p $(RESET_CHECK_FAULT_DIR)
	@cp --parents $(RESET_CHECK_FAULT_RTL) $(RESET_CHECK_FAULT_DIR)/
	@patch --batch --forward --silent -p1 -d $(RESET_CHECK_FAULT_DIR)/$(RESET_CHECK_FAULT_ROOT) < $(RESET_CHECK_PATCH)
	@$(call reset_check_sim,fault,$(RESET_CHECK_ICG) $(addprefix $(RESET_CHECK_FAULT_DIR)/,$(RESET_CHECK_FAULT_RTL)),+start=x); \
	test $$status -eq 1 \
	  && grep -q 'RESET CHECK FAIL' $(RESET_CHECK_DIR)/fault.log \
	  && grep -q 'UNKNOWN $(RESET_CHECK_FAULT) ' $(RESET_CHECK_DIR)/fault.log \
	  || { echo 'reset check fault: the check did not report $(RESET_CHECK_FAULT)'; exit 1; }; \
	echo 'reset check fault: PASS, the check failed on $(RESET_CHECK_FAULT) as it must'

# -----------------------------------------------------------------------------
# Netlist runs
# -----------------------------------------------------------------------------

# The top's netlist with the tile's, from X, with the kit's cell models and
# no timing. The kit models the RVT cells only, so run-time copies renamed to
# LVT and SLVT stand in for those flavours, whose function is the same.
RESET_CHECK_NETLISTS ?= $(BUILD)/top/synth.v $(BUILD)/tile/synth.v
RESET_CHECK_CELL_DIR  = $(RESET_CHECK_DIR)/cells
RESET_CHECK_KIT_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

$(RESET_CHECK_CELL_DIR)/cells.stamp: $$(RESET_CHECK_KIT_CELLS)
	@test -n '$(RESET_CHECK_KIT_CELLS)' || { echo 'reset check: no kit cell models'; exit 1; }
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for model in $(RESET_CHECK_KIT_CELLS); do \
	  for flavour in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	@touch $@

reset-check-netlist: $$(RESET_CHECK_NETLISTS) $(RESET_CHECK_CELL_DIR)/cells.stamp
	@$(reset_check_inputs)
	@$(call reset_check_all,netlist_,$(RESET_CHECK_NETLISTS) \
	    $(addprefix -v ,$(RESET_CHECK_KIT_CELLS) $(wildcard $(RESET_CHECK_CELL_DIR)/*.v)))
