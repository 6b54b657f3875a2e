# ============================================================================
# eco_finish.tcl
# ECO database, DEF and netlist from the spliced DEF
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

read_def $::env(STAGE_IN)
set ::clock_tree_built 1

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set results [file dirname $::env(STAGE_OUT)]

# ============================================================================
# Figures
# ============================================================================

set cells 0
set slvt  0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[string match DECAP* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} { incr slvt }
}

check_placement -verbose
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts "stage eco_finish"
puts [format "cells %d (SLVT %.1f%%), %.1f um2" $cells [expr {100.0 * $slvt / $cells}] $area]
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/finish_check.rpt
set check [open $::env(REPORTS_DIR)/finish_check.rpt]
puts "drc markers [regexp -all -line {^violation type} [read $check]]"
close $check
foreach corner $::env(CORNERS) {
  puts [format "wns %s %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts [format "hold %s %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
puts [format "tns %.1f" [sta::total_negative_slack -max]]

# Paths into the guard count and through the read slot
set endpoints [get_pins -quiet {u_drain.starve_count*/D}]
set report $::env(REPORTS_DIR)/eco_finish_paths.rpt
report_checks -path_delay max -to $endpoints -format end > $report
report_checks -path_delay max -through [get_nets eco2_guard_hold] -digits 1 >> $report
report_checks -path_delay min -to $endpoints -format end >> $report
set setup 1e9
set hold  1e9
foreach pin $endpoints {
  set setup [expr {min($setup, [get_property $pin slack_max])}]
  set hold  [expr {min($hold, [get_property $pin slack_min])}]
}
puts [format "guard count: setup %.1f ps, hold %.1f ps" $setup $hold]

# ============================================================================
# Results
# ============================================================================

write_db      $::env(STAGE_OUT)
write_def     $results/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP* TAPCELL*} $results/final_pg.v
