# ============================================================================
# vsq_eco2.toml
# Sign-off configuration of ECO 2 at 850 MHz
# ============================================================================

include = ["signoff/vsq.limits.toml", "signoff/vsq.bumps.toml", "signoff/vsq_common.toml"]
design  = "build/eco2/src/design.json"

# The patched copy of the RTL and bench, and the ECO's build folder
[vars]
flow = "build/eco2"

[files]
synth = "$flow/vsq/synth/vsq.v"
def   = "$flow/vsq/final.def"
gds   = "$flow/vsq/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/vsq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsq_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/vsq_mbist.sdc"]

# ============================================================================
# Frozen layout
# ============================================================================

# ECO 2 reconnects spare cells of the routed base layout in metal and via
# layers alone, so every cell of the base keeps its master and place.
[frozen]
start  = "build/flow/vsq/final.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "metal-only change of function on the base layout's spare cells"

# ============================================================================
# Hand-off views
# ============================================================================

[[rebuilt]]
committed = "views/eco2/vsq.lef"
built     = "$flow/vsq/views/vsq.lef"

[[rebuilt]]
committed = "views/eco2/vsq_slow.lib"
built     = "$flow/vsq/views/vsq_slow.lib"

[[rebuilt]]
committed = "views/eco2/vsq_fast.lib"
built     = "$flow/vsq/views/vsq_fast.lib"

# ============================================================================
# Goals of ECO 2
# ============================================================================

# The base layout's power and area goals, and no cell added, removed,
# moved or resized
[[goal]]
figure = "power_mw"
max    = 57.5

[[goal]]
figure = "cell_area_um2"
max    = 8525

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 60
