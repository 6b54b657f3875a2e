# ============================================================================
# eco_route.tcl
# Changed nets routed beside fixed special wiring
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

read_def $::env(STAGE_IN)
set ::clock_tree_built 1

set_routing_layers -signal $signal_layers -clock $clock_layers

# Only the changed nets are regular nets here, so both routers draw them
# alone and treat all other metal as fixed.
set block [ord::get_db_block]
set routed [lmap net [$block getNets] { if {[$net isSpecial]} continue; $net getName }]
puts "nets to route [llength $routed]: $routed"

global_route -verbose
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.rpt]

puts "stage eco_route"
set markers 0
if {[file exists $::env(REPORTS_DIR)/eco_route_drc.rpt]} {
  set check   [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $check]]
  close $check
}
puts "drc markers $markers"
puts "antenna violations $antennas"
write_def [file rootname $::env(STAGE_OUT)].def
write_db  $::env(STAGE_OUT)
