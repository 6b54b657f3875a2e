# ============================================================================
# checks.mk
# Own sign-off checks and their failing cases
# ============================================================================

include tools/checks.mk

CHECKS_DIR    ?= build/checks
TB_DIR        ?= tb
DESIGN_NAME   ?= vsq
RESULTS_DIR   ?= build/flow/$(DESIGN_NAME)
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
OPENROAD      ?= openroad
YOSYS         ?= yosys
TCLSH         ?= tclsh
PYTHON        ?= python3
CHECK_SECONDS ?= 120

# ============================================================================
# Inputs
# ============================================================================

# The final views once the flow writes them, the last placed stage until then
final_or      = $(firstword $(wildcard $(RESULTS_DIR)/final.$(1)) $(RESULTS_DIR)/$(2).$(1))
CHECK_NETLIST ?= $(call final_or,v,detail_place)
CHECK_PLACED  ?= $(call final_or,def,detail_place)
CHECK_ROUTED  ?= $(RESULTS_DIR)/final.def
CHECK_LEF     ?= $(RESULTS_DIR)/views/$(DESIGN_NAME).lef
PIN_TABLE     ?= doc/pin_order.rst
SCAN_REPORT   ?= $(RESULTS_DIR)/reports/scan_chains.rpt
IR_DIR        ?= build/signoff/$(DESIGN_NAME)/ir
IR_DEF        ?= $(RESULTS_DIR)/final.def
POWER_TSV     ?= build/signoff/$(DESIGN_NAME)/power/instances.tsv
IR_LIBERTY    ?= $(firstword $(LVT_LIBS))
MODEL_LIBS    ?= $(LVT_LIBS) $(SLVT_LIBS)

# A bad case is a file of plusargs that comes before the run's own, so that
# its values win.
CHECK_CASE    ?=
case_args      = $(if $(CHECK_CASE),$$(cat $(CHECK_CASE)))

CELL_MODELS   := $(CHECKS_DIR)/sim/cells.v
NETLIST_TB    := vsq_netlist_tb
NETLIST_FILES  = $(firstword $(RTL_FILES)) $(CELL_MODELS) sim/cells/ICGx1_ASAP7_75t_L.sv macros/fakeregfile_64x64.sv \
                 $(CHECK_NETLIST) $(TB_DIR)/$(NETLIST_TB).sv

.PHONY: check-all check-all-bad check-scan check-scan-bad check-reset-x check-reset-x-bad \
        check-bist-netlist check-bist-netlist-bad check-vt check-vt-bad check-m7 check-m7-bad \
        check-spares check-spares-bad check-pins check-pins-bad check-ir-windows check-ir-windows-bad check-bank-power check-bank-power-bad \
        power-split power-split-bad signoff-endpoints slack-compare slack-compare-bad

check-all: check-scan check-reset-x check-bist-netlist check-vt check-m7 check-spares check-pins check-ir-windows check-bank-power
check-all-bad: check-scan-bad check-reset-x-bad check-bist-netlist-bad check-vt-bad check-m7-bad check-spares-bad check-pins-bad \
               check-ir-windows-bad check-bank-power-bad

# verdict CHECK, LOG, STATUS, SUBJECT: the verdict line of the log, which
# must be a pass with a zero exit status; a log without one fails
verdict = line=$$(grep -m1 -E '^$(1) (PASS|FAIL)' $(2)); \
          if [ -z "$$line" ]; then echo "$(1) FAIL cannot run: no verdict, exit status $(3), see $(2)"; exit 1; fi; \
          echo "$$line ($(4))"; \
          case "$$line" in "$(1) PASS"*) ;; *) exit 1 ;; esac; \
          [ $(3) -eq 0 ] || { echo "$(1) FAIL exit status $(3), see $(2)"; exit 1; }

# expect_failure CHECK, SETTINGS, LOG SUFFIX: the check must reach a FAIL
# verdict on the bad case; a run that cannot reach a verdict shows nothing
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@log=$(CHECKS_DIR)/$(1)-bad$(3).log; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(2) > $$log 2>&1; then \
	  tail -3 $$log; echo "$(1)-bad FAIL the bad case passed"; false; \
	elif grep -E '^$(1) FAIL' $$log | grep -qv 'cannot run'; then \
	  grep -m1 -E '^$(1) FAIL' $$log; echo "$(1)-bad PASS the bad case failed, as it must"; \
	else \
	  tail -5 $$log; echo "$(1)-bad FAIL the check did not reach a verdict on the bad case"; false; \
	fi
endef

# expect_reason CHECK, SETTINGS, LOG SUFFIX, REASON: the check must fail on
# the bad case with REASON in its verdict, which may be a cannot-run one
define expect_reason
	@mkdir -p $(CHECKS_DIR)
	@log=$(CHECKS_DIR)/$(1)-bad$(3).log; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(2) > $$log 2>&1; then \
	  tail -3 $$log; echo "$(1)-bad FAIL the bad case passed"; false; \
	elif grep -m1 -E '^$(1) FAIL' $$log | grep -qF '$(4)'; then \
	  grep -m1 -E '^$(1) FAIL' $$log; echo "$(1)-bad PASS the bad case failed for its reason: $(4)"; \
	else \
	  tail -5 $$log; echo "$(1)-bad FAIL the check did not fail for its reason: $(4)"; false; \
	fi
endef

# ============================================================================
# Cell models
# ============================================================================

$(CELL_MODELS): scripts/cell_models.tcl $(MODEL_LIBS)
	@mkdir -p $(dir $@)
	@PLATFORM_DIR=$(PLATFORM_DIR) MODELS_OUT=$@ MODEL_LIBS="$(MODEL_LIBS)" TMPDIR=/tmp \
	  $(YOSYS) -q -c scripts/cell_models.tcl > $(CHECKS_DIR)/sim/cells.log 2>&1 \
	  || { tail -10 $(CHECKS_DIR)/sim/cells.log; rm -f $@; exit 1; }

# ============================================================================
# Scan shift
# ============================================================================

SCAN_DIR  := $(CHECKS_DIR)/scan
SCAN_ARGS := $(SCAN_DIR)/chains.args

check-scan: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_ARGS)
	@PLATFORM_DIR=$(PLATFORM_DIR) SCAN_NETLIST=$(CHECK_NETLIST) SCAN_REPORT=$(SCAN_REPORT) SCAN_ARGS=$(SCAN_ARGS) \
	  timeout $(CHECK_SECONDS) $(OPENROAD) -no_init -exit scripts/scan_chains.tcl > $(SCAN_DIR)/trace.log 2>&1 \
	  && test -s $(SCAN_ARGS) \
	  || { line=$$(grep -m1 '^check-scan FAIL' $(SCAN_DIR)/trace.log); \
	       echo "$${line:-check-scan FAIL cannot run: chains not traced, see $(SCAN_DIR)/trace.log} ($(CHECK_NETLIST))"; exit 1; }
	@$(call netlist_sim,$(NETLIST_FILES),$(NETLIST_TB),+test=scan $(case_args) $$(cat $(SCAN_ARGS)),$(SCAN_DIR)/sim.log); \
	  status=$$?; $(call verdict,check-scan,$(SCAN_DIR)/sim.log,$$status,$(CHECK_NETLIST))

# The first scan enable of a copy of the netlist is tied low, so one chain
# loads its functional data. Then one chain is given one flop fewer than it has.
check-scan-bad:
	@mkdir -p $(SCAN_DIR)
	@sed -f tests/cases/scan_bad.sed $(CHECK_NETLIST) > $(SCAN_DIR)/bad.v
	$(call expect_failure,check-scan,CHECK_NETLIST=$(SCAN_DIR)/bad.v,_netlist)
	$(call expect_failure,check-scan,CHECK_CASE=tests/cases/scan_bad.args,_length)

# ============================================================================
# Reset from an unknown state
# ============================================================================

RESET_X_DIR := $(CHECKS_DIR)/reset_x

check-reset-x: $(CELL_MODELS)
	@mkdir -p $(RESET_X_DIR)
	@$(call netlist_sim,$(NETLIST_FILES),$(NETLIST_TB),+test=reset_x $(case_args),$(RESET_X_DIR)/sim.log); \
	  status=$$?; $(call verdict,check-reset-x,$(RESET_X_DIR)/sim.log,$$status,$(CHECK_NETLIST))

# Neither reset is ever asserted.
check-reset-x-bad:
	$(call expect_failure,check-reset-x,CHECK_CASE=tests/cases/reset_x_bad.args)

# ============================================================================
# Memory BIST
# ============================================================================

# A clean run must pass, and a run with a stuck bit in bank 5 must report
# the fault.
BIST_DIR   := $(CHECKS_DIR)/bist_netlist
BIST_FAULT := +mbist_stuck=5:17:33:1

check-bist-netlist: $(CELL_MODELS)
	@mkdir -p $(BIST_DIR)
	@$(call netlist_sim,$(NETLIST_FILES),$(NETLIST_TB),+test=bist $(case_args),$(BIST_DIR)/clean.log); clean=$$?; \
	  $(call netlist_sim,$(NETLIST_FILES),$(NETLIST_TB),+test=bist $(BIST_FAULT) +expect_fail,$(BIST_DIR)/fault.log); fault=$$?; \
	  clean_line=$$(grep -m1 -E '^check-bist-netlist (PASS|FAIL)' $(BIST_DIR)/clean.log); \
	  fault_line=$$(grep -m1 -E '^check-bist-netlist (PASS|FAIL)' $(BIST_DIR)/fault.log); \
	  if [ -z "$$clean_line" ] || [ -z "$$fault_line" ]; then \
	    echo "check-bist-netlist FAIL cannot run: no verdict, exit status $$clean and $$fault, see $(BIST_DIR)"; exit 1; fi; \
	  result=FAIL; \
	  case "$$clean_line $$fault_line" in "check-bist-netlist PASS"*"check-bist-netlist PASS"*) result=PASS ;; esac; \
	  [ $$clean -eq 0 ] && [ $$fault -eq 0 ] || result=FAIL; \
	  echo "check-bist-netlist $$result clean run:$${clean_line#check-bist-netlist ????}; with $(BIST_FAULT):$${fault_line#check-bist-netlist ????} ($(CHECK_NETLIST))"; \
	  [ $$result = PASS ]

# The clean run gets the fault.
check-bist-netlist-bad:
	$(call expect_failure,check-bist-netlist,CHECK_CASE=tests/cases/bist_netlist_bad.args)

# ============================================================================
# Layout targets
# ============================================================================

LAYOUT_CHECK_DIR := $(CHECKS_DIR)/layout
GRADE_CHECK_DIR  := $(CHECKS_DIR)/$(or $(SIGNOFF_NAME),$(DESIGN_NAME))

check-vt:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) VT_DEF=$(CHECK_PLACED) \
	  timeout $(CHECK_SECONDS) $(OPENROAD) -no_init -exit scripts/check_vt.tcl > $(LAYOUT_CHECK_DIR)/vt.log 2>&1; \
	  status=$$?; $(call verdict,check-vt,$(LAYOUT_CHECK_DIR)/vt.log,$$status,$(CHECK_PLACED))

# Half of the logic cells are SLVT.
check-vt-bad:
	$(call expect_failure,check-vt,CHECK_PLACED=tests/cases/layout_bad.def)

check-m7:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) M7_DEF=$(CHECK_ROUTED) \
	  timeout $(CHECK_SECONDS) $(OPENROAD) -no_init -exit scripts/check_m7.tcl > $(LAYOUT_CHECK_DIR)/m7.log 2>&1; \
	  status=$$?; $(call verdict,check-m7,$(LAYOUT_CHECK_DIR)/m7.log,$$status,$(CHECK_ROUTED))

# A signal wire, a via and a supply strap stand on kept tracks.
check-m7-bad:
	$(call expect_failure,check-m7,CHECK_ROUTED=tests/cases/layout_bad.def)

# ============================================================================
# Spare cells
# ============================================================================

SPARE_DEF     ?= $(CHECK_ROUTED)
SPARE_TABLE   ?= $(RESULTS_DIR)/spare_cells.tsv
SPARE_USED    ?=

check-spares:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@timeout $(CHECK_SECONDS) $(PYTHON) scripts/check_spares.py --def $(SPARE_DEF) --table $(SPARE_TABLE) \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) > $(LAYOUT_CHECK_DIR)/spares.log 2>&1; \
	  status=$$?; $(call verdict,check-spares,$(LAYOUT_CHECK_DIR)/spares.log,$$status,$(SPARE_DEF))

# One spare gate resized and one spare input taken off its tie net
check-spares-bad:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@sed -f tests/cases/spares_bad.sed $(SPARE_DEF) > $(LAYOUT_CHECK_DIR)/spares_bad.def
	$(call expect_failure,check-spares,SPARE_DEF=$(LAYOUT_CHECK_DIR)/spares_bad.def)

# ============================================================================
# Signal pins of the abstract
# ============================================================================

# The pin table in doc/ is that of release 1.1 and is no longer rewritten, so
# the abstract just built is held to it.
PINS_DIR := $(CHECKS_DIR)/pins
PINS_LOG  = $(PINS_DIR)/$(notdir $(basename $(CHECK_LEF))).log

check-pins:
	@mkdir -p $(PINS_DIR)
	@timeout $(CHECK_SECONDS) $(PYTHON) scripts/pin_table.py --lef $(CHECK_LEF) --compare $(PIN_TABLE) \
	  > $(PINS_LOG) 2>&1; \
	  status=$$?; rows=$$(grep -vc '^check-pins ' $(PINS_LOG)); \
	  grep -v '^check-pins ' $(PINS_LOG) | head -9; \
	  [ $$rows -le 9 ] || echo "... $$((rows - 9)) more rows in $(PINS_LOG)"; \
	  $(call verdict,check-pins,$(PINS_LOG),$$status,$(CHECK_LEF))

# The clock pin goes one track along the north edge.
check-pins-bad:
	@mkdir -p $(PINS_DIR)
	@awk -f tests/cases/pin_moved.awk $(CHECK_LEF) > $(PINS_DIR)/moved.lef && ! cmp -s $(CHECK_LEF) $(PINS_DIR)/moved.lef \
	  || { echo "check-pins-bad FAIL no pin moved in $(CHECK_LEF)"; exit 1; }
	$(call expect_failure,check-pins,CHECK_LEF=$(PINS_DIR)/moved.lef)

# ============================================================================
# Drop in 10 um windows
# ============================================================================

check-ir-windows:
	@mkdir -p $(GRADE_CHECK_DIR)
	@IR_DIR=$(IR_DIR) IR_DEF=$(IR_DEF) IR_LIBERTY=$(IR_LIBERTY) PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout $(CHECK_SECONDS) $(TCLSH) scripts/check_ir_windows.tcl > $(GRADE_CHECK_DIR)/ir_windows.log 2>&1; \
	  status=$$?; grep -E '^(VDD|VSS) worst window' $(GRADE_CHECK_DIR)/ir_windows.log; \
	  $(call verdict,check-ir-windows,$(GRADE_CHECK_DIR)/ir_windows.log,$$status,$(IR_DIR))

# Three pins near one point of VDD drop 17 to 19 mV, beside a bank.
check-ir-windows-bad:
	$(call expect_failure,check-ir-windows,IR_DIR=tests/cases/ir_windows_bad IR_DEF=tests/cases/ir_windows_bad/banks.def)

# ============================================================================
# Bank power
# ============================================================================

check-bank-power:
	@mkdir -p $(GRADE_CHECK_DIR)
	@POWER_TSV=$(POWER_TSV) \
	  timeout $(CHECK_SECONDS) $(TCLSH) scripts/check_bank_power.tcl > $(GRADE_CHECK_DIR)/bank_power.log 2>&1; \
	  status=$$?; $(call verdict,check-bank-power,$(GRADE_CHECK_DIR)/bank_power.log,$$status,$(POWER_TSV))

# Bank 5 draws 3.2 mW.
check-bank-power-bad:
	$(call expect_failure,check-bank-power,POWER_TSV=tests/cases/bank_power_bad.tsv)

# ============================================================================
# Power by class
# ============================================================================

# A measurement, not a limit: it passes when every instance of the table is
# classified and every hold cell traced.
POWER_SPLIT_DIR  := $(CHECKS_DIR)/power_split
POWER_SPLIT_NAME ?= $(notdir $(patsubst %/power,%,$(patsubst %/,%,$(dir $(POWER_TSV)))))
POWER_SPLIT_OUT   = $(POWER_SPLIT_DIR)/$(POWER_SPLIT_NAME)
POWER_SPLIT_LEFS  = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                    fakeregfile_64x64.lef)

power-split:
	@mkdir -p $(POWER_SPLIT_DIR)
	@rm -f $(POWER_SPLIT_OUT).txt $(POWER_SPLIT_OUT).tsv
	@timeout $(CHECK_SECONDS) $(PYTHON) scripts/power_split.py --table $(POWER_TSV) --netlist $(CHECK_NETLIST) \
	  $(if $(CHECK_ROUTED),--def $(CHECK_ROUTED)) --lef $(POWER_SPLIT_LEFS) \
	  --out $(POWER_SPLIT_OUT).txt --tsv $(POWER_SPLIT_OUT).tsv > $(POWER_SPLIT_OUT).log 2>&1; \
	  status=$$?; grep -v '^power-split ' $(POWER_SPLIT_OUT).log; \
	  $(call verdict,power-split,$(POWER_SPLIT_OUT).log,$$status,$(POWER_TSV))

# A cell of unknown master in a small netlist, then the same table with its
# header alone and with no bytes at all.
power-split-bad:
	@mkdir -p $(POWER_SPLIT_DIR)
	@head -1 tests/cases/power_split_bad.tsv > $(POWER_SPLIT_DIR)/header_only.tsv
	@: > $(POWER_SPLIT_DIR)/no_bytes.tsv
	$(call expect_reason,power-split,POWER_TSV=tests/cases/power_split_bad.tsv CHECK_NETLIST=tests/cases/power_split_bad.v \
	  CHECK_ROUTED= POWER_SPLIT_NAME=bad_unknown,_unknown,unclassified instance spare_0)
	$(call expect_reason,power-split,POWER_TSV=$(POWER_SPLIT_DIR)/header_only.tsv CHECK_NETLIST=tests/cases/power_split_bad.v \
	  CHECK_ROUTED= POWER_SPLIT_NAME=bad_header,_header,no instances in)
	$(call expect_reason,power-split,POWER_TSV=$(POWER_SPLIT_DIR)/no_bytes.tsv CHECK_NETLIST=tests/cases/power_split_bad.v \
	  CHECK_ROUTED= POWER_SPLIT_NAME=bad_empty,_empty,no instances in)

# ============================================================================
# Flow against sign-off slack
# ============================================================================

# Endpoint slack of the final layout in one session per mode and corner,
# with sign-off's parasitics, beside the flow's own tables (flow-endpoints).
SIGNOFF_RUN      ?= build/signoff/$(SIGNOFF_NAME)
ENDPOINTS_DIR    ?= $(CHECKS_DIR)/slack_compare/$(SIGNOFF_NAME)
ENDPOINTS_WINDOW ?= 60
ENDPOINTS_SETUP_WINDOW ?= 150
ENDPOINT_MODES   ?= func mbist shift
SLACK_COMPARE_OUT ?= $(ENDPOINTS_DIR)/slack_compare.txt
corner_libs       = $(if $(filter FF,$(1)),$(subst _SS_,_FF_,$(MODEL_LIBS)),$(MODEL_LIBS)) $(MACRO_LIBS)

signoff-endpoints:
	@rm -rf $(ENDPOINTS_DIR)/signoff && mkdir -p $(ENDPOINTS_DIR)/signoff
	@status=0; pids=""; \
	for mode in $(ENDPOINT_MODES); do for corner in SS FF; do \
	  libs="$(call corner_libs,SS)"; [ $$corner = FF ] && libs="$(call corner_libs,FF)"; \
	  PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(CHECK_ROUTED) CORNER_LIBS="$$libs" \
	  CORNER_SPEF=$(SIGNOFF_RUN)/parasitics/$$corner.spef MODE_SDC=$(SDC_PREFIX)$$mode.sdc \
	  ENDPOINTS_WINDOW=$(ENDPOINTS_WINDOW) ENDPOINTS_SETUP_WINDOW=$(ENDPOINTS_SETUP_WINDOW) ENDPOINTS_OUT=$(ENDPOINTS_DIR)/signoff/$${mode}_$$corner \
	  timeout 1200 $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/endpoint_slack.tcl \
	    > $(ENDPOINTS_DIR)/signoff/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^endpoint_slack' $(ENDPOINTS_DIR)/signoff/*.log; exit $$status

slack-compare:
	@$(PYTHON) scripts/slack_compare.py --flow $(ENDPOINTS_DIR)/flow --signoff $(ENDPOINTS_DIR)/signoff \
	  --modes $(ENDPOINT_MODES) --window $(ENDPOINTS_WINDOW) \
	  --setup-window $(ENDPOINTS_SETUP_WINDOW) --report $(SIGNOFF_RUN)/report.json \
	  --out $(SLACK_COMPARE_OUT)

# A table with a line that is no endpoint
slack-compare-bad:
	$(call expect_reason,slack-compare,ENDPOINTS_DIR=tests/cases/slack_compare_bad ENDPOINT_MODES=func \
	  SIGNOFF_RUN=tests/cases/slack_compare_bad SLACK_COMPARE_OUT=$(CHECKS_DIR)/slack_compare_bad.txt,,is not an endpoint line)
