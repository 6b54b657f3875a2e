# ============================================================================
# eco_shift_fast.tcl
# Scan shift hold fixes at the fast corner
# ============================================================================

set eco_sdc constraints/vsq_shift.sdc
source flow/eco.tcl
