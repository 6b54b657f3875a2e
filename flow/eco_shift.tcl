# ============================================================================
# eco_shift.tcl
# Hold fixes of the scan shift mode on the routed database
# ============================================================================

# In shift one test clock drives both trees, so the crossings and the reset
# inputs get a hold check that the functional constraints leave out.
set eco_sdc constraints/vsq_shift.sdc

# The APB tree is delayed to the core clock's mean arrival, from which the
# input delays of shift count, and its reset synchronizer ends up later than
# that mean, while apb_rst_n reaches it through its port buffer alone.
# Sign-off, one corner a session, read its shift hold at -0.1 ps at SS where
# this two-corner session reads +10.8 ps (run 27), so the path gets a delay
# buffer of its own.
set eco_delay_pins {u_apb_reset_sync.u_sync.first_stage*/D}
source flow/eco.tcl
