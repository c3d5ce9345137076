# =============================================================================
# scan.mk
# Scan chain order and shift simulation of both levels
# =============================================================================

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# The clock tree stage regroups every chain by clock leaf after stitching,
# so the order is read from its database. The later stages add buffers
# only, which the shift simulation of the final netlists confirms.
SCAN_ORDER_DIR   := $(BUILD)/scan_order
SCAN_ORDER_STAGE ?= cts
SCAN_ORDER_TCL   := flow/scan_order.tcl
SCAN_ORDER       := tests/scan_order.py
TILE_ORDER       := $(SCAN_ORDER_DIR)/tile.order
TOP_ORDER        := $(SCAN_ORDER_DIR)/top.order

# Blocks on each level's chains, as MASTER=ORDER
order_blocks.tile :=
order_blocks.top  := jdd_tile=$(TILE_ORDER)

# The databases are read as they stand, because their own rules can start
# layout stages. Their content is hashed into the stamp instead.
$(SCAN_ORDER_DIR)/%.stamp: $(SCAN_ORDER_TCL) flow/checks.tcl FORCE
	@mkdir -p $(@D); new=$@.new.$$$$; \
	{ sha256sum $(BUILD)/$*/$(SCAN_ORDER_STAGE).odb $(filter-out FORCE,$^); \
	  echo '$(PNR_VERSION) $(SCAN_ORDER_STAGE) $(order_blocks.$*)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

$(SCAN_ORDER_DIR)/%.order: $(SCAN_ORDER_DIR)/%.stamp $$(foreach block,$$(order_blocks.$$*),$$(lastword $$(subst =, ,$$(block))))
	@echo "$* scan order from $(SCAN_ORDER_STAGE).odb"
	@rm -f $@
	@env $(call layout_env,$*) \
	    INPUT_DB=$(BUILD)/$*/$(SCAN_ORDER_STAGE).odb \
	    SCAN_IN_BASE=scan_in \
	    SCAN_OUT_BASE=scan_out \
	    BLOCK_ORDERS='$(order_blocks.$*)' \
	    ORDER_FILE=$@ \
	    $(PNR_RUN) $(SCAN_ORDER_TCL) $(call run_stage,$(@D)/$*.log)
	@grep -h '^Scan order: [0-9]' $(@D)/$*.log

.PHONY: scan-order

scan-order: $(TILE_ORDER) $(TOP_ORDER)

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The kit ships cell models of one flavour only. Copies for each flavour are
# made by name in the run folder.
SCAN_SIM_DIR     := $(BUILD)/tile/scan_sim
CELL_MODEL_DIR   := $(PLATFORM_DIR)/verilog/stdcell
CELL_GROUPS      := AO INVBUF OA SEQ SIMPLE
CELL_MODELS      := $(foreach vt,L R SL,$(foreach group,$(CELL_GROUPS),$(SCAN_SIM_DIR)/cells_$(group)_$(vt).v))

$(SCAN_SIM_DIR)/cells_%.v:
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(word 2,$(subst _, ,$*))/g' \
	    $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_$(word 1,$(subst _, ,$*))_RVT_TT_*.v) > $@

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Each run loads every chain in several rounds, holds the clocks and reads
# every scan flop by its name against the order, then shifts out. The
# learned length and polarity of each chain and the shifted stream are
# compared with the order too. The runs work on copies of the netlists, so
# that a rebuild during a run can't mix two versions, and the netlists are
# taken as they stand, so that no target here starts a layout stage.
SCAN_BENCH       := tb/jdd_tile_scan_tb.sv
TILE_NETLIST     := $(BUILD)/tile/final.v

TOP_SCAN_SIM_DIR := $(BUILD)/top/scan_sim
TOP_SCAN_BENCH   := tb/jdd_top_scan_tb.sv tb/fakeram_256x128.sv
TOP_NETLIST      := $(BUILD)/top/final.v
TOP_SCAN_TILE    := $(TOP_SCAN_SIM_DIR)/tile.v
SCAN_LENGTHS     := tests/scan_lengths.py
SCAN_BREAK       := tests/scan_break.py

SCAN_INPUTS      := $(CELL_MODELS) $(TILE_ORDER) $(SCAN_ORDER) $(SCAN_LENGTHS)

# scan_count NETLIST: scan flops of a netlist, which bound a chain's length
scan_count        = $$(grep -c '^ *SDF' $(1))

# tile_scan_sim NETLIST,NAME: the order files for the netlist, the run and
# the lengths, all into NAME.log
tile_scan_sim     = $(PYTHON) $(SCAN_ORDER) bench $(TILE_ORDER) \
                      --netlist $(1) --module jdd_tile --scope jdd_tile_scan_tb.dut \
                      --sv $(SCAN_SIM_DIR)/$(2)_order.sv --names $(SCAN_SIM_DIR)/$(2)_names.txt \
                      > $(SCAN_SIM_DIR)/$(2).log 2>&1 && \
                    $(SIM_RUN) --top jdd_tile_scan_tb $(CELL_MODELS) $(1) $(SCAN_SIM_DIR)/$(2)_order.sv $(SCAN_BENCH) \
                      +max_length=$(call scan_count,$(1)) +names=$(SCAN_SIM_DIR)/$(2)_names.txt \
                      >> $(SCAN_SIM_DIR)/$(2).log 2>&1 && \
                    $(PYTHON) $(SCAN_LENGTHS) $(SCAN_SIM_DIR)/$(2).log $(TILE_ORDER) $(1) --module jdd_tile \
                      >> $(SCAN_SIM_DIR)/$(2).log 2>&1

# top_scan_sim NETLIST,NAME: the same for the top, whose longest possible
# chain holds one tile's flops and all of the top's
top_scan_sim      = $(PYTHON) $(SCAN_ORDER) bench $(TOP_ORDER) \
                      --netlist $(1) --module jdd_top --scope jdd_top_scan_tb.dut \
                      --block jdd_tile=$(TILE_ORDER)=$(TOP_SCAN_TILE) \
                      --sv $(TOP_SCAN_SIM_DIR)/$(2)_order.sv --names $(TOP_SCAN_SIM_DIR)/$(2)_names.txt \
                      > $(TOP_SCAN_SIM_DIR)/$(2).log 2>&1 && \
                    $(SIM_RUN) --top jdd_top_scan_tb $(CELL_MODELS) $(TOP_SCAN_TILE) $(1) \
                      $(TOP_SCAN_SIM_DIR)/$(2)_order.sv $(TOP_SCAN_BENCH) \
                      +max_length=$$(( $(call scan_count,$(TOP_SCAN_TILE)) + $(call scan_count,$(1)) )) \
                      +names=$(TOP_SCAN_SIM_DIR)/$(2)_names.txt \
                      >> $(TOP_SCAN_SIM_DIR)/$(2).log 2>&1 && \
                    $(PYTHON) $(SCAN_LENGTHS) $(TOP_SCAN_SIM_DIR)/$(2).log $(TOP_ORDER) $(1) --module jdd_top \
                      --block jdd_tile=$(TILE_ORDER)=$(TOP_SCAN_TILE) \
                      >> $(TOP_SCAN_SIM_DIR)/$(2).log 2>&1

# scan_pass SIM,DIR,NAME: a run that must pass
scan_pass         = $(call $(1),$(2)/$(3).v,$(3)) || \
                      { grep -h -e '^SCAN' -e 'FAIL' -e 'rror' $(2)/$(3).log | tail -n 30; \
                        echo "failed, see $(2)/$(3).log"; exit 1; }; \
                    grep -h '^SCAN' $(2)/$(3).log

# scan_fault SIM,DIR,NAME: a run on a broken copy, which must fail with
# every failure that the copy's expectation file names and no other
scan_fault        = if $(call $(1),$(2)/$(3).v,$(3)); then \
                      echo "the $(3) chain passed, see $(2)/$(3).log"; exit 1; fi; \
                    $(PYTHON) $(SCAN_ORDER) expect $(2)/$(3).expect $(2)/$(3).log > $(2)/$(3)_expect.log || \
                      { tail -n 30 $(2)/$(3).log; cat $(2)/$(3)_expect.log; \
                        echo "failed for another reason, see $(2)/$(3).log"; exit 1; }; \
                    grep -h '^SCAN FAIL chain [0-9]* position' $(2)/$(3).log | head -n 4; \
                    grep -h '^SCAN FAIL' $(2)/$(3).log | grep -v ' position '; \
                    cat $(2)/$(3)_expect.log

# Faults of the broken copies: a flop that skips the one before it, two
# flops of one chain in each other's place, and a top flop moved from
# chain 3 to chain 4. The positions are those of top flops, after the tile.
TILE_SWAP        := 0:500:900
TOP_SWAP         := 3:2000:2100
TOP_MOVE         := 3:2000:4:2050

# -----------------------------------------------------------------------------
# Tile targets
# -----------------------------------------------------------------------------

.PHONY: tile-shift tile-shift-broken tile-shift-swapped

tile-shift: $(TILE_NETLIST) $(SCAN_BENCH) $(SCAN_INPUTS)
	@echo "tile scan shift and order"
	@mkdir -p $(SCAN_SIM_DIR)
	@cp $(TILE_NETLIST) $(SCAN_SIM_DIR)/scan.v
	@$(call scan_pass,tile_scan_sim,$(SCAN_SIM_DIR),scan)

tile-shift-broken: $(TILE_NETLIST) $(SCAN_BENCH) $(SCAN_INPUTS) $(SCAN_BREAK)
	@echo "tile scan shift, chain that skips a flop"
	@mkdir -p $(SCAN_SIM_DIR)
	@$(PYTHON) $(SCAN_BREAK) $(TILE_NETLIST) $(SCAN_SIM_DIR)/broken.v \
	    --order $(TILE_ORDER) --expect $(SCAN_SIM_DIR)/broken.expect
	@$(call scan_fault,tile_scan_sim,$(SCAN_SIM_DIR),broken)

tile-shift-swapped: $(TILE_NETLIST) $(SCAN_BENCH) $(SCAN_INPUTS) $(SCAN_BREAK)
	@echo "tile scan shift, two flops swapped"
	@mkdir -p $(SCAN_SIM_DIR)
	@$(PYTHON) $(SCAN_BREAK) $(TILE_NETLIST) $(SCAN_SIM_DIR)/swapped.v \
	    --order $(TILE_ORDER) --expect $(SCAN_SIM_DIR)/swapped.expect --swap $(TILE_SWAP)
	@$(call scan_fault,tile_scan_sim,$(SCAN_SIM_DIR),swapped)

# -----------------------------------------------------------------------------
# Top targets
# -----------------------------------------------------------------------------

.PHONY: top-shift top-shift-broken top-shift-swapped top-shift-moved

TOP_SCAN_INPUTS  := $(TOP_NETLIST) $(TILE_NETLIST) $(TOP_SCAN_BENCH) $(SCAN_INPUTS) $(TOP_ORDER)

# copy_tile_netlist: the tile netlist into the run folder
copy_tile_netlist = mkdir -p $(TOP_SCAN_SIM_DIR) && cp $(TILE_NETLIST) $(TOP_SCAN_TILE)

top-shift: $(TOP_SCAN_INPUTS)
	@echo "top scan shift and order"
	@$(copy_tile_netlist)
	@cp $(TOP_NETLIST) $(TOP_SCAN_SIM_DIR)/scan.v
	@$(call scan_pass,top_scan_sim,$(TOP_SCAN_SIM_DIR),scan)

top-shift-broken: $(TOP_SCAN_INPUTS) $(SCAN_BREAK)
	@echo "top scan shift, chain that skips a flop"
	@$(copy_tile_netlist)
	@$(PYTHON) $(SCAN_BREAK) $(TOP_NETLIST) $(TOP_SCAN_SIM_DIR)/broken.v \
	    --order $(TOP_ORDER) --expect $(TOP_SCAN_SIM_DIR)/broken.expect
	@$(call scan_fault,top_scan_sim,$(TOP_SCAN_SIM_DIR),broken)

top-shift-swapped: $(TOP_SCAN_INPUTS) $(SCAN_BREAK)
	@echo "top scan shift, two flops swapped"
	@$(copy_tile_netlist)
	@$(PYTHON) $(SCAN_BREAK) $(TOP_NETLIST) $(TOP_SCAN_SIM_DIR)/swapped.v \
	    --order $(TOP_ORDER) --expect $(TOP_SCAN_SIM_DIR)/swapped.expect --swap $(TOP_SWAP)
	@$(call scan_fault,top_scan_sim,$(TOP_SCAN_SIM_DIR),swapped)

top-shift-moved: $(TOP_SCAN_INPUTS) $(SCAN_BREAK)
	@echo "top scan shift, flop moved to another chain"
	@$(copy_tile_netlist)
	@$(PYTHON) $(SCAN_BREAK) $(TOP_NETLIST) $(TOP_SCAN_SIM_DIR)/moved.v \
	    --order $(TOP_ORDER) --expect $(TOP_SCAN_SIM_DIR)/moved.expect --move $(TOP_MOVE)
	@$(call scan_fault,top_scan_sim,$(TOP_SCAN_SIM_DIR),moved)
