# ============================================================================
# cts_options.tcl
# Tree builder options beyond OpenROAD's own
# ============================================================================

# The router's tree builder takes a skew limit and a slew aim at the
# register clock pins, which OpenROAD's builder does not have. The values
# are layout settings of flow/settings.tcl.
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]
