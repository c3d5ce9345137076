# =============================================================================
# jdd_top_compact.toml
# Sign-off configuration of the compact top
# =============================================================================

include = ["signoff/jdd_top_compact.limits.toml", "signoff/jdd_top_compact.sources.toml"]
design  = "designs/jdd_top_compact.json"

[files]
synth = "build/top_compact/synth.v"
def   = "build/top_compact/final.def"
gds   = "build/top_compact/final.gds"

# ---- Modes -------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jdd_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jdd_top_shift.sdc"]

# ---- Port budgets -------------------------------------------------------------

# Scan chain ends in functional mode. Their pins are timed whatever scan_en
# holds, so chains 0 to 15 get half a core period, and chain 16 its pclk
# budget, as the functional constraints set them.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]

# ---- Macros ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# Both tiles are named jdd_tile, so the entry names the compact tile's views
# and its own sign-off report, which the levels check reads.
[[macro]]
name   = "jdd_tile"
lef    = "build/tile_compact/abstract/jdd_tile.lef"
gds    = "build/tile_compact/final.gds"
lib    = { slow = "build/tile_compact/abstract/jdd_tile_slow.lib", typical = "build/tile_compact/abstract/jdd_tile_typical.lib", fast = "build/tile_compact/abstract/jdd_tile_fast.lib" }
report = "build/signoff/jdd_tile_compact/report.json"

# ---- Crossings ---------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset inputs, each through a two-stage reset synchronizer"

# The APB handshake: request and acknowledge each pass a two-stage
# synchronizer in the receiving domain.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.crossing_request", "u_register_file.crossing_acknowledge"]
reason = "four-phase request and acknowledge of the APB bridge"

# Address, write flag and data are held while the request is up and taken
# into the core only on the edge that accepts the synchronized request.
[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.crossing_write", "u_apb_bridge.crossing_write_data", "u_apb_bridge.crossing_address"]
to     = ["u_register_file.command_write", "u_register_file.command_data", "u_register_file.command_address"]
reason = "held by the bridge while its request is up; loaded after the request synchronizer"

# The response is held while the acknowledge is up and taken into the bridge
# only after the synchronized acknowledge.
[[crossing]]
scheme = "qualified"
from   = ["u_register_file.crossing_read_data", "u_register_file.crossing_error"]
to     = ["u_apb_bridge.captured_read_data", "u_apb_bridge.captured_error"]
reason = "held by the register file while its acknowledge is up; loaded after the acknowledge synchronizer"

# ---- Scan --------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after the first global placement"

# ---- Power -------------------------------------------------------------------

[power]
workload = "test=workload"

# ---- Committed views ---------------------------------------------------------

# LEF and Liberty of the compact top, rebuilt by make compact-views
[[rebuilt]]
committed = "compact/views/jdd_top*"
built     = "build/compact/views/jdd_top*"
