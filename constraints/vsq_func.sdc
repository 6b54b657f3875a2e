# ============================================================================
# vsq_func.sdc
# Functional mode at 850 MHz
# ============================================================================

source constraints/grade_850mhz.sdc
source constraints/mode_func.sdc
