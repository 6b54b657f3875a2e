# ---------------------------------------------------------------------------
# vsq.limits.toml
# Sign-off limits of the VSQ store queue block
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

# ===========================================================================
# Layers
# ===========================================================================

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ===========================================================================
# Power and IR drop
# ===========================================================================

# The static drop limit is 3% at 1.25 times the power-virus power. Drop scales
# with current, so at the virus power itself the limit is 3% / 1.25 = 2.4%.
[limits]
ir_drop_pct = 2.4

# The specification analyses each bank at 3.5 mW with a read and a write
# every cycle. The power check counts each bank at its Liberty power under
# the virus, which already lies above that figure, and macro_mw would add
# to it, so no macro power is set here.
[power]
corner   = "SS"
workload = "test=virus"

# ===========================================================================
# Clocks
# ===========================================================================

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["apb_clk"]
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["test_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ===========================================================================
# Port budgets
# ===========================================================================

# Store, lookup, commit and flush
[[timing.port]]
name      = ["st_*", "ld_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.59]

[[timing.port]]
name      = ["cm_*", "fl_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.53]

# L1 read data
[[timing.port]]
name      = ["l1_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.59]

# Merged line and replay
[[timing.port]]
name      = ["lkr_*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.59]

# Drain
[[timing.port]]
name      = ["dr_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.59]
output_ns = [0.0, 0.47]

# APB and test
[[timing.port]]
name       = ["apb_*", "test_*", "scan_*", "mbist_*"]
modes      = ["func", "mbist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# ===========================================================================
# Goals
# ===========================================================================

# One 64-byte segment a cycle at 850 MHz
[[goal]]
figure = "bench_store_gbps"
min    = 54.4

[[goal]]
figure = "bench_lookup_gbps"
min    = 54.4

# Lookup to merged line without contention
[[goal]]
figure = "bench_lookup_cycles"
max    = 7

# Outline fixed at RTL freeze: 120.582 um x 144.720 um
[[goal]]
figure = "die_area_um2"
max    = 17451
