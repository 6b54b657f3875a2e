# ============================================================================
# vsq_1ghz.toml
# Sign-off configuration of the VSQ block at 1 GHz
# ============================================================================

include = ["signoff/vsq_1ghz.limits.toml", "signoff/vsq.bumps.toml", "signoff/vsq_common.toml"]
design  = "build/grade/design_1ghz.json"

# The build folder of the block; another layout is judged with
# -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/vsq/synth/vsq.v"
def   = "$flow/vsq/final.def"
gds   = "$flow/vsq/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/vsq_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsq_1ghz_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/vsq_1ghz_mbist.sdc"]

# ============================================================================
# Hand-off views
# ============================================================================

# The abstract and both timing models are kept in views/ for integration,
# and must equal the ones that make views writes from this layout.
[[rebuilt]]
committed = "views/vsq.lef"
built     = "$flow/vsq/views/vsq.lef"

[[rebuilt]]
committed = "views/vsq_1ghz_slow.lib"
built     = "$flow/vsq/views/vsq_1ghz_slow.lib"

[[rebuilt]]
committed = "views/vsq_1ghz_fast.lib"
built     = "$flow/vsq/views/vsq_1ghz_fast.lib"


# ============================================================================
# Goals of release 2.3
# ============================================================================

# Release 2.2's goals: release 2.1's power and area goals, with the spare
# cells' budget of 125 um2 added to the area, and setup at SS kept at 50 ps or more
[[goal]]
figure = "power_mw"
max    = 67.3

[[goal]]
figure = "cell_area_um2"
max    = 8525

[[goal]]
figure = "setup_slack_ns"
min    = 0.050
