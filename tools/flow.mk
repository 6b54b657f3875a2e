# ============================================================================
# flow.mk
# Tool commands of the VSQ flow
# ============================================================================

SYNTH_TOOL    ?= gatesyn
LAYOUT_TOOL   ?= laypnr
EQUIV_TOOL    ?= eqcheck

# ============================================================================
# Synthesis
# ============================================================================

$(SYNTH_NETLIST): $(RESULTS_DIR)/hash/synth.hash | $(LOGS_DIR)
	@mkdir -p $(dir $@)
	rm -rf $(dir $@)stages
	@start=$$(date +%s); echo "synth: $(SYNTH_TOOL) tools/synth.tcl"; \
	SYNTH_DIR=$(dir $@) TOP=$(DESIGN_NAME) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) \
	CELL_LIBS="$(LVT_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_TOOL) tools/synth.tcl > $(LOGS_DIR)/synth.log 2>&1 || { tail -40 $(LOGS_DIR)/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s"
	@grep -E "^ +[0-9]+ +[0-9.]+ cells|worst slack|total negative slack" $(LOGS_DIR)/synth.log

# ============================================================================
# Layout stages
# ============================================================================

# run_layout STAGE, INPUT: one stage script in a fresh session
define run_layout
	@start=$$(date +%s); echo "$(1): $(LAYOUT_TOOL) -exit flow/$(1).tcl"; \
	SYNTH_NETLIST=$(SYNTH_NETLIST) STAGE_IN=$(2) STAGE_OUT=$@ CORNERS="$(or $(STAGE_CORNERS_$(1)),$(CORNERS))" \
	$(LAYOUT_TOOL) -exit flow/$(1).tcl > $(LOGS_DIR)/$(1).log 2>&1 || { tail -40 $(LOGS_DIR)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
	@grep -E "^(stage|wns|tns|hold|util|cells|scan|drc|antenna|overflow)" $(LOGS_DIR)/$(1).log || true
endef

# ============================================================================
# Timing by mode
# ============================================================================

TIMING_STAGE ?= $(LAST_STAGE)
TIMING_MODES ?= func mbist shift

timing: $(RESULTS_DIR)/$(TIMING_STAGE).odb
	@for mode in $(TIMING_MODES); do \
	  STAGE_IN=$< MODE=$$mode MODE_SDC=$(SDC_PREFIX)$$mode.sdc \
	  $(LAYOUT_TOOL) -exit flow/report_timing.tcl > $(LOGS_DIR)/timing_$$mode.log 2>&1 || { tail -20 $(LOGS_DIR)/timing_$$mode.log; exit 1; }; \
	  grep -E "^(mode|wns|tns|worst)" $(LOGS_DIR)/timing_$$mode.log; \
	done

# Endpoint tables of the final stage as the flow times it, one corner a
# session as its last hold repairs do, for the comparison with sign-off
# (slack-compare)
ENDPOINTS_DIR    ?= build/checks/slack_compare/$(SIGNOFF_NAME)
ENDPOINTS_WINDOW ?= 60
ENDPOINTS_SETUP_WINDOW ?= 150

# It reads the stage as it stands and never builds it.
flow-endpoints:
	@test -f $(RESULTS_DIR)/$(TIMING_STAGE).odb || { echo "flow-endpoints: no $(RESULTS_DIR)/$(TIMING_STAGE).odb"; exit 1; }
	@rm -rf $(ENDPOINTS_DIR)/flow
	@for mode in $(TIMING_MODES); do for corner in $(CORNERS); do \
	  STAGE_IN=$(RESULTS_DIR)/$(TIMING_STAGE).odb MODE=$$mode MODE_SDC=$(SDC_PREFIX)$$mode.sdc CORNERS=$$corner \
	  ENDPOINTS_DIR=$(ENDPOINTS_DIR)/flow ENDPOINTS_WINDOW=$(ENDPOINTS_WINDOW) ENDPOINTS_SETUP_WINDOW=$(ENDPOINTS_SETUP_WINDOW) \
	  $(LAYOUT_TOOL) -exit flow/report_timing.tcl > $(LOGS_DIR)/endpoints_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS_DIR)/endpoints_$${mode}_$$corner.log; exit 1; }; \
	  grep -E "^(mode|wns|worst)" $(LOGS_DIR)/endpoints_$${mode}_$$corner.log; \
	done; done

# ============================================================================
# Checks in CI
# ============================================================================

CI_STAGE      := scan_stitch

# An SDC object that matches nothing is only a warning in the timer, so its
# message fails the run here.
ci-flow: $(RESULTS_DIR)/$(CI_STAGE).odb
	@for mode in func mbist shift; do \
	  STAGE_IN=$< MODE=$$mode $(LAYOUT_TOOL) -exit flow/ci_checks.tcl > $(LOGS_DIR)/ci_checks_$$mode.log 2>&1 \
	    || { tail -30 $(LOGS_DIR)/ci_checks_$$mode.log; exit 1; }; \
	  grep -E "^check" $(LOGS_DIR)/ci_checks_$$mode.log; \
	done
	@! grep -E "STA-[0-9]+.*(not found|does nothing|matches nothing)|SDC-002" $(LOGS_DIR)/ci_checks_*.log $(LOGS_DIR)/synth.log
	$(MAKE) --no-print-directory check-layout CHECK_STAGE=$(CI_STAGE)

# ============================================================================
# Equivalence
# ============================================================================

EQ_STAGE      ?= $(LAST_STAGE)
EQ_DIR         = $(realpath $(RESULTS_DIR))/eqcheck

# The checker refuses links and inputs in its own folder, so the job runs in
# the real build folder with its inputs one level below. Scan outputs are
# taken off both sides, and scan_en is held low.
equivalence: $(RESULTS_DIR)/$(EQ_STAGE).odb $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp -r $(RESULTS_DIR)/synth/stages $(EQ_DIR)/in/stages
	$(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LVT_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(LOGS_DIR)/eqcheck_ref.log 2>&1 \
	  || { tail -20 $(LOGS_DIR)/eqcheck_ref.log; false; }
	STAGE_IN=$< NETLIST_OUT=$(EQ_DIR)/in/net.v \
	$(LAYOUT_TOOL) -exit tools/eq_netlist.tcl > $(LOGS_DIR)/eqcheck_net.log 2>&1 \
	  || { tail -20 $(LOGS_DIR)/eqcheck_net.log; false; }
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	   echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	   echo "liberty_files: [$(shell echo $(LIB_FILES) | sed 's/ /, /g')]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [clk, apb_clk]"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 3600"; \
	   echo "report_json: eqcheck.json"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIV_TOOL) --config job.yaml > $(abspath $(LOGS_DIR))/eqcheck.log 2>&1 \
	  || { tail -30 $(abspath $(LOGS_DIR))/eqcheck.log; false; }
	@tail -5 $(LOGS_DIR)/eqcheck.log

# ============================================================================
# Hand-off views
# ============================================================================

# run_views CORNER, KIND, GRADE: one session at one corner that writes the
# parasitics (parasitics), a grade's timing model (model), the abstract and
# netlist (abstract) or a grade's constraints of one mode (func, shift or
# mbist)
define run_views
	@start=$$(date +%s); echo "views $(3) $(1) $(2): $(LAYOUT_TOOL) -exit flow/views.tcl"; \
	CORNERS=$(1) VIEW_KIND=$(2) STAGE_IN=$(RESULTS_DIR)/finish.odb VIEWS_DIR=$(VIEWS_DIR) \
	VIEW_NAME=$(call grade_name,$(3)) SDC_PREFIX=$(call grade_prefix,$(3)) GRADE_LABEL="$(GRADE_LABEL_$(3))" \
	VIEW_SDC=$(VIEWS_DIR)/sdc/$(notdir $(call grade_prefix,$(3)))func.sdc \
	$(LAYOUT_TOOL) -exit flow/views.tcl > $(LOGS_DIR)/views_$(3)_$(1)_$(2).log 2>&1 || { tail -30 $(LOGS_DIR)/views_$(3)_$(1)_$(2).log; exit 1; }; \
	echo "views $(3) $(1) $(2): $$(( $$(date +%s) - start )) s"
	@grep -E "^(wns|hold|insertion|sdc)" $(LOGS_DIR)/views_$(3)_$(1)_$(2).log || true
endef
