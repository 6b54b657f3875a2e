# ============================================================================
# bench.mk
# Testbench builds and runs in both simulators
# ============================================================================

# The four-state simulator's command comes from tools/sim.mk as the function
# SIM_RUN, called with the top, the files and the plusargs, which compiles
# and runs at once.
-include tools/sim.mk

BENCH_DIR     := build/bench
BENCH_TOP     := vsq_tb
BENCH_DUT     := vsq
BENCH_THREADS ?= 4
PERIOD_NS     ?= 1.176

RTL_FILES     ?= rtl/vsq_pkg.sv $(filter-out rtl/vsq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODEL_FILES   := macros/fakeregfile_64x64.sv $(sort $(wildcard sim/cells/*.sv))
# The entry clock gate check binds to the gate cell, which the sign-off bench
# must not do, so design.json leaves it out and only these builds hold it.
# The virus run asks for it with +gate_check. The core copy check of STARVE
# binds to the register block, which no netlist keeps, so design.json leaves
# it out as well. It judges every run here, and with +starve_check the
# starve_reset run fails unless it judged the window of each core reset.
BENCH_FILES   := tb/vsq_ref.sv tb/vsq_tb_pkg.sv tb/vsq_gate_check.sv tb/vsq_starve_check.sv tb/vsq_tb.sv
ALL_FILES     := $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)

# Run names, with commas between plusargs
BENCH_RUNS    := test=directed \
                 test=random,seed=1 \
                 test=random,seed=2 \
                 test=drain,seed=3 \
                 test=flush,seed=4 \
                 test=reset_core,seed=5 \
                 test=reset_apb,seed=6 \
                 test=reset_capture,seed=9 \
                 test=starve_reset,seed=8,starve_check \
                 test=apb,seed=7 \
                 test=guard_restart \
                 test=read_slot \
                 test=read_order \
                 test=stale_lines \
                 test=unmapped \
                 test=mbist \
                 test=mbist,mbist_stuck=5:45:33:1 \
                 test=stream \
                 test=virus,gate_check

VERILATOR_BIN := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-verilator bench-simulator bench-random-start

# Both simulators run even when the first reports a failure
bench:
	@status=0; \
	$(MAKE) --no-print-directory -f tb/bench.mk bench-verilator || status=1; \
	$(MAKE) --no-print-directory -f tb/bench.mk bench-simulator || status=1; \
	exit $$status

# ============================================================================
# Verilator
# ============================================================================

$(VERILATOR_BIN): $(ALL_FILES)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator $(ALL_FILES) \
	  > $(BENCH_DIR)/verilator.log 2>&1 || { tail -30 $(BENCH_DIR)/verilator.log; exit 1; }

bench-verilator: $(VERILATOR_BIN)
	@failed=0; start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(PERIOD_NS)"; \
	  log=$(BENCH_DIR)/verilator/$$(echo $$run | tr '=,:' '___').log; \
	  timeout 120 $(VERILATOR_BIN) $$args > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "pass  verilator  $$run"; \
	  else echo "FAIL  verilator  $$run  (exit $$status: $$last)"; failed=1; fi; \
	done; \
	echo "verilator: $$(( ($$(date +%s%N) - start) / 1000000 )) ms for all runs"; \
	exit $$failed

# ============================================================================
# Four-state simulator
# ============================================================================

bench-simulator:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/sim.mk)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/simulator
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(PERIOD_NS)"; \
	  log=$(BENCH_DIR)/simulator/$$(echo $$run | tr '=,:' '___').log; \
	  $(call SIM_RUN,$(BENCH_TOP),$(ALL_FILES),$$args) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "pass  simulator  $$run"; \
	  else echo "FAIL  simulator  $$run  (exit $$status: $$last)"; failed=1; fi; \
	done; \
	exit $$failed

# ============================================================================
# Random start
# ============================================================================

# The design starts from random two-state values and the bench then applies
# both resets, so an assertion that fires before the reset has acted fails
# the run. Each run goes once from every start seed.
RANDOM_START_RUNS  := test=reset_core,seed=5 \
                      test=reset_apb,seed=6 \
                      test=random,seed=1 \
                      test=mbist
RANDOM_START_SEEDS ?= 1 2 3 4

# Power-up states
# A register that keeps its value through the reset leaves it behind only
# from a start in which the reset register is set from the first edge and
# that register holds 1. For one bit this is about one start in sixteen, so
# one short run also goes from 60 more starts.
POWER_UP_RUN       := test=random,seed=1
POWER_UP_SEEDS     ?= $(shell seq 5 64)

RANDOM_START_CASES  = $(foreach run,$(RANDOM_START_RUNS),$(addprefix $(run)@,$(RANDOM_START_SEEDS))) \
                      $(addprefix $(POWER_UP_RUN)@,$(POWER_UP_SEEDS))

bench-random-start:
	@test -n "$(SIM_RUN_RANDOM)" || { echo "SIM_RUN_RANDOM is not set (tools/sim.mk)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/random_start
	@failed=0; count=0; \
	for case in $(RANDOM_START_CASES); do \
	  run=$${case%@*}; start=$${case#*@}; count=$$((count + 1)); \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(PERIOD_NS)"; \
	  log=$(BENCH_DIR)/random_start/$$(echo $$run | tr '=,:' '___')_start_$$start.log; \
	  $(call SIM_RUN_RANDOM,$(BENCH_TOP),$(ALL_FILES),$$args,$(BENCH_DUT),$$start) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass  random start $$start  $$run"; \
	  else \
	    first=$$(grep -v '^- ' $$log | grep -i -m1 'error\|fail'); \
	    echo "FAIL  random start $$start  $$run  (exit $$status: $$first)"; failed=1; \
	  fi; \
	done; \
	echo "random start: $$count runs"; \
	exit $$failed

# ============================================================================
# Bad case of the entry clock gate check
# ============================================================================

# The virus run with CTRL.GATE_OPEN left clear must reach the power window
# and fail there on the gate check alone, in both simulators.
BAD_CASE     := tests/cases/virus_gate_bad.args
GATE_MESSAGE := entry clock gate closed in the power window

# bad_verdict SIMULATOR, LOG
bad_verdict = if ! grep -q '^FIGURE virus_from_ns' $(2); then \
                echo "FAIL  $(1)  bad case did not reach the power window, see $(2)"; failed=1; \
              elif ! grep -q '^ERROR .*$(GATE_MESSAGE)' $(2); then \
                echo "FAIL  $(1)  bad case passed the gate check, see $(2)"; failed=1; \
              elif grep '^ERROR' $(2) | grep -qv '$(GATE_MESSAGE)'; then \
                echo "FAIL  $(1)  bad case failed for another reason: $$(grep '^ERROR' $(2) | grep -v '$(GATE_MESSAGE)' | head -1)"; failed=1; \
              elif ! grep -q '^BENCH FAIL' $(2) || grep -q '^BENCH PASS' $(2); then \
                echo "FAIL  $(1)  bad case has no BENCH FAIL verdict, see $(2)"; failed=1; \
              else \
                echo "pass  $(1)  $$(grep -m1 '^ERROR .*$(GATE_MESSAGE)' $(2))"; \
              fi

.PHONY: bench-bad

bench-bad: $(VERILATOR_BIN)
	@test -f $(BAD_CASE) || { echo "FAIL  bad case $(BAD_CASE) is missing"; exit 1; }
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/sim.mk)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/bad
	@failed=0; args="$$(cat $(BAD_CASE)) +period_ns=$(PERIOD_NS)"; \
	timeout 120 $(VERILATOR_BIN) $$args > $(BENCH_DIR)/bad/verilator.log 2>&1; \
	$(call bad_verdict,verilator,$(BENCH_DIR)/bad/verilator.log); \
	$(call SIM_RUN,$(BENCH_TOP),$(ALL_FILES),$$args) > $(BENCH_DIR)/bad/simulator.log 2>&1; \
	$(call bad_verdict,simulator,$(BENCH_DIR)/bad/simulator.log); \
	if [ $$failed -eq 0 ]; then echo "bench-bad PASS the gate check failed the bad case, as it must"; \
	else echo "bench-bad FAIL"; fi; \
	exit $$failed

