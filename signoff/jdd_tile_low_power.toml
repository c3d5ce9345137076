# =============================================================================
# jdd_tile_low_power.toml
# Sign-off configuration of the low-power tile
# =============================================================================

include = "signoff/jdd_tile_low_power.limits.toml"
design  = "designs/jdd_tile_low_power.json"

[files]
synth = "build/tile_low_power/synth.v"
def   = "build/tile_low_power/final.def"
gds   = "build/tile_low_power/final.gds"

# ---- Modes -------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jdd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jdd_tile_shift.sdc"]

# ---- Macros ------------------------------------------------------------------

# The tile holds no SRAM, but its bench is the top's, which gives the tile
# its activity and whose RTL holds the SRAMs. Without this entry sign-off has
# no model for them, and the bench and power checks fail on wrong data.
[[macro]]
name = "fakeram_256x128"

# ---- Scan --------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the chain is stitched by location after the first global placement"

# ---- Benches -----------------------------------------------------------------

[[extra_bench]]
top      = "jdd_tile_tb"
files    = ["build/low_power/src/tb/jdd_tile_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=extremes", "+test=hold +seed=2"]

# ---- Port budgets ------------------------------------------------------------

# Broadcast in and partial sums out, against the band registers. The split of
# the cycle is derived in the specification's tile budget section.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Scan shift against the tester
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# ---- Committed views ---------------------------------------------------------

# The low-power tile's LEF, rebuilt by make low-power-views
[[rebuilt]]
committed = "low_power/views/jdd_tile.lef"
built     = "build/low_power/views/jdd_tile.lef"

# ---- Frozen outline ----------------------------------------------------------

[frozen]
start  = "build/tile_compact/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the top of release 2.1 places this tile in the slots of the 2.0 tile, which needs its ports, pin shapes, pin order and outline"
