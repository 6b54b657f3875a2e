# ============================================================================
# Makefile
# Build of the VSQ block from RTL to placed layout
# ============================================================================

DESIGN_NAME   := vsq
THREADS       ?= 8
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

FLOW_DIR      := build/flow
RESULTS_DIR   := $(FLOW_DIR)/$(DESIGN_NAME)
REPORTS_DIR   := $(RESULTS_DIR)/reports
LOGS_DIR      := $(RESULTS_DIR)/logs

# ============================================================================
# Sources
# ============================================================================

RTL_FILES     ?= rtl/vsq_pkg.sv $(filter-out rtl/vsq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC      := constraints/vsq_func.sdc
SDC_MBIST     := constraints/vsq_mbist.sdc
SDC_SHIFT     := constraints/vsq_shift.sdc
SDC_FILE      := constraints/vsq_layout.sdc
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

# DFFHQx4 has no scan twin, and SDF and ICG cells come only from the RTL and the scan swap.
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*

export DESIGN_NAME THREADS PLATFORM_DIR RESULTS_DIR REPORTS_DIR LIB_FILES SDC_FILE DONT_USE
export CORNERS SLOW_LIB_FILES FAST_LIB_FILES

# ============================================================================
# Stages
# ============================================================================

# Each stage reads the checkpoint of the one before and writes its own. A
# stage runs again when the content of its inputs changes: its hash file
# holds a digest of its script, the common settings and the hash of the
# stage before.
LAYOUT_STAGES := floorplan power_grid scan_swap global_place scan_stitch detail_place cts global_route \
                 detail_route eco finish
FLOW_COMMON   := flow/settings.tcl flow/read_kit.tcl $(SDC_SOURCES)

SYNTH_NETLIST := $(RESULTS_DIR)/synth/$(DESIGN_NAME).v
LAST_STAGE    := $(lastword $(LAYOUT_STAGES))

.DELETE_ON_ERROR:
.PHONY: all synth $(LAYOUT_STAGES) ci ci-flow eqcheck timing check-layout check-layout-bad picture clean FORCE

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

$(eval $(call hash_rule,synth,$(RTL_FILES) $(SDC_SOURCES) tools/synth.tcl tools/flow.mk))

previous = $(if $(filter 1,$(1)),synth,$(word $(shell expr $(1) - 1),$(LAYOUT_STAGES)))
previous_output = $(if $(filter 1,$(1)),$(SYNTH_NETLIST),$(RESULTS_DIR)/$(call previous,$(1)).odb)
$(foreach index,$(shell seq $(words $(LAYOUT_STAGES))), \
  $(eval $(call stage_rule,$(word $(index),$(LAYOUT_STAGES)),$(call previous,$(index)),$(call previous_output,$(index)))))

synth: $(SYNTH_NETLIST)

include tools/flow.mk
-include model/model.mk
-include tb/bench.mk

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
# Layout checks and picture
# ============================================================================

CHECK_STAGE   ?= $(LAST_STAGE)
OPENROAD      ?= openroad

check-layout: $(RESULTS_DIR)/$(CHECK_STAGE).odb
	CHECK_DEF=$(RESULTS_DIR)/$(CHECK_STAGE).def CHECK_SETTINGS=$(CHECK_SETTINGS) \
	$(OPENROAD) -no_init -exit scripts/check_layout.tcl

# The same check with settings that break the targets must fail.
check-layout-bad: $(RESULTS_DIR)/$(CHECK_STAGE).odb
	@if $(MAKE) --no-print-directory check-layout CHECK_SETTINGS=tests/cases/check_layout_bad.tcl; then \
	  echo "check-layout passed a bad case"; false; \
	else \
	  echo "check-layout failed the bad case, as it must"; \
	fi

picture: $(RESULTS_DIR)/$(CHECK_STAGE).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_DIR)/$(CHECK_STAGE).def \
	PICTURE_PNG=$(realpath $(RESULTS_DIR))/$(DESIGN_NAME)_placed.png \
	$(OPENROAD) -no_init -exit flow/picture.tcl > $(LOGS_DIR)/picture.log 2>&1 || { tail -20 $(LOGS_DIR)/picture.log; false; }
	@ls $(RESULTS_DIR)/$(DESIGN_NAME)_placed.png

# ============================================================================
# Continuous integration
# ============================================================================

SIGNOFF       ?= signoff
SIGNOFF_CONF  ?= signoff/$(DESIGN_NAME).toml

ci:
	$(SIGNOFF) run $(SIGNOFF_CONF) --only lock,design,bench
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory eqcheck EQ_STAGE=$(CI_STAGE)
	$(SIGNOFF) run $(SIGNOFF_CONF) --early $(RESULTS_DIR)/$(CI_STAGE).def

clean:
	rm -rf $(RESULTS_DIR)
