# =============================================================================
# equivalence.mk
# Equivalence proofs of the placed tile and top, and of mutants
# =============================================================================

EQUIV_TOOL      := eqcheck
EQUIV_THREADS   := 4
EQUIV_WALL_S    := 1800
EQUIV_JOB       := tools/eqcheck_tile.yaml.in
SCAN_OUTPUTS    := scan_out

# The tile level that is proved: the released tile, or tile_compact or
# tile_low_power, which have the same RTL
EQUIV_LEVEL     ?= tile
EQUIV_DIR       := $(BUILD)/checks/eqcheck_$(EQUIV_LEVEL)
EQUIV_INPUTS    := $(EQUIV_DIR)/inputs

# The last placed database of the tile, with its chain stitched
EQUIV_STAGE     ?= stitch
PLACED_NETLIST  := $(BUILD)/checks/$(EQUIV_LEVEL)/$(EQUIV_STAGE).v
CANDIDATE       := $(EQUIV_INPUTS)/$(EQUIV_STAGE).v
INVERTED        := $(EQUIV_INPUTS)/$(EQUIV_STAGE)_inverted.v

.PHONY: equivalence-tile equivalence-tile-inverted

# -----------------------------------------------------------------------------
# Placed netlist
# -----------------------------------------------------------------------------

# Taps have no function and no timing view, so they stay out of the netlist.
$(PLACED_NETLIST): $(BUILD)/$(EQUIV_LEVEL)/$(EQUIV_STAGE).odb
	@mkdir -p $(@D)
	@rm -f $@
	@printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' \
	    $< '$(call setting,$(EQUIV_LEVEL),pdn,TAP_CELL)' $@ > $(@D)/write_$(EQUIV_STAGE).tcl
	@$(PNR_TOOL) -threads $(EQUIV_THREADS) -no_splash -exit $(@D)/write_$(EQUIV_STAGE).tcl \
	    $(call run_stage,$(@D)/write_$(EQUIV_STAGE).log)

# -----------------------------------------------------------------------------
# Inputs of the proof
# -----------------------------------------------------------------------------

# eqcheck refuses inputs in its working folder and paths through a link, so
# every input lies in inputs/ and the job runs in the real folder.
$(EQUIV_INPUTS)/ref.v: $($(EQUIV_LEVEL).RTL_FILES) $(SLOW_LIBS)
	@mkdir -p $(@D)
	@rm -f $@
	@$(SYNTH_TOOL) ref --top $($(EQUIV_LEVEL).DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIBS)) \
	    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --threads $(EQUIV_THREADS) \
	    --findings $(@D)/ref.findings -o $@ $($(EQUIV_LEVEL).RTL_FILES) $(call run_stage,$(EQUIV_DIR)/ref.log)
	@grep -v '^wire ' $(@D)/ref.findings | sed 's/^/reference finding: /'

$(EQUIV_INPUTS)/stages.stamp: $(BUILD)/$(EQUIV_LEVEL)/synth.v
	@mkdir -p $(@D)
	@rm -rf $(@D)/stages
	@cp -r $(BUILD)/$(EQUIV_LEVEL)/synth_stages $(@D)/stages
	@touch $@

$(CANDIDATE): $(PLACED_NETLIST) tools/netlist_copy.py
	@mkdir -p $(@D)
	@$(PYTHON) tools/netlist_copy.py --top $($(EQUIV_LEVEL).DESIGN_NAME) \
	    $(addprefix --drop-port ,$(SCAN_OUTPUTS)) $< $@

# One gate swapped for its complement, which the proof must reject
$(INVERTED): $(PLACED_NETLIST) tools/netlist_copy.py
	@mkdir -p $(@D)
	@$(PYTHON) tools/netlist_copy.py --top $($(EQUIV_LEVEL).DESIGN_NAME) \
	    $(addprefix --drop-port ,$(SCAN_OUTPUTS)) --invert-gate $< $@

# equivalence_job NAME,CANDIDATE: the job file from the template
liberty_list    = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(realpath $(SLOW_LIBS))))
equivalence_job = sed -e "s|@CANDIDATE@|$(notdir $(2))|" \
                      -e "s|@LIBERTY_FILES@|$(liberty_list)|" \
                      -e "s|@THREADS@|$(EQUIV_THREADS)|" \
                      -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
                      -e "s|@NAME@|$(1)|" \
                      $(EQUIV_JOB) > $(EQUIV_DIR)/$(1).yaml

# run_equivalence NAME,EXIT: run a job in the real folder and pass only on EXIT
run_equivalence = $(call run_equivalence_in,$(EQUIV_DIR),$(1),$(2))

# run_equivalence_in DIR,NAME,EXIT: the same in the folder DIR
run_equivalence_in = cd "$$(realpath $(1))" && \
                     start=$$(date +%s) && \
                     if $(EQUIV_TOOL) --config $(2).yaml > $(2).out 2>&1; then status=0; else status=$$?; fi && \
                     { grep -h 'Verdict' $(2).out | tail -n 1 | sed 's/^.*Verdict/Verdict/' || true; } && \
                     echo "$(2): exit $$status in $$(( $$(date +%s) - start )) s, $(3) expected" && \
                     test $$status -eq $(3)

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------

EQUIV_INPUT_FILES := $(EQUIV_JOB) $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/stages.stamp

equivalence-tile: $(EQUIV_INPUT_FILES) $(CANDIDATE)
	@$(call equivalence_job,$(EQUIV_STAGE),$(CANDIDATE))
	@$(call run_equivalence,$(EQUIV_STAGE),0)

equivalence-tile-inverted: $(EQUIV_INPUT_FILES) $(INVERTED)
	@$(call equivalence_job,$(EQUIV_STAGE)_inverted,$(INVERTED))
	@$(call run_equivalence,$(EQUIV_STAGE)_inverted,1)

# =============================================================================
# Placed top
# =============================================================================

# The compact top's last placed netlist against its RTL, with the tiles and
# the SRAMs as black boxes, whose pins are compared. The kit's SRAM model
# only declares the macro's ports for the reference. Both clocks run from
# the resets: without them eqcheck finds no relation between the registers
# of the top (exit 2, "name the reset").
#
# The control rule is off, as the job file explains: with it on, the pclk
# registers that take core data found no partner of their own, and the
# proof gave no answer after 1,800 s. The stitched compact top now passes in
# about 10 s, and a copy with one inverter made a buffer is refused in about
# 70 s (exit 1). The same job passes on the 1.0 top's stitched and routed
# netlists (EQUIV_TOP_LEVEL=top).
EQUIV_TOP_LEVEL    ?= top_compact
EQUIV_TOP_STAGE    ?= stitch
EQUIV_TOP_JOB      := tools/eqcheck_top.yaml.in
EQUIV_TOP_DIR      := $(BUILD)/checks/eqcheck_$(EQUIV_TOP_LEVEL)
EQUIV_TOP_INPUTS   := $(EQUIV_TOP_DIR)/inputs
EQUIV_TOP_BOXES    := jdd_tile fakeram_256x128
EQUIV_TOP_DECLARED  = $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
EQUIV_TOP_CLOCKS   := 'clk', 'pclk'
EQUIV_TOP_RESET    := rst_n: 0, presetn: 0
EQUIV_TOP_CYCLES   := 8
TOP_PLACED_NETLIST := $(BUILD)/checks/$(EQUIV_TOP_LEVEL)/$(EQUIV_TOP_STAGE).v
TOP_CANDIDATE      := $(EQUIV_TOP_INPUTS)/$(EQUIV_TOP_STAGE).v
TOP_INVERTED       := $(EQUIV_TOP_INPUTS)/$(EQUIV_TOP_STAGE)_inverted.v

.PHONY: equivalence-top equivalence-top-inverted

# Taps have no function, as in the tile.
$(TOP_PLACED_NETLIST): $(BUILD)/$(EQUIV_TOP_LEVEL)/$(EQUIV_TOP_STAGE).odb
	@mkdir -p $(@D)
	@rm -f $@
	@printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' \
	    $< '$(call setting,$(EQUIV_TOP_LEVEL),pdn,TAP_CELL)' $@ > $(@D)/write_$(EQUIV_TOP_STAGE).tcl
	@$(PNR_TOOL) -threads $(EQUIV_THREADS) -no_splash -exit $(@D)/write_$(EQUIV_TOP_STAGE).tcl \
	    $(call run_stage,$(@D)/write_$(EQUIV_TOP_STAGE).log)

$(EQUIV_TOP_INPUTS)/ref.v: $($(EQUIV_TOP_LEVEL).RTL_FILES) $(SLOW_LIBS)
	@mkdir -p $(@D)
	@rm -f $@
	@$(SYNTH_TOOL) ref --top $($(EQUIV_TOP_LEVEL).DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIBS)) \
	    $(addprefix --blackbox ,$(EQUIV_TOP_BOXES)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	    --threads $(EQUIV_THREADS) --findings $(@D)/ref.findings -o $@ \
	    $($(EQUIV_TOP_LEVEL).RTL_FILES) $(EQUIV_TOP_DECLARED) $(call run_stage,$(EQUIV_TOP_DIR)/ref.log)
	@grep -v '^wire ' $(@D)/ref.findings | sed 's/^/reference finding: /'

# The stages of synthesis guide the search. They name the boxes without
# declaring them, so each gets the reference's declarations, or eqcheck
# reads none of them.
$(EQUIV_TOP_INPUTS)/stages.stamp: $(BUILD)/$(EQUIV_TOP_LEVEL)/synth.v $(EQUIV_TOP_INPUTS)/ref.v
	@rm -rf $(@D)/stages
	@cp -r $(BUILD)/$(EQUIV_TOP_LEVEL)/synth_stages $(@D)/stages
	@for stage in $(@D)/stages/*.v; do cat $(@D)/ref.v.boxes >> $$stage; done
	@touch $@

$(TOP_CANDIDATE): $(TOP_PLACED_NETLIST) tools/netlist_copy.py
	@mkdir -p $(@D)
	@$(PYTHON) tools/netlist_copy.py --top $($(EQUIV_TOP_LEVEL).DESIGN_NAME) \
	    $(addprefix --drop-port ,$(SCAN_OUTPUTS)) $< $@

# One gate swapped for its complement, which the proof must reject
$(TOP_INVERTED): $(TOP_PLACED_NETLIST) tools/netlist_copy.py
	@mkdir -p $(@D)
	@$(PYTHON) tools/netlist_copy.py --top $($(EQUIV_TOP_LEVEL).DESIGN_NAME) \
	    $(addprefix --drop-port ,$(SCAN_OUTPUTS)) --invert-gate $< $@

# equivalence_top_job NAME,CANDIDATE[,WALL_S]: the top's job file from its
# template
equivalence_top_job = sed -e "s|@CANDIDATE@|$(notdir $(2))|" \
                          -e "s|@TOP@|$($(EQUIV_TOP_LEVEL).DESIGN_NAME)|" \
                          -e "s|@LIBERTY_FILES@|$(liberty_list)|" \
                          -e "s|@CLOCKS@|$(EQUIV_TOP_CLOCKS)|" \
                          -e "s|@RESET@|$(EQUIV_TOP_RESET)|" \
                          -e "s|@RESET_CYCLES@|$(EQUIV_TOP_CYCLES)|" \
                          -e "s|@THREADS@|$(EQUIV_THREADS)|" \
                          -e "s|@WALL_S@|$(or $(3),$(EQUIV_WALL_S))|" \
                          -e "s|@NAME@|$(1)|" \
                          $(EQUIV_TOP_JOB) > $(EQUIV_TOP_DIR)/$(1).yaml

EQUIV_TOP_INPUT_FILES := $(EQUIV_TOP_JOB) $(EQUIV_TOP_INPUTS)/ref.v $(EQUIV_TOP_INPUTS)/stages.stamp

equivalence-top: $(EQUIV_TOP_INPUT_FILES) $(TOP_CANDIDATE)
	@$(call equivalence_top_job,$(EQUIV_TOP_STAGE),$(TOP_CANDIDATE))
	@$(call run_equivalence_in,$(EQUIV_TOP_DIR),$(EQUIV_TOP_STAGE),0)

equivalence-top-inverted: $(EQUIV_TOP_INPUT_FILES) $(TOP_INVERTED)
	@$(call equivalence_top_job,$(EQUIV_TOP_STAGE)_inverted,$(TOP_INVERTED))
	@$(call run_equivalence_in,$(EQUIV_TOP_DIR),$(EQUIV_TOP_STAGE)_inverted,1)

# =============================================================================
# Mutant proofs
# =============================================================================

# Each case applies one patch of tests/cases/mutants to a copy of the RTL and
# proves the copy against the RTL from reset. The mutated module alone differs
# at its own ports, so every case runs in a context: the top with the
# unrelated units as black boxes, or the APB harness of that folder.
MUTANT_DIR      := $(BUILD)/mutant_proofs/equivalence
MUTANT_CASES    := tests/cases/mutants
MUTANT_JOB      := tools/eqcheck_mutant.yaml.in
MUTANT_THREADS  := 1
MUTANT_WALL_S   := 900

.PHONY: mutant-proofs mutant-proofs-broken mutant-proofs-observable

# -----------------------------------------------------------------------------
# Contexts
# -----------------------------------------------------------------------------

# Requantizer, sequencer, output streamer and activation buffers, with the
# SRAMs replaced by a stand-in that registers what each macro takes
context.datapath.top          := jdd_top
context.datapath.sources       = $(top.RTL_FILES) $(MUTANT_CASES)/sram_sample.sv $(MUTANT_CASES)/sram_port.sv
context.datapath.boxes        := jdd_tile window_shuffle tile_reduction input_packer weight_memory \
                                 register_file apb_bridge pass_through sram_port
context.datapath.clocks       := 'clk', 'pclk'
context.datapath.reset        := rst_n: 0, presetn: 0
context.datapath.reset_cycles := 8
context.datapath.constants    := constants: {scan_en: 0}
context.datapath.control_rule := control_rule: off

# Layer sequencer alone
context.sequencer.top          := jdd_top
context.sequencer.sources       = $(top.RTL_FILES)
context.sequencer.boxes        := jdd_tile window_shuffle tile_reduction input_packer weight_memory \
                                  register_file apb_bridge pass_through activation_buffer \
                                  requantizer output_streamer
context.sequencer.clocks       := 'clk', 'pclk'
context.sequencer.reset        := rst_n: 0, presetn: 0
context.sequencer.reset_cycles := 8
context.sequencer.constants    := constants: {scan_en: 0}
context.sequencer.control_rule := control_rule: off

# Bridge and register file, with pclk gated from clk at most every second edge
context.apb.top                := apb_context
context.apb.sources            := rtl/clock_gate.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv \
                                  rtl/apb_bridge.sv rtl/register_file.sv $(MUTANT_CASES)/apb_context.sv
context.apb.boxes              :=
context.apb.clocks             := 'clk'
context.apb.reset              := rst_n: 0, presetn: 0, pclk_enable: 1
context.apb.reset_cycles       := 16
context.apb.constants          :=
context.apb.control_rule       :=

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# Survivors that must be proved equal, a killed mutant of the same module for
# each, and the survivor that a test kills, which must be refused.
mutant.26.patch            := $(MUTANT_CASES)/26_requantizer_data_bit9.patch
mutant.26.context          := datapath
mutant.99.patch            := $(MUTANT_CASES)/99_register_file_command_address.patch
mutant.99.context          := apb
mutant.26_broken.patch     := $(MUTANT_CASES)/broken_requantizer_written_bit9.patch
mutant.26_broken.context   := datapath
mutant.99_broken.patch     := $(MUTANT_CASES)/broken_register_file_address_held.patch
mutant.99_broken.context   := apb
mutant.27.patch            := $(MUTANT_CASES)/27_layer_sequencer_previous_written.patch
mutant.27.context          := sequencer
mutant.27.suspect          := u_layer_sequencer.previous_written

mutant_context  = context.$(mutant.$(1).context)
mutant_setting  = $($(call mutant_context,$(1)).$(2))
mutant_rtl      = $(filter rtl/%,$(call mutant_setting,$(1),sources))
mutant_sources  = $(foreach file,$(call mutant_setting,$(1),sources),$(if $(filter rtl/%,$(file)),$(MUTANT_DIR)/$(1)/$(file),$(file)))
mutant_boxes    = $(addprefix --blackbox ,$(call mutant_setting,$(1),boxes))

# -----------------------------------------------------------------------------
# Inputs of the proofs
# -----------------------------------------------------------------------------

# The reference is the RTL as written, the candidate a gate netlist of the
# patched copy. Registers are kept one to one so that the stages guide the
# search.
$(MUTANT_DIR)/%/inputs/reference.v: $$(call mutant_setting,$$*,sources) $(SLOW_LIBS)
	@mkdir -p $(@D)
	@rm -f $@
	@$(SYNTH_TOOL) ref --top $(call mutant_setting,$*,top) $(addprefix --lib ,$(SLOW_LIBS)) \
	    $(call mutant_boxes,$*) --ignore-assertions --threads 2 \
	    --findings $(@D)/reference.findings -o $@ $(call mutant_setting,$*,sources) \
	    $(call run_stage,$(MUTANT_DIR)/$*/reference.log)

$(MUTANT_DIR)/%/patched.stamp: $$(mutant.$$*.patch) $$(call mutant_rtl,$$*)
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)
	@cp --parents $(call mutant_rtl,$*) $(@D)/
	@patch --batch --forward --silent -p1 -d $(@D) < $(mutant.$*.patch)
	@touch $@

$(MUTANT_DIR)/%/inputs/mutant.v: $(MUTANT_DIR)/%/patched.stamp $$(call mutant_setting,$$*,sources) $(SLOW_LIBS)
	@mkdir -p $(@D)
	@rm -rf $@ $(@D)/stages
	@$(SYNTH_TOOL) --top $(call mutant_setting,$*,top) $(addprefix --lib ,$(SLOW_LIBS)) \
	    $(call mutant_boxes,$*) --ignore-assertions --threads 2 --same-polarity \
	    --registers keep --keep-power-up --stages $(@D)/stages -o $@ $(call mutant_sources,$*) \
	    $(call run_stage,$(MUTANT_DIR)/$*/mutant.log)

$(MUTANT_DIR)/%/job.yaml: $(MUTANT_JOB) $(MUTANT_DIR)/%/inputs/reference.v $(MUTANT_DIR)/%/inputs/mutant.v
	@sed -e "s|@TOP@|$(call mutant_setting,$*,top)|" \
	     -e "s|@LIBERTY_FILES@|$(liberty_list)|" \
	     -e "s|@CLOCKS@|$(call mutant_setting,$*,clocks)|" \
	     -e "s|@RESET@|$(call mutant_setting,$*,reset)|" \
	     -e "s|@RESET_CYCLES@|$(call mutant_setting,$*,reset_cycles)|" \
	     -e "s|@CONSTANTS@|$(call mutant_setting,$*,constants)|" \
	     -e "s|@CONTROL_RULE@|$(call mutant_setting,$*,control_rule)|" \
	     -e "s|@THREADS@|$(MUTANT_THREADS)|" \
	     -e "s|@WALL_S@|$(MUTANT_WALL_S)|" \
	     $(MUTANT_JOB) > $@

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------

# run_mutant NAME,EXIT: run a case's job in its real folder and pass only on
# EXIT, after showing the verdict and, for a difference, where it was found
run_mutant      = cd "$$(realpath $(MUTANT_DIR)/$(1))" && \
                  rm -f job.out job.json job.log job.vcd && \
                  start=$$(date +%s) && \
                  if $(EQUIV_TOOL) --config job.yaml > job.out 2>&1; then status=0; else status=$$?; fi && \
                  { grep -h -o '"why":"[^"]*"' job.json | sed 's/^"why":/mutant $(1): /' || true; } && \
                  { grep -h 'Verdict' job.out | tail -n 1 | sed 's/^.*Verdict/Verdict/' || true; } && \
                  echo "mutant $(1): exit $$status in $$(( $$(date +%s) - start )) s, $(2) expected" && \
                  test $$status -eq $(2)

# A refused case must show where the designs part, and 27 must name its
# mutated register
difference_shown = grep -q 'Found difference for PO' $(MUTANT_DIR)/$(1)/job.out || \
                   { echo "mutant $(1): refused, but no differing point is shown"; exit 1; }
suspect_named    = grep -q '$(mutant.$(1).suspect)' $(MUTANT_DIR)/$(1)/job.out || \
                   { echo "mutant $(1): refused, but $(mutant.$(1).suspect) is no suspect"; exit 1; }

MUTANT_PROVED   := 99 26
MUTANT_BROKEN   := 99_broken 26_broken

mutant-proofs: $(foreach name,$(MUTANT_PROVED),$(MUTANT_DIR)/$(name)/job.yaml)
	@failed=0; \
	$(foreach name,$(MUTANT_PROVED),( $(call run_mutant,$(name),0) ) || failed=1; ) \
	test $$failed -eq 0 || { echo 'mutant proofs: FAIL'; exit 1; }; \
	echo 'mutant proofs: PASS'

mutant-proofs-broken: $(foreach name,$(MUTANT_BROKEN),$(MUTANT_DIR)/$(name)/job.yaml)
	@$(foreach name,$(MUTANT_BROKEN),( $(call run_mutant,$(name),1) ) && $(call difference_shown,$(name)) && ) true
	@echo 'mutant proofs, broken cases: refused as they must be'

mutant-proofs-observable: $(MUTANT_DIR)/27/job.yaml
	@( $(call run_mutant,27,1) ) && $(call difference_shown,27) && $(call suspect_named,27)
	@echo 'mutant 27: refused, a test has to kill it'
