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
BENCH_THREADS ?= 4
PERIOD_NS     ?= 1.176

RTL_FILES     ?= rtl/vsq_pkg.sv $(filter-out rtl/vsq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODEL_FILES   := macros/fakeregfile_64x64.sv $(sort $(wildcard sim/cells/*.sv))
BENCH_FILES   := tb/vsq_ref.sv tb/vsq_tb_pkg.sv tb/vsq_tb.sv
ALL_FILES     := $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)

# Run names, with commas between plusargs
BENCH_RUNS    := test=directed \
                 test=random,seed=1 \
                 test=random,seed=2 \
                 test=drain,seed=3 \
                 test=flush,seed=4 \
                 test=reset_core,seed=5 \
                 test=reset_apb,seed=6 \
                 test=apb,seed=7 \
                 test=mbist \
                 test=mbist,mbist_stuck=5:45:33:1 \
                 test=stream \
                 test=virus

VERILATOR_BIN := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-verilator bench-simulator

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
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "pass  verilator  $$run"; \
	  else echo "FAIL  verilator  $$run  ($$last)"; failed=1; fi; \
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
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "pass  simulator  $$run"; \
	  else echo "FAIL  simulator  $$run  ($$last)"; failed=1; fi; \
	done; \
	exit $$failed
