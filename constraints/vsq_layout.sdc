# ============================================================================
# vsq_layout.sdc
# Layout constraints at 850 MHz
# ============================================================================

source constraints/grade_850mhz.sdc
source constraints/mode_layout.sdc
