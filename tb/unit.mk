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

# ============================================================================
# Core register reads across a core reset
# ============================================================================

READ_TOP      := vsq_counter_read_tb
READ_TB       := tb/vsq_counter_read_tb.sv
READ_RTL      ?= rtl/vsq_pkg.sv $(filter-out rtl/vsq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
READ_MODELS   := macros/fakeregfile_64x64.sv $(sort $(wildcard sim/cells/*.sv))
READ_PERIODS  ?= 1.0 1.176
READ_BAD      := tests/cases/core_error_inverted.sed
READ_BAD_DIR  := $(UNIT_DIR)/counter_read_bad
READ_BAD_RTL   = $(READ_BAD_DIR)/rtl/vsq_pkg.sv $(filter-out $(READ_BAD_DIR)/rtl/vsq_pkg.sv,$(patsubst rtl/%,$(READ_BAD_DIR)/rtl/%,$(sort $(wildcard rtl/*.sv))))

# read_build RTL, FOLDER
read_build = mkdir -p $(2) && \
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
    --top-module $(READ_TOP) -Mdir $(2) $(1) $(READ_MODELS) $(READ_TB) \
    > $(2)/build.log 2>&1

# read_verdict SIMULATOR, RUN, STATUS, LOG
read_verdict = if [ $(3) -eq 0 ] && grep -q '^BENCH PASS' $(4) && ! grep -q 'BENCH FAIL' $(4); then \
                 echo "pass  $(1)  $(2)  ($$(grep '^FIGURE reads_checked' $(4) | cut -d' ' -f3) reads)"; \
               else \
                 echo "FAIL  $(1)  $(2)  (exit $(3): $$(grep -v '^- ' $(4) | grep -i -m1 'error\|fail' || tail -1 $(4)))"; failed=1; \
               fi

.PHONY: unit-counter-read unit-counter-read-verilator unit-counter-read-simulator unit-counter-read-bad

# Both simulators run even when the first reports a failure
unit-counter-read:
	@status=0; \
	$(MAKE) --no-print-directory -f tb/unit.mk unit-counter-read-verilator || status=1; \
	$(MAKE) --no-print-directory -f tb/unit.mk unit-counter-read-simulator || status=1; \
	if [ $$status -eq 0 ]; then echo "unit-counter-read PASS"; else echo "unit-counter-read FAIL"; fi; \
	exit $$status

unit-counter-read-verilator:
	@$(call read_build,$(READ_RTL),$(UNIT_DIR)/counter_read/verilator) || \
	  { tail -30 $(UNIT_DIR)/counter_read/verilator/build.log; echo "FAIL  verilator  build of $(READ_TB)"; exit 1; }
	@failed=0; \
	for period in $(READ_PERIODS); do \
	  log=$(UNIT_DIR)/counter_read/verilator/period_$$period.log; \
	  timeout 120 $(UNIT_DIR)/counter_read/verilator/V$(READ_TOP) +period_ns=$$period > $$log 2>&1; \
	  status=$$?; \
	  $(call read_verdict,verilator,period_ns=$$period,$$status,$$log); \
	done; \
	exit $$failed

unit-counter-read-simulator:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/sim.mk)"; exit 1; }
	@mkdir -p $(UNIT_DIR)/counter_read/simulator
	@failed=0; \
	for period in $(READ_PERIODS); do \
	  log=$(UNIT_DIR)/counter_read/simulator/period_$$period.log; \
	  $(call SIM_RUN,$(READ_TOP),$(READ_RTL) $(READ_MODELS) $(READ_TB),+period_ns=$$period) > $$log 2>&1; \
	  status=$$?; \
	  $(call read_verdict,simulator,period_ns=$$period,$$status,$$log); \
	done; \
	exit $$failed

# ============================================================================
# Bad case of the core register reads
# ============================================================================

# The RTL with the core error register inverted must fail the testbench in
# both simulators at every period, on the pslverr of a read and on nothing
# else.
PSLVERR_MESSAGE := with pslverr [01], expected [0-9a-f]* with pslverr [01]

# read_bad_verdict SIMULATOR, RUN, STATUS, LOG
read_bad_verdict = if grep -q '^BENCH PASS' $(4); then \
                     echo "FAIL  $(1)  $(2)  testbench passed the inverted core error, see $(4)"; failed=1; \
                   elif ! grep -q '^BENCH FAIL' $(4) || [ $(3) -eq 0 ]; then \
                     echo "FAIL  $(1)  $(2)  no BENCH FAIL verdict (exit $(3)), see $(4)"; failed=1; \
                   elif ! grep -q '^ERROR .*$(PSLVERR_MESSAGE)' $(4); then \
                     echo "FAIL  $(1)  $(2)  failed without a wrong pslverr, see $(4)"; failed=1; \
                   elif grep '^ERROR' $(4) | grep -qv '$(PSLVERR_MESSAGE)'; then \
                     echo "FAIL  $(1)  $(2)  failed for another reason: $$(grep '^ERROR' $(4) | grep -v '$(PSLVERR_MESSAGE)' | head -1)"; failed=1; \
                   else \
                     echo "pass  $(1)  $(2)  $$(grep -c '^ERROR' $(4)) wrong reads, first: $$(grep -m1 '^ERROR' $(4))"; \
                   fi

unit-counter-read-bad:
	@test -f $(READ_BAD) || { echo "FAIL  bad case $(READ_BAD) is missing"; exit 1; }
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/sim.mk)"; exit 1; }
	@rm -rf $(READ_BAD_DIR)/rtl && mkdir -p $(READ_BAD_DIR)/rtl && cp rtl/*.sv $(READ_BAD_DIR)/rtl/
	@sed -i -f $(READ_BAD) $(READ_BAD_DIR)/rtl/vsq_apb_regs.sv
	@test $$(grep -c '!core_error' $(READ_BAD_DIR)/rtl/vsq_apb_regs.sv) -eq 2 || \
	  { echo "FAIL  $(READ_BAD) did not make both edits in vsq_apb_regs.sv"; exit 1; }
	@$(call read_build,$(READ_BAD_RTL),$(READ_BAD_DIR)/verilator) || \
	  { tail -30 $(READ_BAD_DIR)/verilator/build.log; echo "FAIL  verilator  build of the bad RTL"; exit 1; }
	@mkdir -p $(READ_BAD_DIR)/simulator
	@failed=0; \
	for period in $(READ_PERIODS); do \
	  log=$(READ_BAD_DIR)/verilator/period_$$period.log; \
	  timeout 120 $(READ_BAD_DIR)/verilator/V$(READ_TOP) +period_ns=$$period > $$log 2>&1; \
	  status=$$?; \
	  $(call read_bad_verdict,verilator,period_ns=$$period,$$status,$$log); \
	  log=$(READ_BAD_DIR)/simulator/period_$$period.log; \
	  $(call SIM_RUN,$(READ_TOP),$(READ_BAD_RTL) $(READ_MODELS) $(READ_TB),+period_ns=$$period) > $$log 2>&1; \
	  status=$$?; \
	  $(call read_bad_verdict,simulator,period_ns=$$period,$$status,$$log); \
	done; \
	if [ $$failed -eq 0 ]; then echo "unit-counter-read-bad PASS the testbench failed the inverted core error, as it must"; \
	else echo "unit-counter-read-bad FAIL"; fi; \
	exit $$failed

# ============================================================================
# Order of the BIST bits in STATUS
# ============================================================================

STATUS_TOP     := vsq_status_tb
STATUS_TB      := tb/vsq_status_tb.sv
STATUS_RTL     ?= rtl/vsq_apb_regs.sv
STATUS_MODULES := rtl/vsq_sync.sv rtl/vsq_event_counter.sv rtl/vsq_mbist.sv macros/fakeregfile_64x64.sv
STATUS_PERIODS ?= 1.0 1.176
STATUS_BAD     := tests/cases/status_order_lost.sed
STATUS_BAD_DIR := $(UNIT_DIR)/status_bad
STATUS_BAD_RTL ?= $(STATUS_BAD_DIR)/rtl/vsq_apb_regs.sv

# status_build RTL, FOLDER
status_build = mkdir -p $(2) && \
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
    --top-module $(STATUS_TOP) -Mdir $(2) $(1) $(STATUS_MODULES) $(STATUS_TB) \
    > $(2)/build.log 2>&1

# status_verdict SIMULATOR, RUN, STATUS, LOG
status_verdict = if [ $(3) -eq 0 ] && grep -q '^BENCH PASS' $(4) && ! grep -q 'BENCH FAIL' $(4); then \
                   echo "pass  $(1)  $(2)  ($$(grep '^FIGURE reads_checked' $(4) | cut -d' ' -f3) reads, $$(grep '^FIGURE split_reads' $(4) | cut -d' ' -f3-) two edges after a split)"; \
                 else \
                   echo "FAIL  $(1)  $(2)  (exit $(3): $$(grep -v '^- ' $(4) | grep -i -m1 'error\|fail' || tail -1 $(4)))"; failed=1; \
                 fi

.PHONY: unit-status unit-status-verilator unit-status-simulator unit-status-bad

# Both simulators run even when the first reports a failure
unit-status:
	@status=0; \
	$(MAKE) --no-print-directory -f tb/unit.mk unit-status-verilator || status=1; \
	$(MAKE) --no-print-directory -f tb/unit.mk unit-status-simulator || status=1; \
	if [ $$status -eq 0 ]; then echo "unit-status PASS"; else echo "unit-status FAIL"; fi; \
	exit $$status

unit-status-verilator:
	@test -f $(STATUS_RTL) || { echo "FAIL  verilator  register RTL $(STATUS_RTL) is missing"; exit 1; }
	@$(call status_build,$(STATUS_RTL),$(UNIT_DIR)/status/verilator) || \
	  { tail -30 $(UNIT_DIR)/status/verilator/build.log; echo "FAIL  verilator  build of $(STATUS_RTL)"; exit 1; }
	@failed=0; \
	for period in $(STATUS_PERIODS); do \
	  log=$(UNIT_DIR)/status/verilator/period_$$period.log; \
	  timeout 120 $(UNIT_DIR)/status/verilator/V$(STATUS_TOP) +period_ns=$$period > $$log 2>&1; \
	  status=$$?; \
	  $(call status_verdict,verilator,period_ns=$$period,$$status,$$log); \
	done; \
	exit $$failed

unit-status-simulator:
	@test -f $(STATUS_RTL) || { echo "FAIL  simulator  register RTL $(STATUS_RTL) is missing"; exit 1; }
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/sim.mk)"; exit 1; }
	@mkdir -p $(UNIT_DIR)/status/simulator
	@failed=0; \
	for period in $(STATUS_PERIODS); do \
	  log=$(UNIT_DIR)/status/simulator/period_$$period.log; \
	  $(call SIM_RUN,$(STATUS_TOP),$(STATUS_RTL) $(STATUS_MODULES) $(STATUS_TB),+period_ns=$$period) > $$log 2>&1; \
	  status=$$?; \
	  $(call status_verdict,simulator,period_ns=$$period,$$status,$$log); \
	done; \
	exit $$failed

# ============================================================================
# Bad case of the STATUS order
# ============================================================================

# The register block with MBIST_DONE and MBIST_FAIL taken straight from their
# synchronizers must fail the testbench in both simulators at every period,
# on a read that shows done without fail and on nothing else. STATUS_BAD_RTL
# can name another such file instead of the edited copy.
ORDER_MESSAGE := shows MBIST_DONE 1 with MBIST_FAIL 0

# status_bad_verdict SIMULATOR, RUN, STATUS, LOG
status_bad_verdict = if grep -q '^BENCH PASS' $(4); then \
                       echo "FAIL  $(1)  $(2)  testbench passed the lost order, see $(4)"; failed=1; \
                     elif ! grep -q '^BENCH FAIL' $(4) || [ $(3) -eq 0 ]; then \
                       echo "FAIL  $(1)  $(2)  no BENCH FAIL verdict (exit $(3)), see $(4)"; failed=1; \
                     elif ! grep -q '^ERROR .*$(ORDER_MESSAGE)' $(4); then \
                       echo "FAIL  $(1)  $(2)  failed without a read of done alone, see $(4)"; failed=1; \
                     elif grep '^ERROR' $(4) | grep -qv '$(ORDER_MESSAGE)'; then \
                       echo "FAIL  $(1)  $(2)  failed for another reason: $$(grep '^ERROR' $(4) | grep -v '$(ORDER_MESSAGE)' | head -1)"; failed=1; \
                     else \
                       echo "pass  $(1)  $(2)  $$(grep -c '^ERROR' $(4)) wrong reads, first: $$(grep -m1 '^ERROR' $(4))"; \
                     fi

unit-status-bad:
	@test -f $(STATUS_BAD) || { echo "FAIL  bad case $(STATUS_BAD) is missing"; exit 1; }
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/sim.mk)"; exit 1; }
	@rm -rf $(STATUS_BAD_DIR)/rtl && mkdir -p $(STATUS_BAD_DIR)/rtl
	@if [ "$(STATUS_BAD_RTL)" = "$(STATUS_BAD_DIR)/rtl/vsq_apb_regs.sv" ]; then \
	  sed -f $(STATUS_BAD) rtl/vsq_apb_regs.sv > $(STATUS_BAD_RTL); \
	  test $$(grep -c 'assign mbist_[a-z]*_status = mbist_[a-z]*_apb;' $(STATUS_BAD_RTL)) -eq 2 || \
	    { echo "FAIL  $(STATUS_BAD) did not make both edits in vsq_apb_regs.sv"; exit 1; }; \
	fi
	@test -f $(STATUS_BAD_RTL) || { echo "FAIL  bad register RTL $(STATUS_BAD_RTL) is missing"; exit 1; }
	@$(call status_build,$(STATUS_BAD_RTL),$(STATUS_BAD_DIR)/verilator) || \
	  { tail -30 $(STATUS_BAD_DIR)/verilator/build.log; echo "FAIL  verilator  build of $(STATUS_BAD_RTL)"; exit 1; }
	@mkdir -p $(STATUS_BAD_DIR)/simulator
	@failed=0; \
	for period in $(STATUS_PERIODS); do \
	  log=$(STATUS_BAD_DIR)/verilator/period_$$period.log; \
	  timeout 120 $(STATUS_BAD_DIR)/verilator/V$(STATUS_TOP) +period_ns=$$period > $$log 2>&1; \
	  status=$$?; \
	  $(call status_bad_verdict,verilator,period_ns=$$period,$$status,$$log); \
	  log=$(STATUS_BAD_DIR)/simulator/period_$$period.log; \
	  $(call SIM_RUN,$(STATUS_TOP),$(STATUS_BAD_RTL) $(STATUS_MODULES) $(STATUS_TB),+period_ns=$$period) > $$log 2>&1; \
	  status=$$?; \
	  $(call status_bad_verdict,simulator,period_ns=$$period,$$status,$$log); \
	done; \
	if [ $$failed -eq 0 ]; then echo "unit-status-bad PASS the testbench failed the lost order, as it must"; \
	else echo "unit-status-bad FAIL"; fi; \
	exit $$failed
