# ============================================================================
# finish.tcl
# Fill, final database, DEF and netlist
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1

set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

# Every row is filled, so that the wells run unbroken from tap to tap.
filler_placement $filler_masters
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Figures
# ============================================================================

set cells 0
set slvt  0
set area  0.0
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[string match DECAP* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts "stage finish"
puts [format "cells %d (SLVT %.1f%%), %.1f um2" $cells [expr {100.0 * $slvt / $cells}] $area]
puts [format "util %.1f%%" [expr {100.0 * $area / ([$core dx] * [$core dy] / $dbu / $dbu)}]]
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/finish_check.rpt
set check [open $::env(REPORTS_DIR)/finish_check.rpt]
puts "drc markers [regexp -all -line {^violation type} [read $check]]"
close $check
foreach corner $::env(CORNERS) {
  puts [format "wns %s %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts [format "hold %s %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
puts [format "tns %.1f" [sta::total_negative_slack -max]]

# ============================================================================
# Results
# ============================================================================

set results [file dirname $::env(STAGE_OUT)]
write_db      $::env(STAGE_OUT)
write_def     $results/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP* TAPCELL*} $results/final_pg.v

# ============================================================================
# Spare cells
# ============================================================================

# Every spare cell keeps the master, place and tie nets that the spare
# stage gave it.
if {[catch {exec python3 scripts/check_spares.py --def $results/final.def --table $results/spare_cells.tsv} message]} {
  puts $message
  error "finish: spare cells differ from their table"
}
puts $message
