# =============================================================================
# jdd_top_low_power.toml
# Sign-off configuration of the low-power top
# =============================================================================

include = ["signoff/jdd_top_low_power.limits.toml", "signoff/jdd_top_low_power.sources.toml"]
design  = "designs/jdd_top_low_power.json"

[files]
synth = "build/top_low_power/synth.v"
def   = "build/top_low_power/final.def"
gds   = "build/top_low_power/final.gds"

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

# Every tile is named jdd_tile, so the entry names the low-power tile's
# views and its own sign-off report, which the levels check reads.
[[macro]]
name   = "jdd_tile"
lef    = "build/tile_low_power/abstract/jdd_tile.lef"
gds    = "build/tile_low_power/final.gds"
lib    = { slow = "build/tile_low_power/abstract/jdd_tile_slow.lib", typical = "build/tile_low_power/abstract/jdd_tile_typical.lib", fast = "build/tile_low_power/abstract/jdd_tile_fast.lib" }
report = "build/signoff/jdd_tile_low_power/report.json"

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

# ---- Read rule ---------------------------------------------------------------

# The locked bench with the read-rule assertions bound into the gated units.
# Sign-off takes no bind in the main bench's files, so they run here, in
# the coverage and mutant checks, and in make read-rule.
[[extra_bench]]
top      = "jdd_top_tb"
files    = ["build/low_power/src/tb/jdd_top_tb.sv", "tests/low_power/read_rule_check.sv"]
plusargs = ["+test=workload", "+test=end_of_stream,reset_apb,reset_core +seed=3"]

# ---- Power -------------------------------------------------------------------

[power]
workload = "test=workload"

# ---- Committed views ---------------------------------------------------------

# LEF and Liberty of the low-power top, rebuilt by make low-power-views
[[rebuilt]]
committed = "low_power/views/jdd_top*"
built     = "build/low_power/views/jdd_top*"

# ---- Frozen outline ----------------------------------------------------------

# The top of release 2.0, which make rebuilds
[frozen]
start  = "build/top_compact/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the chip takes release 2.1 in place of release 2.0 and needs the 2.0 top's ports, pin shapes, pin order and outline"
