# ============================================================================
# mode_func.sdc
# Functional mode pins and constraints
# ============================================================================

# Mode pins
# Test and BIST pins are static in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

source constraints/vsq_mission.sdc
