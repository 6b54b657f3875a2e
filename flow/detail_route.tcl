# ============================================================================
# detail_route.tcl
# Detailed routes, antenna check and routed figures
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1

set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides [file rootname $::env(STAGE_IN)].guide

# ============================================================================
# Routes
# ============================================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -output_drc $::env(REPORTS_DIR)/detail_route_drc.rpt -verbose 1

# ASAP7's technology LEF has no antenna rules, so this count stays zero
# unless another kit or LEF is used.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/antennas.rpt]

# ============================================================================
# Figures
# ============================================================================

detailed_route -check_only -output_drc $::env(REPORTS_DIR)/detail_route_check.rpt
set check   [open $::env(REPORTS_DIR)/detail_route_check.rpt]
set markers [regexp -all -line {^violation type} [read $check]]
close $check
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts "stage detail_route"
puts "drc markers $markers"
puts "antenna violations $antennas"
foreach corner $::env(CORNERS) {
  puts [format "wns %s %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts [format "hold %s %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
puts [format "tns %.1f" [sta::total_negative_slack -max]]
report_wire_length -summary
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/detail_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/detail_route_paths.rpt
report_checks -path_delay max -digits 1 >> $::env(REPORTS_DIR)/detail_route_paths.rpt

write_db $::env(STAGE_OUT)
