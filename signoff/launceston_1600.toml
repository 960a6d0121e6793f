# ==============================================================================
# launceston_1600.toml
# Sign-off configuration of the launceston block at the 1.6 GHz grade
# ==============================================================================

include = ["signoff/launceston_1600.limits.toml", "signoff/launceston.feeds.toml"]
design  = "design_1600.json"

# ------------------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------------------
# The layout is the routed design after the ECO, with its GDS.
[files]
synth = "build/synth/launceston.v"
def   = "build/pnr/launceston.final.def"
gds   = "build/pnr/launceston.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/launceston_1600_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/launceston_shift.sdc"]

# ------------------------------------------------------------------------------
# Line-buffer SRAM
# ------------------------------------------------------------------------------
# The project's own model returns X outside the cycle after a read and overwrites on a write.
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------------
# The scan ports stand on the north edge with the pixel input and carry its budgets.
[[timing.port]]
name      = ["scan_in"]
modes     = ["func"]
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.270]

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The release's abstract, timing views and pin order in views/ are copies of
# those that make views writes to build/views.
[[rebuilt]]
committed = "views/launceston.lef"
built     = "build/views/launceston.lef"

[[rebuilt]]
committed = "views/launceston_*.lib"
built     = "build/views/launceston_*.lib"

[[rebuilt]]
committed = "views/launceston_pd_pin_order.csv"
built     = "build/views/launceston_pd_pin_order.csv"
