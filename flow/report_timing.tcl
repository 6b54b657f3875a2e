# ============================================================================
# report_timing.tcl
# Setup and hold of a placed stage in one mode
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

# Stages from the clock tree on are timed on the built tree, and routed
# stages on extracted parasitics.
set stage  [file rootname [file tail $::env(STAGE_IN)]]
set ::clock_tree_built [expr {$stage in {cts global_route detail_route eco eco_fast eco_shift eco_shift_fast eco_rules finish}}]
set routed [expr {$stage in {detail_route eco eco_fast eco_shift eco_shift_fast eco_rules finish}}]

read_db $::env(STAGE_IN)

# Parasitics come first, because the port budgets count from the mean
# clock arrival with wires. SDC_FIRST reads the constraints ahead of them,
# as the flow of release 2.0 did, for the comparison with sign-off.
if {[info exists ::env(SDC_FIRST)]} {
  read_sdc $::env(MODE_SDC)
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}
if {![info exists ::env(SDC_FIRST)]} {
  read_sdc $::env(MODE_SDC)
}
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

set mode $::env(MODE)
set report $::env(REPORTS_DIR)/timing_$mode.rpt

puts "mode $mode"
foreach corner $::env(CORNERS) {
  puts [format "wns %s %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts [format "worst hold %s %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
puts [format "tns %.1f" [sta::total_negative_slack -max]]

report_checks -path_delay max -group_path_count 10 -format end  > $report
report_checks -path_delay max -group_path_count 3 -digits 1    >> $report
report_checks -path_delay min -group_path_count 5 -format end  >> $report

# ============================================================================
# Endpoint tables
# ============================================================================

# Every endpoint within the window of its bound, per corner, for the
# comparison with sign-off's slack
if {[info exists ::env(ENDPOINTS_DIR)]} {
  file mkdir $::env(ENDPOINTS_DIR)
  foreach corner $::env(CORNERS) {
    foreach {side check window} [list max setup $::env(ENDPOINTS_SETUP_WINDOW) min hold $::env(ENDPOINTS_WINDOW)] {
      report_checks -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -slack_max $window > $::env(ENDPOINTS_DIR)/${mode}_${corner}_$check.txt
    }
  }
}
