# =============================================================================
# top.mk
# Top-level settings by stage
# =============================================================================

top.DESIGN_NAME   := jdd_top
top.RTL_FILES     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/jdd_top.json"))["files"]))')
top.SDC_FILE      ?= constraints/jdd_top_func.sdc
top.LIB_FILES      = $(SLOW_LIBS) $(SRAM_LIB) $(TILE_ABSTRACT_DIR)/jdd_tile_slow.lib
top.MACRO_LEF      = $(SRAM_LEF) $(TILE_ABSTRACT_DIR)/jdd_tile.lef
top.BLACKBOXES    := jdd_tile
top.TILE_ABSTRACT_DIR := $(TILE_ABSTRACT_DIR)
top.GDS_FILES     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                     $(BUILD)/tile/final.gds
top.LIB_FILES_slow = $(SLOW_LIBS) $(SRAM_LIB) $(TILE_ABSTRACT_DIR)/jdd_tile_slow.lib
top.LIB_FILES_fast = $(FAST_LIBS) $(SRAM_LIB) $(TILE_ABSTRACT_DIR)/jdd_tile_fast.lib

# Plain clock gates only, as in the tile: the DC gates need about 30 ps
# more enable setup.
top.DONT_USE      := ICGx*DC_ASAP7*

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Synthesis builds for 50 ps more setup uncertainty than the constraints'
# 27 ps. With the constraints' own figure, its estimate is held by the input
# of the APB request synchronizer, which it times against the edges of pclk
# (a miss of 59 ps that layout does not see), and it then builds the
# requantizer's adders and the reduction too slow for placement. From a
# margin of about 50 ps that input drops out of the estimate.
top.synth         := SYNTH_EFFORT=medium \
                     SYNTH_SETUP_UNCERTAINTY=77

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Two rows of eight tiles face the band, with 8.208 um channels (19 steps of
# 0.432 um, which keeps the tiles' M5 pins on track and their edges on the
# site grid). The band holds the SRAM row and the logic strips north and
# south of it. Its height comes from the east-west wires that cross a cut
# through an SRAM of the row, about 2,600 at the busiest SRAM on the placed
# design (pass-through, broadcast, returning sums, SRAM read and write data
# and controls), which the placed timing report counts again. Over the SRAMs
# only M6 runs east to west, at 90% of its tracks beside the straps. In the
# strips a quarter of M2 and three quarters of M4 are left by the rails and
# the cells' own wiring. The router fills 70% of what is free.
top.floorplan     := PLACE_SITE=asap7sc7p5t \
                     MACRO_PLACEMENT_TCL=flow/top_macros.tcl \
                     TILE_COLUMNS=8 \
                     TILE_CHANNEL=8.208 \
                     EDGE_MARGIN=2.16 \
                     BAND_WIRES=2600 \
                     SRAM_ROW_TRACKS=0.064:0.9 \
                     STRIP_TRACKS=0.036:0.25,0.048:0.75,0.064:0.9 \
                     BAND_ROUTE_FILL=0.7 \
                     LOGIC_STRIP_MIN=12 \
                     SRAM_CHANNEL=10.8 \
                     SRAM_GAP=1.08 \
                     SRAM_ORDER=buffer0.bank0,buffer1.bank0,buffer2.bank0,buffer0.bank1,buffer1.bank1,buffer2.bank1,weight.low,weight.high,buffer0.bank2,buffer1.bank2,buffer2.bank2,buffer0.bank3,buffer1.bank3,buffer2.bank3 \
                     X_STEP=0.432 \
                     Y_STEP=2.16

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

top.scan          := SCAN_ENABLE_PORT=scan_en \
                     TIE_LOW_CELL=TIELOx1_ASAP7_75t_L/L

# -----------------------------------------------------------------------------
# Taps and supply grid
# -----------------------------------------------------------------------------

# M5 straps cross the SRAMs' M4 stripes, M6 straps cross the tiles' M5
# supply pins, and M7 straps carry the supply pins. The M7 pitch divides the
# 40 um pitch of the chip's M8 straps, so that every feed point lies on a
# strap of its net.
top.pdn           := TAP_CELL=TAPCELL_ASAP7_75t_L \
                     TAP_DISTANCE=25 \
                     MACRO_ROWS_HALO_X=2 \
                     MACRO_ROWS_HALO_Y=2 \
                     M5_STRAP_WIDTH=0.12 \
                     M5_STRAP_SPACING=0.072 \
                     M5_STRAP_PITCH=5.376 \
                     M5_STRAP_OFFSET=1.5 \
                     M6_STRAP_WIDTH=0.288 \
                     M6_STRAP_SPACING=0.096 \
                     M6_STRAP_PITCH=8.64 \
                     M6_STRAP_OFFSET=1.5 \
                     M7_STRAP_WIDTH=0.544 \
                     M7_STRAP_SPACING=0.544 \
                     M7_STRAP_PITCH=10.0 \
                     M7_STRAP_OFFSET=2.5 \
                     V6_CUT_PITCH=0.078 \
                     TILE_GRID_HALO=0 \
                     SRAM_GRID_HALO=2

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# The pass-through bus sits at mid height on M6 on both sides, two tracks a
# bit, with the quad and RGB streams in the band just north of it on M4. The
# north pins are on M7, which crosses the north tile row. The registers of
# the west and east ports are fixed within 400 sites (21.6 um) of their pins.
# Each pass-through bit then crosses on fixed LVT BUFx12f repeaters at most
# 150 um apart, near the least delay per micron on M6 (0.40 ps/um at SS) and
# still under 0.7 ps/um on the average wire. The valid bit also enables the
# second stage's clock gate, so it has SLVT repeaters 80 um apart. Repeaters
# move at most 30 um to find a free site, which reaches a channel from any
# point of the SRAM row.
top.pins          := PIN_LAYERS=M4,M6,M7 \
                     PIN_BUS_LAYER=M6 \
                     PIN_SIDE_LAYER=M4 \
                     PIN_NORTH_LAYER=M7 \
                     PIN_BUS_STEP=2 \
                     PIN_SIDE_STEP=4 \
                     PIN_NORTH_STEP=3 \
                     PIN_GROUP_GAP=2.0 \
                     PIN_LENGTH=0.24 \
                     PIN_WEST=quad_*,pass_in_* \
                     PIN_EAST=rgb_*,pass_out_* \
                     PORT_REGISTER_SITES=400 \
                     PASS_REPEATER_CELL=BUFx12f_ASAP7_75t_L \
                     PASS_REPEATER_PITCH=150 \
                     PASS_VALID_REPEATER_CELL=BUFx12f_ASAP7_75t_SL \
                     PASS_VALID_REPEATER_PITCH=80 \
                     PASS_REPEATER_WINDOW=30

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Setup is repaired at placement, because the wires across the band need
# buffers sized for timing, where the electrical repair spaces them by length
# alone. A density of 0.45 spreads the logic at the middle of the band, where
# global routing is tightest.
top.place         := SIGNAL_LAYERS=M2-M7 \
                     CLOCK_LAYERS=M4-M7 \
                     BUFFER_PORTS=1 \
                     PLACE_DENSITY=0.45 \
                     CELL_PAD_LEFT=0 \
                     CELL_PAD_RIGHT=0 \
                     PLACE_SEED=1 \
                     PLACE_REPAIR_SETUP=1 \
                     SETUP_MARGIN=0

top.report        := SIGNAL_LAYERS=M2-M7 \
                     CLOCK_LAYERS=M4-M7 \
                     BAND_WIRE_REPORT=1

# -----------------------------------------------------------------------------
# Scan stitching
# -----------------------------------------------------------------------------

# Chain k runs through tile k and then a share of the core flops, taken in a
# ring around the band (north row west to east, south row east to west) so
# that each share lies near its tile. The pclk flops form the last chain. A
# synchronizer's second stage follows its first on the chain.
top.stitch        := SIGNAL_LAYERS=M2-M7 \
                     CLOCK_LAYERS=M4-M7 \
                     CORNERS=slow,fast \
                     SCAN_CLOCKS=clk,pclk \
                     SCAN_ENABLE_PORT=scan_en \
                     SCAN_ENABLE_FANOUT=24 \
                     TILE_MASTER=jdd_tile \
                     SYNCHRONIZER_FIRST=*_sync.stage1* \
                     SYNCHRONIZER_SECOND=*_sync.stage2* \
                     TIE_LOW_PATTERN=TIELO* \
                     PORT_BUFFER_CELL=BUFx2_ASAP7_75t_L \
                     CELL_PAD_LEFT=0 \
                     CELL_PAD_RIGHT=0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# LVT buffers, clock wires priced as M5, and skew bounded well inside the
# port registers' window around the mean arrival. The SRAMs' clocks join the
# register tree after it is built, each on the tap whose arrival puts it
# 15 ps ahead of the registers' mean, since the read paths bind. An error of
# 1 ps is priced as 2 um of wire. The hold repair may add buffers beyond the
# usual share, because every SRAM input needs about 50 ps.
top.cts           := SIGNAL_LAYERS=M2-M7 \
                     CLOCK_LAYERS=M4-M7 \
                     CORNERS=slow,fast \
                     CLOCK_RC_LAYER=M5 \
                     CTS_BUFFERS=BUFx4_ASAP7_75t_L,BUFx6f_ASAP7_75t_L,BUFx12f_ASAP7_75t_L \
                     CTS_ROOT_BUFFER=BUFx16f_ASAP7_75t_L \
                     CTS_MAX_SKEW=30 \
                     CTS_MAX_SINK_SLEW=70 \
                     SRAM_MASTER=fakeram_256x128 \
                     SRAM_CLOCK_PIN=clk \
                     SRAM_GATE_CELL=ICGx5_ASAP7_75t_L \
                     SRAM_CLOCK_CORNER=slow \
                     SRAM_CLOCK_ADVANCE=15 \
                     SRAM_ARRIVAL_WEIGHT=2 \
                     SRAM_SKEW_LIMIT=40 \
                     TILE_MASTER=jdd_tile \
                     SYNCHRONIZER_FIRST=*_sync.stage1* \
                     SYNCHRONIZER_SECOND=*_sync.stage2* \
                     CHAIN_BUFFER_PATTERNS=BUF*,INV* \
                     SETUP_MARGIN=10 \
                     HOLD_MARGIN=10 \
                     HOLD_BUFFER_PERCENT=40

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Signals on M2 to M7, clocks on M4 to M7, and nothing above M7, which
# belongs to the chip. No capacity is held back, because at 0.05 and 0.10
# the edges of the SRAM channels stayed one track over on 17 to 22 gcell
# edges. The last electrical repair with the scan enable freed is left out
# here: it rebuffered about 9,000 nets that setup repair had sized and lost
# 300 ps.
#
# Setup is repaired to 20 ps, and hold repair may not take it below that. With
# 5 ps and an unbounded hold repair, three hold buffers (123 ps at SS) sat on
# the register file's read path, which then had 4.4 ps left in flat timing.
top.groute        := SIGNAL_LAYERS=M2-M7 \
                     CLOCK_LAYERS=M4-M7 \
                     CORNERS=slow,fast \
                     LAYER_ADJUSTMENT=0.0 \
                     OVERFLOW_ALLOWED=0 \
                     SCAN_ENABLE_PORT=scan_en \
                     FREE_ENABLE_REPAIR=0 \
                     SETUP_MARGIN=20 \
                     HOLD_MARGIN=10 \
                     HOLD_SETUP_MARGIN=20

top.route         := SIGNAL_LAYERS=M2-M7 \
                     CLOCK_LAYERS=M4-M7 \
                     CORNERS=slow,fast \
                     ROUTE_SEED=0 \
                     ROUTE_VIOLATIONS_ALLOWED=0 \
                     RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

# The kit's SRAM has no layout, so its cell stays empty in the GDS.
top.final         := CORNERS=slow,fast \
                     FILL_CELLS=FILLER_ASAP7_75t_*,FILLERxp5_ASAP7_75t_* \
                     NETLIST_SKIP_CELLS=FILLER*,TAPCELL* \
                     RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

top.stream        := TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt \
                     PIN_DATATYPE=251 \
                     ALLOW_EMPTY=fakeram_*

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

top.abstract      := RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
