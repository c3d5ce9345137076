# =============================================================================
# scan.mk
# Scan shift simulation of the top level
# =============================================================================

TOP_SCAN_SIM_DIR := $(BUILD)/top/scan_sim
TOP_SCAN_BENCH   := tb/jdd_top_scan_tb.sv tb/fakeram_256x128.sv
TOP_NETLIST      := $(BUILD)/top/final.v
SCAN_LENGTHS     := tests/scan_lengths.py

# The run works on copies of both netlists, so that a rebuild of either
# during the run can't mix two versions.
TOP_SCAN_TOP     := $(TOP_SCAN_SIM_DIR)/top.v
TOP_SCAN_TILE    := $(TOP_SCAN_SIM_DIR)/tile.v

# top_scan_sim NETLIST,LOG: shift random patterns through all 17 chains at
# once. The length search stops at one tile's flops plus all of the top's.
top_scan_sim     = $(SIM_RUN) --top jdd_top_scan_tb $(CELL_MODELS) $(TOP_SCAN_TILE) $(1) $(TOP_SCAN_BENCH) \
                     +max_length=$$(( $$(grep -c '^ *SDF' $(TOP_SCAN_TILE)) + $$(grep -c '^ *SDF' $(1)) )) \
                     > $(2) 2>&1

# top_scan_lengths LOG,NETLIST: the learned lengths against the flop counts
top_scan_lengths = $(PYTHON) $(SCAN_LENGTHS) $(1) $(2) $(TOP_SCAN_TILE)

.PHONY: top-shift top-shift-broken

# The netlists are taken as they stand, so these targets start no layout
# stage.
top-shift: $(TOP_NETLIST) $(TILE_NETLIST) $(TOP_SCAN_BENCH) $(CELL_MODELS) $(SCAN_LENGTHS)
	@echo "top scan shift"
	@mkdir -p $(TOP_SCAN_SIM_DIR)
	@rm -f $(TOP_SCAN_SIM_DIR)/scan.log $(TOP_SCAN_SIM_DIR)/lengths.log
	@cp $(TOP_NETLIST) $(TOP_SCAN_TOP)
	@cp $(TILE_NETLIST) $(TOP_SCAN_TILE)
	@$(call top_scan_sim,$(TOP_SCAN_TOP),$(TOP_SCAN_SIM_DIR)/scan.log) || \
	    { tail -n 30 $(TOP_SCAN_SIM_DIR)/scan.log; echo "failed, see $(TOP_SCAN_SIM_DIR)/scan.log"; exit 1; }
	@grep -h '^SCAN' $(TOP_SCAN_SIM_DIR)/scan.log
	@$(call top_scan_lengths,$(TOP_SCAN_SIM_DIR)/scan.log,$(TOP_SCAN_TOP)) > $(TOP_SCAN_SIM_DIR)/lengths.log || \
	    { cat $(TOP_SCAN_SIM_DIR)/lengths.log; echo "failed, see $(TOP_SCAN_SIM_DIR)/lengths.log"; exit 1; }
	@cat $(TOP_SCAN_SIM_DIR)/lengths.log

# The same bench on a copy in which one top flop skips the flop before it
# must fail, either on the shifted data or on the sum of the lengths.
top-shift-broken: $(TOP_NETLIST) $(TILE_NETLIST) $(TOP_SCAN_BENCH) $(CELL_MODELS) $(SCAN_LENGTHS) tests/scan_break.py
	@echo "top scan shift, broken chain"
	@mkdir -p $(TOP_SCAN_SIM_DIR)
	@rm -f $(TOP_SCAN_SIM_DIR)/broken.log $(TOP_SCAN_SIM_DIR)/broken_lengths.log
	@cp $(TILE_NETLIST) $(TOP_SCAN_TILE)
	@$(PYTHON) tests/scan_break.py $(TOP_NETLIST) $(TOP_SCAN_SIM_DIR)/broken.v
	@if $(call top_scan_sim,$(TOP_SCAN_SIM_DIR)/broken.v,$(TOP_SCAN_SIM_DIR)/broken.log) && \
	    $(call top_scan_lengths,$(TOP_SCAN_SIM_DIR)/broken.log,$(TOP_SCAN_SIM_DIR)/broken.v) \
	      > $(TOP_SCAN_SIM_DIR)/broken_lengths.log; then \
	    cat $(TOP_SCAN_SIM_DIR)/broken_lengths.log; \
	    echo "the broken chain passed, see $(TOP_SCAN_SIM_DIR)/broken.log"; exit 1; fi
	@grep -q '^SCAN FAIL' $(TOP_SCAN_SIM_DIR)/broken.log || \
	    grep -q '^SCAN LENGTH FAIL' $(TOP_SCAN_SIM_DIR)/broken_lengths.log 2>/dev/null || \
	    { tail -n 30 $(TOP_SCAN_SIM_DIR)/broken.log; \
	      echo "failed for another reason, see $(TOP_SCAN_SIM_DIR)/broken.log"; exit 1; }
	@grep -h '^SCAN' $(TOP_SCAN_SIM_DIR)/broken.log
	@cat $(TOP_SCAN_SIM_DIR)/broken_lengths.log 2>/dev/null || true
