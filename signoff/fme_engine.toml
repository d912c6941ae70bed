# ============================================================================
# fme_engine.toml : sign-off configuration of the engine top level
# ============================================================================

include = "signoff/fme_engine.limits.toml"
design  = "designs/fme_engine.json"

[files]
synth = "build/engine/synth/fme_engine.v"
def   = "build/engine/final/fme_engine.def"
gds   = "build/engine/final/fme_engine.gds"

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
