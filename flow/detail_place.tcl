# ============================================================================
# detail_place.tcl
# Repair, legal placement and placed figures
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement

# The scan enable and the chain nets are new, so they get their buffer
# trees here with the rest of the electrical repair.
repair_design
repair_timing -setup -setup_margin $setup_margin

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Figures
# ============================================================================

estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cells    0
set slvt     0
set area     0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $size}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts "stage detail_place"
puts [format "cells %d (SLVT %.1f%%)" $cells [expr {100.0 * $slvt / $cells}]]
puts [format "util %.1f%%" [expr {100.0 * $area / $core_area}]]
puts [format "wns %.1f" [sta::worst_slack -max]]
puts [format "tns %.1f" [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/detail_place_paths.rpt
report_checks -path_delay max -digits 1 >> $::env(REPORTS_DIR)/detail_place_paths.rpt

write_db      $::env(STAGE_OUT)
write_def     [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
