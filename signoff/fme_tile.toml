# ============================================================================
# fme_tile.toml : sign-off configuration of the contraction tile
# ============================================================================

include = "signoff/fme_tile.limits.toml"
design  = "designs/fme_tile.json"

[files]
synth = "build/tile/synth/fme_tile.v"
def   = "build/tile/final/fme_tile.def"
gds   = "build/tile/final/fme_tile.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fme_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fme_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The tile's activity comes from the engine's bench, which holds the top's
# SRAMs. The tile itself holds no macro.
[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top keeps a register at each end of every path across the tile's edge.
# The maximum delays are what the top takes of the cycle at SS with 20 ps for
# the drift of its tree, 330 ps where it takes less, and the minimum input
# delays what it delivers at FF less 8 ps (specification 10.2).
[[timing.port]]
name      = ["*"]
modes     = ["func", "shift"]
input_ns  = [0.017, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["rst_n"]
modes     = ["func", "shift"]
input_ns  = [0.015, 0.330]

[[timing.port]]
name      = ["op_*"]
modes     = ["func", "shift"]
input_ns  = [0.012, 0.435]

[[timing.port]]
name      = ["bc_*"]
modes     = ["func", "shift"]
input_ns  = [0.010, 0.445]

[[timing.port]]
name      = ["wb_*"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.450]
load_ff   = 13

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func", "shift"]
input_ns  = [0.008, 0.330]

[[timing.port]]
name      = ["scan_en"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.330]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
