# ============================================================================
# vsq_1ghz_mbist.sdc
# Memory BIST mode at 1 GHz
# ============================================================================

source constraints/grade_1ghz.sdc
source constraints/mode_mbist.sdc
