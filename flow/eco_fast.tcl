# ============================================================================
# eco_fast.tcl
# Hold fixes at the fast corner on the routed database
# ============================================================================

# The stage runs with the fast corner alone, so the port budgets count from
# the register nearest the mean arrival at that corner.
source flow/eco.tcl
