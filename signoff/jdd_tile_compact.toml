# =============================================================================
# jdd_tile_compact.toml
# Sign-off configuration of the compact tile
# =============================================================================

include = "signoff/jdd_tile_compact.limits.toml"
design  = "designs/jdd_tile_compact.json"

[files]
synth = "build/tile_compact/synth.v"
def   = "build/tile_compact/final.def"
gds   = "build/tile_compact/final.gds"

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
files    = ["build/compact/src/tb/jdd_tile_tb.sv"]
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

# The compact tile's LEF, rebuilt by make compact-views
[[rebuilt]]
committed = "compact/views/jdd_tile.lef"
built     = "build/compact/views/jdd_tile.lef"
