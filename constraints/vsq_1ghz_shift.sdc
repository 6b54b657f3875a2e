# ============================================================================
# vsq_1ghz_shift.sdc
# Scan shift mode at the 1 GHz grade
# ============================================================================

# Shift runs on the test clock at 100 MHz in both grades.
source constraints/vsq_shift.sdc
