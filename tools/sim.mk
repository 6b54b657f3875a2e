# ============================================================================
# sim.mk
# Four-state simulator command of the testbench
# ============================================================================

BENCH_SIM_TOOL    ?= poppy
BENCH_SIM_SECONDS ?= 300

# SIM_RUN TOP, FILES, PLUSARGS: compile and run at once, in four states
SIM_RUN = timeout $(BENCH_SIM_SECONDS) $(BENCH_SIM_TOOL) sim --threads $(BENCH_THREADS) --timescale 1ns/1ps $(2) --top $(1) $(3)
