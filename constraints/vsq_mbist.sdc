# ============================================================================
# vsq_mbist.sdc
# Memory BIST mode at 850 MHz
# ============================================================================

source constraints/grade_850mhz.sdc
source constraints/mode_mbist.sdc
