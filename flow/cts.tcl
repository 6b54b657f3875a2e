# ============================================================================
# cts.tcl
# Clock trees, port budgets on the tree, repair
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl
source flow/scan_procs.tcl

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ============================================================================
# Trees
# ============================================================================

estimate_parasitics -placement

# The bank clock pins stay on the clk net, so the tree builder balances them
# with their Liberty load like any register. Options that only the router's
# tree builder takes stand in the tool folder.
source tools/cts_options.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -apply_ndr none {*}$clock_tree_options

# Trunk rule
# Nets between tree cells get double spacing. Nets that reach registers,
# gates or banks keep the default rule, so pin access stays easy. The kit's
# width tables allow no width between the minimum and five times it, and
# wires of the wider widths must be plain rectangles, which the router can
# not keep on trunks, so the trunks keep the minimum width.
create_ndr -name $clock_ndr -spacing $clock_ndr_spacing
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
# APB tree latency
# ============================================================================

# In shift both ports carry one test clock, so paths between the APB and
# core registers are timed on one edge. Buffers at the APB root bring the
# APB registers' mean latency up to the core's, and the shift mode then
# sees one balanced tree. Repair must keep them, hence dont_touch.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set apb_port  [$block findBTerm apb_clk]
set apb_place [$apb_port getBBox]
set core_mean [mean_clock_arrival clk slow]
set delays    0
while {[mean_clock_arrival apb_clk slow] + $apb_delay_step / 2 < $core_mean && $delays < $apb_delay_limit} {
  set_dont_touch [insert_buffer -net [[$apb_port getNet] getName] -buffer_cell $apb_delay_buffer \
    -buffer_name apb_clock_delay -net_name apb_clock_delay \
    -location [list [expr {[$apb_place xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$apb_place yMin] / double([$block getDbUnitsPerMicron]) - 2.0}]]]
  estimate_parasitics -placement
  incr delays
}
puts [format "apb clock delay: %d buffers, mean latency %.1f ps against %.1f ps for clk" \
  $delays [mean_clock_arrival apb_clk slow] $core_mean]

# ============================================================================
# Scan order on the tree
# ============================================================================

# A hop between two flops on one leaf of the tree sees no skew, and needs
# no hold cell, so each chain is ordered again leaf by leaf. Chains keep
# their flops, their scan ports and the lockup latch.
set domain_of    [scan_domains $block]
set first_stages [first_stages $domain_of]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [chain_elements $block $chain]
}

# Neither a chain nor the segment before a lockup latch may end on a first
# synchronizer stage.
set ordered {}
foreach elements $chains {
  set segment {}
  set order {}
  set here [center [lindex $elements 0]]
  foreach inst $elements {
    if {[string match DLL* [[$inst getMaster] getName]]} {
      lappend order {*}[clear_end [leaf_order $segment $here] $first_stages] $inst
      set here [center $inst]
      set segment {}
    } else {
      lappend segment $inst
    }
  }
  lappend order {*}[clear_end [leaf_order $segment $here] $first_stages]
  lappend ordered $order
}

# Stitch again
set unloaded {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set old   [lindex $chains $chain]
  set order [lindex $ordered $chain]
  set first [lindex $old 0]
  set previous [[$first findITerm [expr {[string match DLL* [[$first getMaster] getName]] ? "D" : "SI"}]] getNet]
  foreach inst $order {
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set input  [$inst findITerm D]
      set output [$inst findITerm Q]
    } else {
      set input  [$inst findITerm SI]
      set output [$inst findITerm QN]
    }
    lappend unloaded [$input getNet]
    $input disconnect
    $input connect $previous
    set previous [expr {[$output getNet] eq "NULL" ? [output_net $inst] : [$output getNet]}]
  }
  set gate [[$block findInst scan_out_gate_$chain] findITerm A]
  lappend unloaded [$gate getNet]
  $gate disconnect
  $gate connect $previous
  lassign [center [lindex $order end]] x y
  [$block findInst scan_out_gate_$chain] setLocation $x $y
}

# Buffers and inverters that fed the old order and now drive nothing go.
set removed 0
while {[llength $unloaded]} {
  set unloaded [lassign $unloaded net]
  if {[llength [$net getBTerms]]} continue
  set loads  0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$loads || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} continue
  lappend unloaded [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}

set report [open $::env(REPORTS_DIR)/scan_order.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $ordered $chain]
  puts $report [format "chain %d  length %5d  leaf hops %5d  first %s  last %s" $chain \
    [llength [lsearch -all -inline -not -glob [lmap inst $order { [$inst getMaster] getName }] DLL*]] \
    [hops_on_leaf [list $order]] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
puts "scan order: [hops_on_leaf $chains] hops on one leaf before, [hops_on_leaf $ordered] after, $removed buffers removed"

# ============================================================================
# Port budgets on the tree
# ============================================================================

# Port delays count from the mean clock arrival at the registers, which
# needs the tree and its wires, so the constraints are read again once
# both stand, and again after each later estimate or extraction.
detailed_placement
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ============================================================================
# Port buffers
# ============================================================================

# Every input that switches meets a buffer at its pin, placed ahead of the
# repair so that hold cells come behind it. A hold cell that drove the
# port's wire across the die was timed up to 10 ps better in this session
# than in sign-off, whose delay calculation of the driving cell on that
# wire differs. dont_touch keeps the buffers through later repair.
# An output gets one only where logic drives it. One that a register or an
# inverter after a register drives has its hold slack in hand at FF (+42.8
# ps in run 43), and its 1,189 buffers held 87 um2 of cell area.
proc driven_by_register_or_inverter {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} { return 1 }
    if {$depth > 0 || ![regexp {^INV} $master]} { return 0 }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [driven_by_register_or_inverter [$input getNet] 1]
      }
    }
    return 0
  }
  return 0
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk apb_clk}} continue
  if {![llength [$net getITerms]]} continue
  if {[$bterm getIoType] eq "OUTPUT" && [driven_by_register_or_inverter $net]} continue
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set name [string map {[ _ ] _} [$bterm getName]]
  set_dont_touch [insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_$name \
    -net_name port_$name -location [list $x $y]]
  incr port_buffers
}
puts "port buffers: $port_buffers"

# ============================================================================
# Repair
# ============================================================================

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
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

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
