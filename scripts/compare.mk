# ============================================================================
# compare.mk
# Layer and net comparison of two layouts
# ============================================================================

COMPARE_DIR    ?= build/compare
DESIGN_NAME    ?= vsq
PYTHON         ?= python3
GDS_BAD_SOURCE ?=
DEF_BAD_SOURCE ?= tests/cases/net_changes_bad.def

.PHONY: gds-layers gds-layers-bad net-changes net-changes-bad

# ============================================================================
# GDS layers
# ============================================================================

# GDS_EXPECT_CHANGED, once set, lists the layers that must differ and no
# others; set to nothing, it expects no layer to change.
gds-layers:
	@[ -n "$(GDS_BASE)" ] && [ -n "$(GDS_OTHER)" ] || { echo "gds-layers: set GDS_BASE and GDS_OTHER"; false; }
	@mkdir -p $(COMPARE_DIR)
	$(PYTHON) scripts/gds_layers.py --base $(GDS_BASE) --other $(GDS_OTHER) --top $(DESIGN_NAME) \
	  --out $(COMPARE_DIR)/gds_layers.rst \
	  $(if $(filter undefined,$(origin GDS_EXPECT_CHANGED)),,--expect-changed "$(GDS_EXPECT_CHANGED)")

# One M5 rectangle added to a small layout, or to GDS_BAD_SOURCE, must be
# the only change found and must fail a check that expects none.
GDS_BAD_DIR := $(COMPARE_DIR)/gds_layers_bad

gds-layers-bad:
	@rm -rf $(GDS_BAD_DIR) && mkdir -p $(GDS_BAD_DIR)
	@$(PYTHON) tests/cases/gds_layer_bad.py $(if $(GDS_BAD_SOURCE),--source $(GDS_BAD_SOURCE)) --top $(DESIGN_NAME) \
	  $(GDS_BAD_DIR)/base.gds $(GDS_BAD_DIR)/other.gds
	@log=$(GDS_BAD_DIR)/gds_layers.log; \
	$(PYTHON) scripts/gds_layers.py --base $(GDS_BAD_DIR)/base.gds --other $(GDS_BAD_DIR)/other.gds \
	  --top $(DESIGN_NAME) --expect-changed "" > $$log 2>&1; status=$$?; \
	summary=$$(grep '^layers changed:' $$log); \
	if [ $$status -eq 1 ] && echo "$$summary" | grep -qE '^layers changed: 1 of [0-9]+: M5$$'; then \
	  echo "$$summary"; echo "gds-layers-bad PASS the added M5 rectangle failed the check, as it must"; \
	else \
	  tail -4 $$log; echo "gds-layers-bad FAIL exit status $$status, M5 alone not reported changed"; false; \
	fi

# ============================================================================
# Nets and components
# ============================================================================

# Nets outside NETS_CHANGED_FILE, and every component, must match the base
# once the file is given.
net-changes:
	@[ -n "$(DEF_BASE)" ] && [ -n "$(DEF_OTHER)" ] || { echo "net-changes: set DEF_BASE and DEF_OTHER"; false; }
	@mkdir -p $(COMPARE_DIR)
	$(PYTHON) scripts/net_changes.py --base $(DEF_BASE) --other $(DEF_OTHER) --report $(COMPARE_DIR)/net_changes.txt \
	  $(if $(NETS_CHANGED_FILE),--changed-file $(NETS_CHANGED_FILE))

# The reordered copy must match, and the moved wire point, the moved cell
# and the unknown keyword must fail, each for its own reason.
DEF_BAD_DIR := $(COMPARE_DIR)/net_changes_bad

net-changes-bad:
	@rm -rf $(DEF_BAD_DIR) && mkdir -p $(DEF_BAD_DIR)
	@$(PYTHON) tests/cases/net_changes_bad.py $(DEF_BAD_SOURCE) $(DEF_BAD_DIR) > $(DEF_BAD_DIR)/cases.txt
	@cd $(DEF_BAD_DIR); \
	compare() { $(PYTHON) $(CURDIR)/scripts/net_changes.py --base $(abspath $(DEF_BAD_SOURCE)) --other $$1.def \
	  --changed-file changed.txt > $$1.log 2>&1; echo $$?; }; \
	net=$$(awk '$$1 == "wire_moved" { print $$2 }' cases.txt); \
	cell=$$(awk '$$1 == "cell_moved" { print $$2 }' cases.txt); \
	failed=0; \
	status=$$(compare reordered); \
	if [ $$status -eq 0 ]; then echo "reordered routing: exit 0, no change found"; \
	else echo "reordered routing: exit $$status"; tail -3 reordered.log; failed=1; fi; \
	status=$$(compare wire_moved); \
	found=$$(sed -n 's/^nets_outside_list  *1: //p' wire_moved.log); \
	if [ $$status -eq 1 ] && [ "$$found" = "$$net" ]; then \
	  echo "moved wire point: exit 1, $$(grep nets_outside_list wire_moved.log)"; \
	else echo "moved wire point of $$net: exit $$status"; tail -3 wire_moved.log; failed=1; fi; \
	status=$$(compare cell_moved); \
	found=$$(sed -n 's/^components_moved  *1: //p' cell_moved.log); \
	if [ $$status -eq 1 ] && [ "$$found" = "$$cell" ]; then \
	  echo "moved cell: exit 1, $$(grep components_moved cell_moved.log)"; \
	else echo "moved cell $$cell: exit $$status"; tail -3 cell_moved.log; failed=1; fi; \
	status=$$(compare unknown); \
	if [ $$status -eq 2 ]; then echo "unknown keyword: exit 2, $$(tail -1 unknown.log)"; \
	else echo "unknown keyword: exit $$status"; failed=1; fi; \
	if [ $$failed -eq 0 ]; then echo "net-changes-bad PASS every bad case failed, as it must"; \
	else echo "net-changes-bad FAIL"; false; fi
