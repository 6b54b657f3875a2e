# ---------------------------------------------------------------------------
# vsq_1ghz.limits.toml
# Sign-off limits of the VSQ block at the 1 GHz grade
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

# The static drop limit is 3% at 1.25 times the power-virus power, held as
# 3% / 1.25 = 2.4% at the virus power itself. The virus runs at 1000 ps.
[limits]
ir_drop_pct = 2.4

# Each bank counts at its Liberty power under the virus, which lies above
# the 3.5 mW of the specification, so no macro power is added.
[power]
corner   = "SS"
workload = "test=virus"

# ===========================================================================
# Clocks
# ===========================================================================

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 1.000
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

# The core and the L1 run at the same clock, so the outside delays of the
# 850 MHz grade scale by 0.85, rounded up.

# Store, lookup, commit and flush
[[timing.port]]
name      = ["st_*", "ld_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.451]
output_ns = [0.0, 0.502]

[[timing.port]]
name      = ["cm_*", "fl_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.451]

# L1 read data
[[timing.port]]
name      = ["l1_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.502]

# Merged line and replay
[[timing.port]]
name      = ["lkr_*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.502]

# Drain
[[timing.port]]
name      = ["dr_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.502]
output_ns = [0.0, 0.400]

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

# One 64-byte segment a cycle at 1 GHz
[[goal]]
figure = "bench_store_gbps"
min    = 64.0

[[goal]]
figure = "bench_lookup_gbps"
min    = 64.0

# Lookup to merged line without contention
[[goal]]
figure = "bench_lookup_cycles"
max    = 7

# Outline of the 850 MHz grade: 120.582 um x 144.720 um
[[goal]]
figure = "die_area_um2"
max    = 17451
