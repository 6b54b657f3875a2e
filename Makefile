# ============================================================================
# Makefile
# Build of the VSQ block from RTL to placed layout
# ============================================================================

DESIGN_NAME   := vsq
THREADS       ?= 8
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

FLOW_DIR      ?= build/flow
BASE_RESULTS  := $(FLOW_DIR)/$(DESIGN_NAME)

# An ECO is built on the routed base layout, from a patched copy of the RTL
# and bench, into a folder of its own: make ... ECO=NAME. ECO 2 (eco/) was
# built on release 2.2 and its RTL change is now in rtl/, so it builds only
# from a checkout of that release (tag v2.2).
ECO_NAMES     :=
ECO           ?=
ifneq ($(filter eco2,$(ECO)),)
$(error ECO 2 builds on the layout of release 2.2: check out tag v2.2 (commit 5fd219d) to rebuild it)
endif
ifeq ($(ECO),)
RESULTS_DIR   := $(BASE_RESULTS)
else
ECO_DIR       := build/$(ECO)
ECO_SOURCE    := $(ECO_DIR)/src
RESULTS_DIR   := $(ECO_DIR)/$(DESIGN_NAME)
CHECKS_DIR    := $(ECO_DIR)/checks
TB_DIR        := $(ECO_SOURCE)/tb
CHECK_STAGE   := finish
CHECK_LAYOUT_DEF := $(RESULTS_DIR)/final.def
CHECK_REPORTS := $(BASE_RESULTS)/reports
SCAN_REPORT   := $(BASE_RESULTS)/reports/scan_chains.rpt
SPARE_TABLE   := $(BASE_RESULTS)/spare_cells.tsv
SPARE_USED    := $(RESULTS_DIR)/spare_used.tsv
endif

# One layout serves both speed grades. It is implemented at the faster one,
# and GRADE selects the constraints, views and sign-off run that timing
# reports and the grade's own checks read.
GRADES        := 850mhz 1ghz
FLOW_GRADE    := 1ghz
GRADE         ?= $(FLOW_GRADE)
grade_prefix   = constraints/vsq_$(if $(filter 1ghz,$(1)),1ghz_)
grade_name     = $(DESIGN_NAME)$(if $(filter 1ghz,$(1)),_1ghz)
SDC_PREFIX    := $(call grade_prefix,$(GRADE))
signoff_name   = $(DESIGN_NAME)$(if $(2),_$(2))$(if $(filter 1ghz,$(1)),_1ghz)
SIGNOFF_NAME  := $(call signoff_name,$(GRADE),$(ECO))
GRADE_LABEL_850mhz := 850 MHz
GRADE_LABEL_1ghz   := 1 GHz
IR_DIR        ?= build/signoff/$(SIGNOFF_NAME)/ir
POWER_TSV     ?= build/signoff/$(SIGNOFF_NAME)/power/instances.tsv
REPORTS_DIR   := $(RESULTS_DIR)/reports
LOGS_DIR      := $(RESULTS_DIR)/logs

# ============================================================================
# Sources
# ============================================================================

RTL_FILES     ?= $(ECO_SOURCE:%=%/)rtl/vsq_pkg.sv \
                 $(addprefix $(ECO_SOURCE:%=%/),$(filter-out rtl/vsq_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SDC_FILE      := $(call grade_prefix,$(FLOW_GRADE))layout.sdc
SDC_SOURCES   := $(wildcard constraints/*.sdc)

LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
LVT_LIBS      := $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SLVT_LIBS     := $(subst _LVT_,_SLVT_,$(LVT_LIBS))
MACRO_LIBS    := $(LIB_DIR)/fakeregfile_64x64.lib
LIB_FILES     := $(LVT_LIBS) $(SLVT_LIBS) $(MACRO_LIBS)

# Layout repairs setup at the slow corner and hold at both. The bank macro
# has one typical view, which serves both corners.
CORNERS       ?= slow fast
SLOW_LIB_FILES := $(LIB_FILES)
FAST_LIB_FILES := $(subst _SS_,_FF_,$(LVT_LIBS) $(SLVT_LIBS)) $(MACRO_LIBS)

# Cells kept out, each with its reason in the list. The delay cells are
# left to layout repair, which uses them for hold.
DONT_USE_LIST := flow/dont_use.tsv
SYNTH_DONT_USE := $(shell awk -F'\t' '!/^\#/ && NF == 3 { print $$1 }' $(DONT_USE_LIST))
DONT_USE      := $(shell awk -F'\t' '!/^\#/ && NF == 3 && $$2 == "all" { print $$1 }' $(DONT_USE_LIST))

export DESIGN_NAME THREADS PLATFORM_DIR RESULTS_DIR REPORTS_DIR LIB_FILES SDC_FILE SDC_PREFIX DONT_USE
export CORNERS SLOW_LIB_FILES FAST_LIB_FILES

# ============================================================================
# Stages
# ============================================================================

# Each stage reads the checkpoint of the one before and writes its own. A
# stage runs again when the content of its inputs changes: its hash file
# holds a digest of its script, the common settings and the hash of the
# stage before.
LAYOUT_STAGES := floorplan power_grid scan_swap global_place scan_stitch spare_cells detail_place cts global_route \
                 detail_route eco eco_fast eco_shift eco_shift_fast eco_rules finish

# The ECO stages on the routed database time one corner a session, as
# sign-off does, so that the port budgets count from the register that
# sign-off takes for the mean arrival at that corner. Setup is repaired at
# the slow corner. The last one repairs slew, capacitance and fanout with
# both corners loaded.
STAGE_CORNERS_eco            := slow
STAGE_CORNERS_eco_fast       := fast
STAGE_CORNERS_eco_shift      := slow
STAGE_CORNERS_eco_shift_fast := fast
FLOW_COMMON   := flow/settings.tcl flow/read_kit.tcl flow/scan_procs.tcl tools/cts_options.tcl $(DONT_USE_LIST) $(SDC_SOURCES)

SYNTH_NETLIST := $(RESULTS_DIR)/synth/$(DESIGN_NAME).v
LAST_STAGE    := $(lastword $(LAYOUT_STAGES))

.DELETE_ON_ERROR:
.PHONY: all synth $(LAYOUT_STAGES) ci ci-flow equivalence timing check-layout check-layout-bad check-skew check-skew-bad bumps \
        signoff picture clean FORCE

all: $(LAST_STAGE) gds

$(RESULTS_DIR)/hash $(REPORTS_DIR) $(LOGS_DIR):
	@mkdir -p $@

# hash_rule NAME, FILES: a digest that changes only with the files' content
define hash_rule
$(RESULTS_DIR)/hash/$(1).hash: $(filter %.hash,$(2)) FORCE | $(RESULTS_DIR)/hash
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# stage_rule NAME, PREVIOUS NAME, PREVIOUS OUTPUT
define stage_rule
$(eval $(call hash_rule,$(1),$(RESULTS_DIR)/hash/$(2).hash flow/$(1).tcl $(FLOW_COMMON)))
$(1): $(RESULTS_DIR)/$(1).odb
$(RESULTS_DIR)/$(1).odb: $(RESULTS_DIR)/hash/$(1).hash | $(3) $(REPORTS_DIR) $(LOGS_DIR)
	$$(call run_layout,$(1),$(3))
endef

$(eval $(call hash_rule,synth,$(RTL_FILES) $(SDC_SOURCES) $(DONT_USE_LIST) tools/synth.tcl tools/flow.mk))

ifeq ($(ECO),)
previous = $(if $(filter 1,$(1)),synth,$(word $(shell expr $(1) - 1),$(LAYOUT_STAGES)))
previous_output = $(if $(filter 1,$(1)),$(SYNTH_NETLIST),$(RESULTS_DIR)/$(call previous,$(1)).odb)
$(foreach index,$(shell seq $(words $(LAYOUT_STAGES))), \
  $(eval $(call stage_rule,$(word $(index),$(LAYOUT_STAGES)),$(call previous,$(index)),$(call previous_output,$(index)))))
else
include eco/eco.mk
endif

synth: $(SYNTH_NETLIST)

include tools/flow.mk
-include model/model.mk
-include tb/bench.mk
-include tb/unit.mk
-include scripts/checks.mk
-include scripts/compare.mk

# ============================================================================
# GDS
# ============================================================================

PYTHON        ?= python3
FINAL_DEF     := $(RESULTS_DIR)/final.def
FINAL_GDS     := $(RESULTS_DIR)/final.gds
LEF_FILES     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS      := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: gds
gds: $(FINAL_GDS)

# The kit has no layout of the bank macro, so it stays a black box.
$(FINAL_GDS): $(RESULTS_DIR)/finish.odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LEF_FILES) --gds $(CELL_GDS) --allow-empty 'fakeregfile_.*' --out $@ \
	  > $(LOGS_DIR)/merge_gds.log 2>&1 || { tail -20 $(LOGS_DIR)/merge_gds.log; rm -f $@; false; }
	@tail -3 $(LOGS_DIR)/merge_gds.log

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS_DIR     := $(RESULTS_DIR)/views
VIEW_MODES    := func shift mbist
VIEW_FILES    := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .lef .v _slow.spef _fast.spef) \
                 $(foreach grade,$(GRADES),$(addprefix $(VIEWS_DIR)/$(call grade_name,$(grade)),_slow.lib _fast.lib $(VIEW_MODES:%=_%.sdc)))

# Views kept in the repository. The pin table is that of release 1.1's
# abstract, which check-pins holds every new abstract to, so only pin-table
# rewrites it.
VIEWS_KEPT    := views$(ECO:%=/%)
KEPT_FILES    := $(DESIGN_NAME).lef $(foreach grade,$(GRADES),$(addprefix $(call grade_name,$(grade)),_slow.lib _fast.lib))
PIN_TABLE     := doc/pin_order.rst

.PHONY: views views-commit pin-table
views: $(VIEW_FILES)

# The constraints without their driving cells, which a timing model would
# count into every arc
$(VIEWS_DIR)/sdc/copied: $(SDC_SOURCES)
	@mkdir -p $(dir $@)
	for file in $(SDC_SOURCES); do \
	  sed -e '/set_driving_cell/d' -e 's#constraints/#$(VIEWS_DIR)/sdc/#' $$file > $(VIEWS_DIR)/sdc/$$(basename $$file); \
	done
	touch $@

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Parasitics of one corner, which the views of both grades read
$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(RESULTS_DIR)/finish.odb flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call run_views,$*,parasitics,$(FLOW_GRADE))

# grade_views GRADE: the timing model of each corner, each in a session with
# only its own corner's libraries loaded, and the constraints of each mode
define grade_views
$(VIEWS_DIR)/$(call grade_name,$(1))_slow.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef $(VIEWS_DIR)/sdc/copied flow/views.tcl
	$$(call run_views,slow,model,$(1))

$(VIEWS_DIR)/$(call grade_name,$(1))_fast.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef $(VIEWS_DIR)/sdc/copied flow/views.tcl
	$$(call run_views,fast,model,$(1))

$(VIEWS_DIR)/$(call grade_name,$(1))_%.sdc: $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef $(SDC_SOURCES) flow/views.tcl
	$$(call run_views,slow,$$*,$(1))
endef
$(foreach grade,$(GRADES),$(eval $(call grade_views,$(grade))))

$(VIEWS_DIR)/$(DESIGN_NAME).raw.lef: $(RESULTS_DIR)/finish.odb flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call run_views,slow,abstract,$(FLOW_GRADE))

$(VIEWS_DIR)/$(DESIGN_NAME).v: $(VIEWS_DIR)/$(DESIGN_NAME).raw.lef

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEWS_DIR)/$(DESIGN_NAME).raw.lef flow/abstract_lef.py rtl/$(DESIGN_NAME).sv
	$(PYTHON) flow/abstract_lef.py --lef $< --rtl rtl/$(DESIGN_NAME).sv \
	  --def $(FINAL_DEF) --layer M7 --supply-layers M8 M9 --out $@

# The abstract and the timing models are committed, and the sign-off command
# compares them with the ones just built.
views-commit: $(addprefix $(VIEWS_DIR)/,$(KEPT_FILES))
	@mkdir -p $(VIEWS_KEPT)
	cp $^ $(VIEWS_KEPT)/

pin-table:
	$(PYTHON) scripts/pin_table.py --lef $(VIEWS_KEPT)/$(DESIGN_NAME).lef --out $(PIN_TABLE)

# ============================================================================
# Clock skew
# ============================================================================

SKEW_LIMIT    ?= 80

# Skew over all core clock sinks, bank pins included, on the routed layout
# with its extracted parasitics at both corners
check-skew: $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef $(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef
	SKEW_DEF=$(FINAL_DEF) SKEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_%s.spef SKEW_LIMIT=$(SKEW_LIMIT) \
	$(OPENROAD) -no_init -exit scripts/clock_skew.tcl > $(LOGS_DIR)/clock_skew.log 2>&1 \
	  || { grep -E "^(corner|slow|fast| +earliest|bank|skew|Error)" $(LOGS_DIR)/clock_skew.log; false; }
	@grep -E "^(corner|slow|fast| +earliest|bank|skew)" $(LOGS_DIR)/clock_skew.log

# A limit that no tree meets must fail.
check-skew-bad:
	@if $(MAKE) --no-print-directory check-skew SKEW_LIMIT=1; then \
	  echo "check-skew passed a limit of 1 ps"; false; \
	else \
	  echo "check-skew failed a limit of 1 ps, as it must"; \
	fi

# ============================================================================
# Bumps
# ============================================================================

# The feed points follow the M9 straps of the final DEF, so the generated
# file is written again after each layout and committed with it.
bumps: $(FINAL_DEF)
	$(PYTHON) scripts/bumps.py $(FINAL_DEF) --out signoff/$(DESIGN_NAME).bumps.toml

# ============================================================================
# Layout checks and picture
# ============================================================================

CHECK_STAGE   ?= detail_place
CHECK_LAYOUT_DEF ?= $(RESULTS_DIR)/$(CHECK_STAGE).def
CHECK_REPORTS ?= $(REPORTS_DIR)
OPENROAD      ?= openroad

# An item that misses its target fails the check unless signoff/pending, the
# project's list of open items, holds a row for it (check-layout-ITEM).
CHECK_PENDING ?= signoff/pending

check-layout: $(RESULTS_DIR)/$(CHECK_STAGE).odb
	CHECK_DEF=$(CHECK_LAYOUT_DEF) CHECK_SETTINGS=$(CHECK_SETTINGS) REPORTS_DIR=$(CHECK_REPORTS) \
	CHECK_PENDING=$(CHECK_PENDING) $(OPENROAD) -no_init -exit scripts/check_layout.tcl

# The same check must fail with settings that break the targets, with a
# starting utilization of 0.492 and no row for it in a copy of the list of
# open items, and with a row in that list for an item that passes.
CHECK_BAD_DIR := build/checks/layout_bad

check-layout-bad: $(RESULTS_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(CHECK_BAD_DIR)
	@grep -v '^check-layout-' $(CHECK_PENDING) > $(CHECK_BAD_DIR)/pending_without_layout || true
	@{ cat $(CHECK_PENDING); echo "check-layout-aspect  an item that passes"; } > $(CHECK_BAD_DIR)/pending_with_aspect
	@if $(MAKE) --no-print-directory check-layout CHECK_SETTINGS=tests/cases/check_layout_bad.tcl; then \
	  echo "check-layout passed a bad case"; false; \
	else \
	  echo "check-layout failed the bad case, as it must"; \
	fi
	@if $(MAKE) --no-print-directory check-layout CHECK_REPORTS=tests/cases/check_layout_outline \
	    CHECK_PENDING=$(CHECK_BAD_DIR)/pending_without_layout; then \
	  echo "check-layout passed a missed utilization that is not in the list of open items"; false; \
	else \
	  echo "check-layout failed a missed utilization that is not in the list of open items, as it must"; \
	fi
	@if $(MAKE) --no-print-directory check-layout CHECK_PENDING=$(CHECK_BAD_DIR)/pending_with_aspect; then \
	  echo "check-layout passed a row of open items under which the item passes"; false; \
	else \
	  echo "check-layout failed a row of open items under which the item passes, as it must"; \
	fi

picture: $(RESULTS_DIR)/$(CHECK_STAGE).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_DIR)/$(CHECK_STAGE).def \
	PICTURE_PNG=$(realpath $(RESULTS_DIR))/$(DESIGN_NAME)_placed.png \
	$(OPENROAD) -no_init -exit flow/picture.tcl > $(LOGS_DIR)/picture.log 2>&1 || { tail -20 $(LOGS_DIR)/picture.log; false; }
	@ls $(RESULTS_DIR)/$(DESIGN_NAME)_placed.png

PICTURE_DIR   ?= build/pictures
UNITS_DEF     ?= $(FINAL_DEF)
DROP_DIR      ?= build/signoff/$(SIGNOFF_NAME)/ir
DROP_DEF      ?= $(FINAL_DEF)
DROP_LIBERTY  ?= $(firstword $(LVT_LIBS))
FEED_POINTS   ?= signoff/$(DESIGN_NAME).bumps.toml

.PHONY: picture-units drop-map

# The pictures name the run that made them, for example PICTURE_RUN="run 31,
# 1 GHz".
PICTURE_RUN   ?=

# The inputs are not prerequisites, so that a missing one stops the target
# with the script's message instead of starting the flow.
picture-units:
	$(PYTHON) flow/picture_units.py --def $(UNITS_DEF) --lef $(LEF_FILES) --run "$(PICTURE_RUN)" \
	  --picture $(PICTURE_DIR)/$(DESIGN_NAME)_units.png 800 --picture $(PICTURE_DIR)/$(DESIGN_NAME)_units_small.png 400

# Feed points are drawn when FEED_POINTS names a file, which must match the
# bumps of the analysed run.
drop-map:
	$(PYTHON) scripts/drop_map.py --ir-dir $(DROP_DIR) --liberty $(DROP_LIBERTY) --def $(DROP_DEF) --lef $(LEF_FILES) \
	  $(if $(FEED_POINTS),--feed-points $(FEED_POINTS)) --title "VSQ static IR drop at the virus load" --run "$(PICTURE_RUN)" \
	  --out $(PICTURE_DIR)/$(DESIGN_NAME)_drop.png

# ============================================================================
# Continuous integration
# ============================================================================

SIGNOFF       ?= signoff
SIGNOFF_CONF  ?= signoff/$(SIGNOFF_NAME).toml

# Function checks with mutants and coverage, the flow through scan stitching
# with its checks, equivalence, the early sign-off run and the own checks'
# bad cases, each counted in the closing line.
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# ============================================================================
# Sign-off
# ============================================================================

# The project's own checks: every check-NAME target of the make files but
# the bad cases and the groups.
OWN_CHECKS    ?= $(filter-out %-bad check-all,$(shell sed -n 's/^\(check-[a-z0-9-]*\):.*/\1/p' $(MAKEFILE_LIST)))

# The design description of the 1 GHz grade: every bench run at its period
GRADE_DESIGN  := $(or $(ECO_DIR),build)/grade/design_1ghz.json
DESIGN_JSON   := $(or $(ECO_SOURCE:%=%/design.json),design.json)

.PHONY: grade-design
grade-design: $(GRADE_DESIGN)
$(GRADE_DESIGN): $(DESIGN_JSON) scripts/grade_design.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/grade_design.py --design $(DESIGN_JSON) --period-ns 1.0 \
	  --sdc $(call grade_prefix,1ghz)func.sdc --out $@

# The base layout and each ECO in ECO_NAMES are built once from nothing and
# signed off at both grades. The two grades of one layout run side by side, a
# minute apart, each with its own log, and the ECOs' runs start when those
# of the base have ended, beside the base's own checks. The equivalence
# proof and the checks whose figures do not depend on the grade run once on
# each final netlist, the power and drop checks at each grade.
SIGNOFF_THREADS ?= 7
layout_confs     = $(foreach grade,$(GRADES),signoff/$(call signoff_name,$(grade),$(1)).toml)
SIGNOFF_CONFS   := $(call layout_confs,) $(foreach eco,$(ECO_NAMES),$(call layout_confs,$(eco)))
GRADE_CHECKS    := check-ir-windows check-bank-power power-split

# signoff_runs CONFIGURATIONS: side by side, failing if any run fails
define signoff_runs
pids=""; for conf in $(1); do \
  $(SIGNOFF) run $$conf -j $(SIGNOFF_THREADS) --record > build/$$(basename $$conf .toml).signoff.log 2>&1 & \
  pids="$$pids $$!"; sleep 60; \
done; result=0; for pid in $$pids; do wait $$pid || result=1; done; exit $$result
endef

# own_checks ECO: the project's checks on one layout
define own_checks
$(MAKE) --no-print-directory -k ECO=$(1) equivalence $(filter-out $(GRADE_CHECKS),$(OWN_CHECKS)) || status=1; \
for grade in $(GRADES); do $(MAKE) --no-print-directory -k ECO=$(1) GRADE=$$grade $(GRADE_CHECKS) || status=1; done
endef

signoff:
	rm -rf $(BASE_RESULTS) $(addprefix build/,$(ECO_NAMES)) build/grade
	$(MAKE) --no-print-directory all views
	$(MAKE) --no-print-directory bumps grade-design
	for eco in $(ECO_NAMES); do $(MAKE) --no-print-directory ECO=$$eco all views grade-design || exit 1; done
	@status=0; \
	( $(call signoff_runs,$(call layout_confs,)) ) || status=1; \
	( $(call signoff_runs,$(foreach eco,$(ECO_NAMES),$(call layout_confs,$(eco)))) ) & ecos=$$!; \
	$(call own_checks,); \
	wait $$ecos || status=1; \
	for conf in $(SIGNOFF_CONFS); do cat build/$$(basename $$conf .toml).signoff.log; done; \
	for eco in $(ECO_NAMES); do $(call own_checks,$$eco); done; \
	exit $$status

clean:
	rm -rf $(RESULTS_DIR)
