# ============================================================================
# unit.mk
# Unit testbench runs in both simulators
# ============================================================================

# The four-state simulator's command comes from tools/sim.mk as the function
# SIM_RUN, called with the top, the files and the plusargs, which compiles
# and runs at once.
-include tools/sim.mk

UNIT_DIR      := build/unit
BENCH_THREADS ?= 4

# ============================================================================
# Event counter
# ============================================================================

COUNTER_TOP   := vsq_counter_tb
COUNTER_TB    := tb/vsq_counter_tb.sv
COUNTER_RTL   ?= rtl/vsq_event_counter.sv
COUNTER_BAD   := tests/cases/vsq_event_counter_late_carry.sv
COUNTER_SEEDS ?= 1 2 3

# The build is redone on every call, because COUNTER_RTL can name another
# file between calls and a binary kept by date would then test the old one.
# counter_build RTL, FOLDER
counter_build = mkdir -p $(2) && \
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
    --top-module $(COUNTER_TOP) -Mdir $(2) $(1) $(COUNTER_TB) \
    > $(2)/build.log 2>&1

# counter_verdict SIMULATOR, RUN, STATUS, LOG
counter_verdict = if [ $(3) -eq 0 ] && grep -q '^BENCH PASS' $(4) && ! grep -q 'BENCH FAIL' $(4); then \
                    echo "pass  $(1)  $(2)  ($$(grep '^FIGURE low_half_wraps' $(4) | cut -d' ' -f3) low-half wraps)"; \
                  else \
                    echo "FAIL  $(1)  $(2)  (exit $(3): $$(grep -v '^- ' $(4) | grep -i -m1 'error\|fail' || tail -1 $(4)))"; failed=1; \
                  fi

.PHONY: unit-counter unit-counter-verilator unit-counter-simulator unit-counter-bad

# Both simulators run even when the first reports a failure
unit-counter:
	@status=0; \
	$(MAKE) --no-print-directory -f tb/unit.mk unit-counter-verilator || status=1; \
	$(MAKE) --no-print-directory -f tb/unit.mk unit-counter-simulator || status=1; \
	exit $$status

unit-counter-verilator:
	@test -f $(COUNTER_RTL) || { echo "FAIL  verilator  counter RTL $(COUNTER_RTL) is missing"; exit 1; }
	@$(call counter_build,$(COUNTER_RTL),$(UNIT_DIR)/counter/verilator) || \
	  { tail -30 $(UNIT_DIR)/counter/verilator/build.log; echo "FAIL  verilator  build of $(COUNTER_RTL)"; exit 1; }
	@failed=0; \
	for seed in $(COUNTER_SEEDS); do \
	  log=$(UNIT_DIR)/counter/verilator/seed_$$seed.log; \
	  timeout 120 $(UNIT_DIR)/counter/verilator/V$(COUNTER_TOP) +seed=$$seed > $$log 2>&1; \
	  status=$$?; \
	  $(call counter_verdict,verilator,seed=$$seed,$$status,$$log); \
	done; \
	exit $$failed

unit-counter-simulator:
	@test -f $(COUNTER_RTL) || { echo "FAIL  simulator  counter RTL $(COUNTER_RTL) is missing"; exit 1; }
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/sim.mk)"; exit 1; }
	@mkdir -p $(UNIT_DIR)/counter/simulator
	@failed=0; \
	for seed in $(COUNTER_SEEDS); do \
	  log=$(UNIT_DIR)/counter/simulator/seed_$$seed.log; \
	  $(call SIM_RUN,$(COUNTER_TOP),$(COUNTER_RTL) $(COUNTER_TB),+seed=$$seed) > $$log 2>&1; \
	  status=$$?; \
	  $(call counter_verdict,simulator,seed=$$seed,$$status,$$log); \
	done; \
	exit $$failed

# ============================================================================
# Bad case of the counter testbench
# ============================================================================

# The counter with its carry one edge late must fail the testbench in both
# simulators, on a count exactly 65,536 low and on nothing else.
TORN_MESSAGE := expected 0x[0-9a-f]* (65536 low)

# counter_bad_verdict SIMULATOR, STATUS, LOG
counter_bad_verdict = if grep -q '^BENCH PASS' $(3); then \
                        echo "FAIL  $(1)  testbench passed the bad counter, see $(3)"; failed=1; \
                      elif ! grep -q '^BENCH FAIL' $(3) || [ $(2) -eq 0 ]; then \
                        echo "FAIL  $(1)  bad counter has no BENCH FAIL verdict (exit $(2)), see $(3)"; failed=1; \
                      elif ! grep -q '^ERROR .*$(TORN_MESSAGE)' $(3); then \
                        echo "FAIL  $(1)  bad counter failed without a torn count, see $(3)"; failed=1; \
                      elif grep '^ERROR' $(3) | grep -v '$(TORN_MESSAGE)' | grep -qv 'count stepped from'; then \
                        echo "FAIL  $(1)  bad counter failed for another reason: $$(grep '^ERROR' $(3) | grep -v '$(TORN_MESSAGE)' | grep -v 'count stepped from' | head -1)"; failed=1; \
                      else \
                        echo "pass  $(1)  $$(grep -m1 '^ERROR .*$(TORN_MESSAGE)' $(3))"; \
                      fi

unit-counter-bad:
	@test -f $(COUNTER_BAD) || { echo "FAIL  bad counter $(COUNTER_BAD) is missing"; exit 1; }
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/sim.mk)"; exit 1; }
	@$(call counter_build,$(COUNTER_BAD),$(UNIT_DIR)/counter_bad/verilator) || \
	  { tail -30 $(UNIT_DIR)/counter_bad/verilator/build.log; echo "FAIL  verilator  build of $(COUNTER_BAD)"; exit 1; }
	@failed=0; log=$(UNIT_DIR)/counter_bad/verilator/run.log; \
	timeout 120 $(UNIT_DIR)/counter_bad/verilator/V$(COUNTER_TOP) +seed=1 > $$log 2>&1; \
	status=$$?; \
	$(call counter_bad_verdict,verilator,$$status,$$log); \
	mkdir -p $(UNIT_DIR)/counter_bad/simulator; log=$(UNIT_DIR)/counter_bad/simulator/run.log; \
	$(call SIM_RUN,$(COUNTER_TOP),$(COUNTER_BAD) $(COUNTER_TB),+seed=1) > $$log 2>&1; \
	status=$$?; \
	$(call counter_bad_verdict,simulator,$$status,$$log); \
	if [ $$failed -eq 0 ]; then echo "unit-counter-bad PASS the testbench failed the late carry counter, as it must"; \
	else echo "unit-counter-bad FAIL"; fi; \
	exit $$failed
