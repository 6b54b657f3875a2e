# ============================================================================
# checks.mk
# Simulator commands of the netlist checks
# ============================================================================

NETLIST_SIM_TOOL    ?= poppy
NETLIST_SIM_THREADS ?= 4
NETLIST_SIM_SECONDS ?= 120

# Four states, zero delay: specify blocks are off, and files without a
# timescale run in nanoseconds.
NETLIST_SIM = timeout $(NETLIST_SIM_SECONDS) $(NETLIST_SIM_TOOL) sim --threads $(NETLIST_SIM_THREADS) \
              -nospecify --timescale 1ns/1ps

# netlist_sim FILES, TOP, PLUSARGS, LOG: compile and run at once; the exit
# status is that of the run, 124 after the time-out
netlist_sim = $(NETLIST_SIM) $(1) --top $(2) $(3) > $(4) 2>&1
