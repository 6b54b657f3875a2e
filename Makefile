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

# DFFHQx4 has no scan twin, and SDF and ICG cells come only from the RTL and the scan swap.
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*

export DESIGN_NAME THREADS PLATFORM_DIR RESULTS_DIR REPORTS_DIR LIB_FILES SDC_FILE

# ============================================================================
# Stages
# ============================================================================

# Each stage reads the checkpoint of the one before and writes its own. A
# stage runs again when the content of its inputs changes: its hash file
# holds a digest of its scripts, settings and the hash of the stage before.
LAYOUT_STAGES := floorplan power_grid scan_swap global_place scan_stitch detail_place
LATER_STAGES  := cts route eco finish
FLOW_COMMON   := flow/settings.tcl flow/read_kit.tcl $(SDC_SOURCES)

SYNTH_NETLIST := $(RESULTS_DIR)/synth/$(DESIGN_NAME).v

.DELETE_ON_ERROR:
.PHONY: all synth floorplan power_grid scan_swap global_place scan_stitch detail_place \
        ci-flow eqcheck check-layout check-layout-bad picture timing clean FORCE

all: detail_place

$(RESULTS_DIR)/hash $(REPORTS_DIR) $(LOGS_DIR):
	@mkdir -p $@

# hash_rule NAME, FILES: a digest that changes only with the files' content
define hash_rule
$(RESULTS_DIR)/hash/$(1).hash: $(filter %.hash,$(2)) FORCE | $(RESULTS_DIR)/hash
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call hash_rule,synth,$(RTL_FILES) $(SDC_SOURCES) tools/synth.tcl tools/flow.mk))
$(eval $(call hash_rule,floorplan,$(RESULTS_DIR)/hash/synth.hash flow/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call hash_rule,power_grid,$(RESULTS_DIR)/hash/floorplan.hash flow/power_grid.tcl $(FLOW_COMMON)))
$(eval $(call hash_rule,scan_swap,$(RESULTS_DIR)/hash/power_grid.hash flow/scan_swap.tcl $(FLOW_COMMON)))
$(eval $(call hash_rule,global_place,$(RESULTS_DIR)/hash/scan_swap.hash flow/global_place.tcl $(FLOW_COMMON)))
$(eval $(call hash_rule,scan_stitch,$(RESULTS_DIR)/hash/global_place.hash flow/scan_stitch.tcl $(FLOW_COMMON)))
$(eval $(call hash_rule,detail_place,$(RESULTS_DIR)/hash/scan_stitch.hash flow/detail_place.tcl $(FLOW_COMMON)))

# stage_rule NAME, PREVIOUS CHECKPOINT
define stage_rule
$(1): $(RESULTS_DIR)/$(1).odb
$(RESULTS_DIR)/$(1).odb: $(RESULTS_DIR)/hash/$(1).hash | $(2) $(REPORTS_DIR) $(LOGS_DIR)
	$$(call run_layout,$(1),$(2))
endef

$(eval $(call stage_rule,floorplan,$(SYNTH_NETLIST)))
$(eval $(call stage_rule,power_grid,$(RESULTS_DIR)/floorplan.odb))
$(eval $(call stage_rule,scan_swap,$(RESULTS_DIR)/power_grid.odb))
$(eval $(call stage_rule,global_place,$(RESULTS_DIR)/scan_swap.odb))
$(eval $(call stage_rule,scan_stitch,$(RESULTS_DIR)/global_place.odb))
$(eval $(call stage_rule,detail_place,$(RESULTS_DIR)/scan_stitch.odb))

synth: $(SYNTH_NETLIST)

include tools/flow.mk
-include model/model.mk
-include tb/bench.mk

# ============================================================================
# Layout checks and picture
# ============================================================================

CHECK_STAGE   ?= detail_place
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
	PICTURE_PNG=$(RESULTS_DIR)/$(DESIGN_NAME)_placed.png \
	$(OPENROAD) -no_init -gui -exit flow/picture.tcl > $(LOGS_DIR)/picture.log 2>&1 || { tail -20 $(LOGS_DIR)/picture.log; false; }
	@echo $(RESULTS_DIR)/$(DESIGN_NAME)_placed.png

clean:
	rm -rf $(RESULTS_DIR)
