# ============================================================================
# sim.mk
# Four-state simulator commands of the testbench
# ============================================================================

BENCH_SIM_TOOL    ?= poppy
BENCH_SIM_SECONDS ?= 300

# SIM_RUN TOP, FILES, PLUSARGS: compile and run at once, in four states
SIM_RUN = timeout $(BENCH_SIM_SECONDS) $(BENCH_SIM_TOOL) sim --threads $(BENCH_THREADS) --timescale 1ns/1ps $(2) --top $(1) $(3)

# SIM_RUN_RANDOM TOP, FILES, PLUSARGS, MODULE, SEED: as SIM_RUN, with every
# instance of MODULE in two states and started from values drawn with SEED
SIM_RUN_RANDOM = timeout $(BENCH_SIM_SECONDS) $(BENCH_SIM_TOOL) sim --threads $(BENCH_THREADS) --timescale 1ns/1ps $(2) --top $(1) --two-state=random:$(5) --two-state-module $(4) $(3)
