# ============================================================================
# vsq.toml
# Sign-off configuration of the VSQ block at 850 MHz
# ============================================================================

include = ["signoff/vsq.limits.toml", "signoff/vsq.bumps.toml", "signoff/vsq_common.toml"]
design  = "design.json"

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
sdc  = ["constraints/vsq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsq_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/vsq_mbist.sdc"]

# ============================================================================
# Hand-off views
# ============================================================================

# The abstract and both timing models are kept in views/ for integration,
# and must equal the ones that make views writes from this layout.
[[rebuilt]]
committed = "views/vsq.lef"
built     = "$flow/vsq/views/vsq.lef"

[[rebuilt]]
committed = "views/vsq_slow.lib"
built     = "$flow/vsq/views/vsq_slow.lib"

[[rebuilt]]
committed = "views/vsq_fast.lib"
built     = "$flow/vsq/views/vsq_fast.lib"


# ============================================================================
# Goals of release 2.3
# ============================================================================

# Release 2.2's goals: release 2.1's power and area goals, with the spare
# cells' budget of 125 um2 added to the area
[[goal]]
figure = "power_mw"
max    = 57.5

[[goal]]
figure = "cell_area_um2"
max    = 8525

# ============================================================================
# Faults
# ============================================================================

# The three faults of release 2.2 that release 2.3 mends, each planted again
# and caught by the test written for it
[[fault]]
patch = "tests/faults/read_slot_without_data.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/unmapped_read_data.patch"
fails = "bench"

[[fault]]
name    = "status_order"
patch   = "tests/faults/status_order.patch"
command = "make --no-print-directory -f tb/unit.mk unit-status-verilator"
says    = "shows MBIST_DONE 1 with MBIST_FAIL 0"

# The store port's address write register without its reset, caught by the
# core reset in scan capture and by the power-up starts
[[fault]]
name    = "address_write_reset_capture"
patch   = "tests/faults/address_write_reset.patch"
command = "make --no-print-directory -f tb/bench.mk bench-verilator BENCH_RUNS=test=reset_capture,seed=9"
says    = "FAIL  verilator  test=reset_capture,seed=9  (exit 0: BENCH FAIL"

[[fault]]
name    = "address_write_reset_power_up"
patch   = "tests/faults/address_write_reset.patch"
command = "make --no-print-directory -f tb/bench.mk bench-random-start"
says    = "FAIL  random start"
