# ============================================================================
# endpoint_slack.tcl
# Endpoint slack of a routed layout at one corner
# ============================================================================

# One corner a session, sign-off's parasitics read before the constraints,
# as sign-off times a layout
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef} {
  read_lef $platform/lef/$lef
}
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_def $::env(LAYOUT_DEF)

set spef $::env(CORNER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

foreach {side check window} [list max setup $::env(ENDPOINTS_SETUP_WINDOW) min hold $::env(ENDPOINTS_WINDOW)] {
  report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -slack_max $window > $::env(ENDPOINTS_OUT)_$check.txt
}
puts [format "endpoint_slack %s setup %.2f hold %.2f" [file tail $::env(ENDPOINTS_OUT)] \
  [sta::worst_slack -max] [sta::worst_slack -min]]
