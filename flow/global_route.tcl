# ============================================================================
# global_route.tcl
# Global routes, repair on routed estimates
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment {*}$route_adjust_lower
set_global_routing_layer_adjustment {*}$route_adjust_upper

# ============================================================================
# Routes
# ============================================================================

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

# ============================================================================
# Repair
# ============================================================================

# The constraints are read once the routes give wire delays, so that the
# port budgets count from the mean arrival that sign-off finds.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

check_placement -verbose

# ============================================================================
# Figures
# ============================================================================

estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts "stage global_route"
foreach corner $::env(CORNERS) {
  puts [format "wns %s %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts [format "hold %s %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
puts [format "tns %.1f" [sta::total_negative_slack -max]]
report_design_area
report_wire_length -summary
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/global_route_paths.rpt
report_checks -path_delay max -digits 1 >> $::env(REPORTS_DIR)/global_route_paths.rpt

write_guides [file rootname $::env(STAGE_OUT)].guide
write_db $::env(STAGE_OUT)
