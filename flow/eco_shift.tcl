# ============================================================================
# eco_shift.tcl
# Hold fixes of the scan shift mode on the routed database
# ============================================================================

# In shift one test clock drives both trees, so the crossings and the reset
# inputs get a hold check that the functional constraints leave out.
set eco_sdc constraints/vsq_shift.sdc
source flow/eco.tcl
