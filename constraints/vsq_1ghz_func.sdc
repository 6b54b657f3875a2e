# ============================================================================
# vsq_1ghz_func.sdc
# Functional mode at 1 GHz
# ============================================================================

source constraints/grade_1ghz.sdc
source constraints/mode_func.sdc
