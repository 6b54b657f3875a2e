# ============================================================================
# vsq_1ghz_layout.sdc
# Layout constraints at 1 GHz
# ============================================================================

source constraints/grade_1ghz.sdc
source constraints/mode_layout.sdc
