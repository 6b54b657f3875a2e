# ============================================================================
# vsq_eco1.toml
# Sign-off configuration of ECO 1 on release 1.0
# ============================================================================

include = ["signoff/vsq.limits.toml", "signoff/vsq.bumps.toml", "signoff/vsq_common.toml"]
design  = "build/eco1/src/design.json"

# The patched copy of the RTL and bench, and the ECO's build folder
[vars]
flow = "build/eco1"

[files]
synth = "$flow/vsq/synth/vsq.v"
def   = "$flow/vsq/final.def"
gds   = "$flow/vsq/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# The ECO starts from the routed release 1.0 layout and may only add its
# gates in free sites, where fill cells are taken out.
[frozen]
start  = "build/flow/vsq/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ============================================================================
# ECO targets
# ============================================================================

# At most 20 cells in and out, no cell moved, and only the nets of the
# changed registers and their reset logic drawn again
[[goal]]
figure = "cells_added"
max    = 20

[[goal]]
figure = "cells_removed"
max    = 20

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 20

# ============================================================================
# Hand-off views
# ============================================================================

# The ECO's abstract and timing models are kept beside those of release 1.0.
[[rebuilt]]
committed = "views/eco1/vsq.lef"
built     = "$flow/vsq/views/vsq.lef"

[[rebuilt]]
committed = "views/eco1/vsq_slow.lib"
built     = "$flow/vsq/views/vsq_slow.lib"

[[rebuilt]]
committed = "views/eco1/vsq_fast.lib"
built     = "$flow/vsq/views/vsq_fast.lib"
