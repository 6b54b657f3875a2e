# ============================================================================
# eco_rules.tcl
# Slew and load limits at both corners after the hold fixes
# ============================================================================

# A session with the fast corner alone sees no slow slew, and in run 37 a
# delay cell that it placed on a long wire reached 408 ps at SS, against
# 320 ps. The design rules are therefore repaired once more with both
# corners loaded. Their repair needs no port budget.
set eco_rules_only 1
source flow/eco.tcl
