# ============================================================================
# mode_mbist.sdc
# Memory BIST mode pins and constraints
# ============================================================================

# Mode pins
# The BIST enable is static while the controller runs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_en]

source constraints/vsq_mission.sdc
