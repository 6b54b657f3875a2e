# ============================================================================
# eco.mk
# ECO build on the routed base layout
# ============================================================================

ECO_PATCH     := eco/$(ECO).patch
ECO_SCRIPT    := flow/$(ECO).tcl
ECO_INPUTS    := design.json tools/sim.mk doc/interface.rst \
                 $(wildcard rtl/*.sv tb/*.sv tb/*.mk macros/*.sv sim/cells/*.sv)

# ============================================================================
# Patched copy
# ============================================================================

# The copy holds all that the bench needs, so that its bench runs inside it.
# Its design description then names the copy's files.
$(ECO_SOURCE)/design.json: $(ECO_PATCH) $(ECO_INPUTS)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tools $(ECO_SOURCE)/doc
	cp -r rtl tb macros sim design.json $(ECO_SOURCE)/
	cp tools/sim.mk $(ECO_SOURCE)/tools/
	cp doc/interface.rst $(ECO_SOURCE)/doc/
	patch -s -d $(ECO_SOURCE) -p1 < $(ECO_PATCH)
	sed -i -e 's#"rtl/#"$(ECO_SOURCE)/rtl/#g' -e 's#"tb/#"$(ECO_SOURCE)/tb/#g' $@

.PHONY: eco-source eco-bench eco-bench-verilator eco-bench-simulator eco-bench-bad eco-layers eco-paths
eco-source: $(ECO_SOURCE)/design.json

$(RTL_FILES): $(ECO_SOURCE)/design.json
$(RESULTS_DIR)/hash/synth.hash: $(ECO_SOURCE)/design.json

# The copy's bench runs
eco-bench eco-bench-verilator eco-bench-simulator eco-bench-bad: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/bench.mk $(patsubst eco-%,%,$@) BENCH_THREADS=$(THREADS)

# ============================================================================
# ECO stages
# ============================================================================

# The change on the routed base database, the changed nets routed in a
# scratch layout that holds every other net as fixed special wiring, and
# the ECO's database from the patched DEF with their wiring spliced in.
# The last stage fails if any other net or any cell differs from the base.
$(eval $(call hash_rule,$(ECO),$(BASE_RESULTS)/hash/finish.hash $(ECO_SCRIPT) $(FLOW_COMMON)))
$(RESULTS_DIR)/$(ECO).odb: $(RESULTS_DIR)/hash/$(ECO).hash | $(BASE_RESULTS)/finish.odb $(REPORTS_DIR) $(LOGS_DIR)
	$(call run_layout,$(ECO),$(BASE_RESULTS)/finish.odb)

$(eval $(call hash_rule,eco_route,$(RESULTS_DIR)/hash/$(ECO).hash flow/eco_route.tcl $(FLOW_COMMON)))
$(RESULTS_DIR)/eco_route.odb: $(RESULTS_DIR)/hash/eco_route.hash | $(RESULTS_DIR)/$(ECO).odb
	$(call run_layout,eco_route,$(RESULTS_DIR)/$(ECO)_scratch.def)

ECO_CHECKS    := scripts/def_splice.py scripts/net_changes.py scripts/check_spares.py
$(eval $(call hash_rule,finish,$(RESULTS_DIR)/hash/eco_route.hash flow/eco_finish.tcl $(ECO_CHECKS) $(FLOW_COMMON)))
$(RESULTS_DIR)/finish.odb: $(RESULTS_DIR)/hash/finish.hash | $(RESULTS_DIR)/eco_route.odb
	$(PYTHON) scripts/def_splice.py --into $(RESULTS_DIR)/$(ECO)_patched.def --routed $(RESULTS_DIR)/eco_route.def \
	  --nets $(RESULTS_DIR)/$(ECO)_nets.txt --out $(RESULTS_DIR)/$(ECO)_spliced.def
	$(call run_layout,eco_finish,$(RESULTS_DIR)/$(ECO)_spliced.def)
	$(PYTHON) scripts/net_changes.py --base $(BASE_RESULTS)/final.def --other $(RESULTS_DIR)/final.def \
	  --changed-file $(RESULTS_DIR)/$(ECO)_nets.txt --report $(REPORTS_DIR)/net_changes.rpt
	$(PYTHON) scripts/check_spares.py --def $(RESULTS_DIR)/final.def --table $(SPARE_TABLE) --used $(SPARE_USED)

# The synthesized copy is the reference of the equivalence checks, so it
# is built with the layout.
.PHONY: finish
finish: $(RESULTS_DIR)/finish.odb $(SYNTH_NETLIST)

# GDS layers that differ from the base
eco-layers: $(FINAL_GDS)
	$(PYTHON) scripts/gds_layers.py --base $(BASE_RESULTS)/final.gds --other $(FINAL_GDS) --top $(DESIGN_NAME) \
	  --out $(REPORTS_DIR)/gds_layers.rst

# Slack of the changed paths on the base and the ECO at each corner of the
# grade, from the parasitics of the views
ECO_PATH_NETS  = $(shell awk -F'\t' '{ n = split($$2, pins, ","); for (i = 1; i <= n; i++) { sub(/^[A-Z0-9]+=/, "", pins[i]); print pins[i] } }' $(SPARE_USED))
eco-paths: $(RESULTS_DIR)/views/$(DESIGN_NAME)_slow.spef $(RESULTS_DIR)/views/$(DESIGN_NAME)_fast.spef
	@for layout in base $(ECO); do for corner in slow fast; do \
	  results=$$( [ $$layout = base ] && echo $(BASE_RESULTS) || echo $(RESULTS_DIR) ); \
	  PATHS_LAYOUT=$$layout PATHS_CORNER=$$corner PATHS_DEF=$$results/final.def \
	  PATHS_SPEF=$$results/views/$(DESIGN_NAME)_$$corner.spef PATHS_SDC=$(SDC_PREFIX)func.sdc \
	  PATHS_NETS="$(ECO_PATH_NETS)" $(OPENROAD) -no_init -exit scripts/eco_paths.tcl 2>&1 | grep -E "^(base|$(ECO)) |Error" \
	    || { echo "eco-paths: no figures for $$layout at $$corner"; exit 1; }; \
	done; done
