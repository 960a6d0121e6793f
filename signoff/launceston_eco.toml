# ==============================================================================
# launceston_eco.toml
# Sign-off configuration of release 1.2, the white-level ECO
# ==============================================================================

include = ["signoff/launceston.limits.toml", "signoff/launceston.feeds.toml"]
design  = "eco/design.json"

# ------------------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------------------
[files]
synth = "build/eco/synth/launceston.v"
def   = "build/eco/pnr/launceston.final.def"
gds   = "build/eco/pnr/launceston.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/launceston_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/launceston_shift.sdc"]

# ------------------------------------------------------------------------------
# Line-buffer SRAM
# ------------------------------------------------------------------------------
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
[[timing.port]]
name      = ["scan_in"]
modes     = ["func"]
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.270]

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------
# The ECO starts from release 1.1's routed layout. The WHITE registers are
# new sinks of existing clock leaves. The inverters that drove the clipped
# stage's data pins alone, and the scan repeaters that carried a moved flop's
# output to its old successor alone, drive nothing after the edits and are
# removed. No start cell moves or changes its master.
[frozen]
start  = "build/pnr/launceston.final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "configuration.shadow_white*", "configuration.active_white*",
    "output_port._516_", "output_port._517_", "output_port._518_", "output_port._519_", "output_port._520_",
    "output_port._521_", "output_port._522_", "output_port._523_", "output_port._524_", "output_port._525_",
    "output_port._526_", "output_port._527_", "output_port._528_", "output_port._529_", "output_port._530_",
    "output_port._531_", "output_port._532_", "output_port._533_", "output_port._534_", "output_port._535_",
    "output_port._536_", "output_port._537_", "output_port._538_", "output_port._539_", "output_port._540_",
    "output_port._541_", "output_port._542_", "output_port._543_", "output_port._544_", "output_port._545_",
    "output_port._546_", "output_port._547_", "output_port._548_", "output_port._549_", "output_port._550_",
    "output_port._551_", "output_port._552_", "output_port._553_", "output_port._554_", "output_port._555_",
    "hold_mend29531", "hold17982", "hold18170", "hold19094", "hold24824", "hold28822", "hold30762",
    "hold33249", "rebuffer16023", "hold39899", "hold30677"
]
reason = "the ECO adds the WHITE registers on existing clock leaves and removes the cells that its edits leave unloaded"

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------
# The patched synthesis gives 195 cells to copy, 20 registers and 175 logic
# cells, so three cells for each allows two repair, hold or tap buffers
# apiece. The router also moves neighbours and clock trunks of every touched
# net: a trial ECO routed 2,489 nets again, and the bound keeps 25% above it.
# No start cell moves or changes its master.
[[goal]]
figure = "cells_added"
max    = 585

[[goal]]
figure = "nets_rerouted"
max    = 3100

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Release 1.2's abstract, timing views and pin order in views/release_1_2 are
# copies of those that make eco-views writes to build/eco/views.
[[rebuilt]]
committed = "views/release_1_2/launceston.lef"
built     = "build/eco/views/launceston.lef"

[[rebuilt]]
committed = "views/release_1_2/launceston_*.lib"
built     = "build/eco/views/launceston_*.lib"

[[rebuilt]]
committed = "views/release_1_2/launceston_pd_pin_order.csv"
built     = "build/eco/views/launceston_pd_pin_order.csv"
