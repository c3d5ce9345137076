# =============================================================================
# jdd_top_eco.toml
# Sign-off configuration of the release 1.1 top
# =============================================================================

include = ["signoff/jdd_top.limits.toml", "signoff/jdd_top.sources.toml"]
design  = "designs/jdd_top_eco.json"

[files]
synth = "build/eco/synth.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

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

[[macro]]
name = "jdd_tile"
lef  = "build/tile/abstract/jdd_tile.lef"
gds  = "build/tile/final.gds"
lib  = { slow = "build/tile/abstract/jdd_tile_slow.lib", typical = "build/tile/abstract/jdd_tile_typical.lib", fast = "build/tile/abstract/jdd_tile_fast.lib" }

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

# LEF and Liberty of the ECO top, rebuilt by make eco-views
[[rebuilt]]
committed = "eco/views/jdd_top*"
built     = "build/eco/views/jdd_top*"

# ---- Frozen layout -----------------------------------------------------------

# The ECO starts from the released routed top and leaves its ports, pins,
# outline, clock tree and placement as they were. The exceptions are set from
# the ECO run's report (cells_added, replaced and nets rerouted).
[frozen]
start  = "build/top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The five released cells that the ECO replaces are the old next-state
# gates of the sequencer's changed registers and of fill_write, left without
# loads (build/eco/eco_report.json lists them). The cells that it adds, all
# named eco_*, change no frozen item and need no entry.
except = [
  "_29202_", "_29220_", "_31566_", "_31568_", "_31569_",
]
reason = "release 1.1 ECO: new next-state logic of quad_ready, fill_write, state_of and fill_select, with the gates and buffers that it replaces"

# ---- ECO size ----------------------------------------------------------------

# No released cell moves. The bounds on added cells and rerouted nets are
# the ECO's own estimate: 26 gates of the new next-state logic, at most one
# isolation buffer for each released net that gains a far load, and a few
# buffers of timing repair. The nets are the new ones and every released net
# whose pins change. Both bounds were set after a trial route (runs/eco.rst).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 40

[[goal]]
figure = "nets_rerouted"
max    = 100
