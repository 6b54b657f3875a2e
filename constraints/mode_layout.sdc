# ============================================================================
# mode_layout.sdc
# Layout constraints with scan and BIST enables free
# ============================================================================

# Mode pins
# Synthesis and layout leave scan_en and mbist_en free, so that the scan
# enable tree and the BIST paths are timed and repaired with the functional
# paths. test_mode stays low because it only bypasses the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]

source constraints/vsq_mission.sdc

# Scan output gates
# scan_en opens the gates before scan_out only in shift, whose constraints
# time that path at the test clock. Here scan_en is left free, so the path
# from it to scan_out is cut to keep repair off it.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
