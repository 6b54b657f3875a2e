# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
puts "stage global_place"
puts "wns [format %.1f [sta::worst_slack -max]]"
puts "tns [format %.1f [sta::total_negative_slack -max]]"

write_db $::env(STAGE_OUT)
