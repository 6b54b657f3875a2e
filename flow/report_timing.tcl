# ============================================================================
# report_timing.tcl
# Setup and hold of a placed stage in one mode
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

read_db $::env(STAGE_IN)
read_sdc $::env(MODE_SDC)

estimate_parasitics -placement

set mode $::env(MODE)
set report $::env(REPORTS_DIR)/timing_$mode.rpt

puts "mode $mode"
puts [format "wns %.1f" [sta::worst_slack -max]]
puts [format "tns %.1f" [sta::total_negative_slack -max]]
puts [format "worst hold %.1f" [sta::worst_slack -min]]

report_checks -path_delay max -group_path_count 10 -format end  > $report
report_checks -path_delay max -group_path_count 3 -digits 1    >> $report
report_checks -path_delay min -group_path_count 5 -format end  >> $report
