# ============================================================================
# cts.tcl
# Clock trees, port budgets on the tree, repair
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ============================================================================
# Trees
# ============================================================================

estimate_parasitics -placement

# The bank clock pins stay on the clk net, so the tree builder balances them
# with their Liberty load like any register.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr none

# Trunk rule
# Nets between tree cells get double width and spacing. Nets that reach
# registers, gates or banks keep the default rule, so pin access stays easy.
create_ndr -name $clock_ndr -width *2 -spacing *2
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set inner 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set inner 0; break }
  }
  if {$inner} {
    assign_ndr -ndr $clock_ndr -net [$net getName]
    incr trunks
  }
}
puts "clock trunk nets with $clock_ndr: $trunks"

report_cts -out_file $::env(REPORTS_DIR)/cts.rpt

# ============================================================================
# Port budgets on the tree
# ============================================================================

# Port delays count from the mean arrival at the registers, which only now
# exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement

detailed_placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share

detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Figures
# ============================================================================

estimate_parasitics -placement

set scan_tree 0
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set pending [list $scan_enable]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr scan_tree
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

# Hold cells on input paths, found through buffers from the input ports
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_cells }
}
set input_hold 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      if {[string match hold* [$inst getName]]} { incr input_hold }
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

puts "stage cts"
puts "scan enable tree: $scan_tree cells"
puts "hold cells: $hold_cells, $input_hold of them on input paths"
foreach corner $::env(CORNERS) {
  puts [format "wns %s %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts [format "hold %s %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
puts [format "tns %.1f" [sta::total_negative_slack -max]]
report_clock_skew > $::env(REPORTS_DIR)/cts_skew.rpt
report_clock_skew -hold >> $::env(REPORTS_DIR)/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/cts_paths.rpt
report_checks -path_delay max -digits 1 >> $::env(REPORTS_DIR)/cts_paths.rpt

write_db $::env(STAGE_OUT)
