# ============================================================================
# fme_engine_eco1.toml : sign-off of the release 1.2 functional ECO
# ============================================================================

# The limits are those of the top. The RTL, bench and model are the
# patched copy that make eco-tree writes, and the synthesised netlist is
# that copy's, which the hand-written layout change is proved against.
include = "signoff/fme_engine.limits.toml"
design  = "build/engine_eco1/tree/designs/fme_engine.json"

[files]
synth = "build/engine_eco1/synth/fme_engine.v"
def   = "build/engine_eco1/final/fme_engine.def"
gds   = "build/engine_eco1/final/fme_engine.gds"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.1
# ----------------------------------------------------------------------------
# The netlist, its logic and four clock leaves change by design. Fill cells
# are removed only under the new cells, and the gaps left are filled again;
# the comparison leaves fill out of its counts.
[frozen]
start = "build/engine/final/fme_engine.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 60

[[goal]]
figure = "nets_rerouted"
max    = 150

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fme_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fme_engine.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fme_tile"
lef  = "build/tile/views/fme_tile.lef"
gds  = "build/tile/final/fme_tile.gds"
lib  = { slow = "build/tile/views/fme_tile.SS.lib", typical = "build/tile/views/fme_tile.TT.lib", fast = "build/tile/views/fme_tile.FF.lib" }
# The top's gate-level runs take each tile as its own final netlist
model = ["build/tile/final/fme_tile.v"]

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32 bits wide at word addresses, so the byte offset bits of an AXI4-Lite address select nothing"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# In the functional mode scan_en is 0, so no register samples a scan input,
# and the functional constraints take the links from scan_in 0 to 15 into
# the tiles out of setup (constraints/fme_engine.func.sdc, spec section 11).
# That makes these inputs asynchronous to the crossings check.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile*.scan_in"]
modes  = ["func"]
reason = "functional mode holds scan_en at 0, so no register samples scan_in: each final netlist equals the RTL at scan_en 0 (make equivalence), and no register of the RTL reads scan_in; the shift mode times these links against clk"
