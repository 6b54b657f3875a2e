# ============================================================================
# eco.mk
# ECO build on the released layout
# ============================================================================

ECO_PATCH     := eco/$(ECO).patch
ECO_SCRIPT    := flow/$(ECO).tcl
ECO_INPUTS    := design.json tools/sim.mk $(wildcard rtl/*.sv tb/*.sv tb/*.mk macros/*.sv sim/cells/*.sv)

# ============================================================================
# Patched copy
# ============================================================================

# The copy holds all that the bench needs, so that its bench runs inside it.
# Its design description then names the copy's files.
$(ECO_SOURCE)/design.json: $(ECO_PATCH) $(ECO_INPUTS)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tools
	cp -r rtl tb macros sim design.json $(ECO_SOURCE)/
	cp tools/sim.mk $(ECO_SOURCE)/tools/
	patch -s -d $(ECO_SOURCE) -p1 < $(ECO_PATCH)
	sed -i -e 's#"rtl/#"$(ECO_SOURCE)/rtl/#g' -e 's#"tb/#"$(ECO_SOURCE)/tb/#g' $@

.PHONY: eco-source eco-bench eco-bench-random-start eco-bench-bad
eco-source: $(ECO_SOURCE)/design.json

$(RTL_FILES): $(ECO_SOURCE)/design.json
$(RESULTS_DIR)/hash/synth.hash: $(ECO_SOURCE)/design.json

# The copy's bench runs
eco-bench eco-bench-random-start eco-bench-bad: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/bench.mk $(patsubst eco-%,%,$@) BENCH_THREADS=$(THREADS)

# ============================================================================
# ECO stage
# ============================================================================

# The stage reads the released routed database and writes the ECO's own,
# under the name that the views and checks expect.
$(eval $(call hash_rule,$(ECO),$(BASE_RESULTS)/hash/finish.hash $(ECO_SCRIPT) $(FLOW_COMMON)))

# The synthesized copy is the reference of the equivalence checks, so it
# is built with the layout.
.PHONY: finish
finish: $(RESULTS_DIR)/finish.odb $(SYNTH_NETLIST)
$(RESULTS_DIR)/finish.odb: $(RESULTS_DIR)/hash/$(ECO).hash | $(BASE_RESULTS)/finish.odb $(REPORTS_DIR) $(LOGS_DIR)
	$(call run_layout,$(ECO),$(BASE_RESULTS)/finish.odb)

# Nets that the ECO routed again, added or removed, against the release
.PHONY: eco-nets
eco-nets: $(RESULTS_DIR)/finish.odb
	$(PYTHON) scripts/net_changes.py $(BASE_RESULTS)/final.def $(RESULTS_DIR)/final.def
