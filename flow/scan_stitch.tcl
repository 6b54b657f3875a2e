# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, with lockup latches
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl
source flow/scan_procs.tcl

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Scan flops by clock domain
# ============================================================================

set domain_of    [scan_domains $block]
set first_stages [first_stages $domain_of]
set domains {}
dict for {inst clock} $domain_of { dict lappend domains $clock $inst }

set apb_flops  [expr {[dict exists $domains apb_clk] ? [dict get $domains apb_clk] : {}}]
set core_flops [dict get $domains clk]
set total      [expr {[llength $apb_flops] + [llength $core_flops]}]
puts "scan flops: [llength $core_flops] on clk, [llength $apb_flops] on apb_clk, [llength $first_stages] first synchronizer stages"

# ============================================================================
# Order by location
# ============================================================================

# The APB flops head chain 0, which starts next to the north test pins.
# Core flops are cut into bands of equal count from north to south.
set by_height {}
foreach inst $core_flops {
  lappend by_height [list [lindex [center $inst] 1] $inst]
}
set by_height [lsort -real -decreasing -index 0 $by_height]

set strip [expr {round(5.4 * $dbu)}]
set taken 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {($total * ($chain + 1)) / $scan_chains - ($total * $chain) / $scan_chains}]
  if {$chain == 0} { set length [expr {$length - [llength $apb_flops]}] }
  set band [lmap item [lrange $by_height $taken [expr {$taken + $length - 1}]] { lindex $item 1 }]
  incr taken $length
  lappend chains [serpentine $band $strip]
}
lset chains 0 [concat [clear_end [serpentine $apb_flops $strip] $first_stages] [lindex $chains 0]]

# ============================================================================
# Stitch
# ============================================================================

set lockup_cell   [[ord::get_db] findMaster $lockup_master]
set scan_out_cell [[ord::get_db] findMaster $scan_out_master]
set enable        [[$block findBTerm $scan_enable_port] getNet]
set apb_clock   [[$block findBTerm apb_clk] getNet]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set cells [clear_end [lindex $chains $chain] $first_stages]

  set previous [port_net "scan_in\[$chain\]"]
  set previous_clock ""
  foreach inst $cells {
    set clock [dict get $domain_of $inst]

    # Lockup latch where the chain passes from the APB tree to the core tree
    if {$previous_clock eq "apb_clk" && $clock eq "clk"} {
      set latch [odb::dbInst_create $block $lockup_cell "scan_lockup_$chain"]
      lassign [center $inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $apb_clock
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      incr lockups
    }

    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    set previous_clock $clock
  }

  # The RTL ties each scan output low, so the port leaves its tie net.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$bterm getNet]
  $bterm disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  # The chain end reaches the port through an AND with the scan enable, so
  # scan_out stays low in functional operation, as the RTL has it.
  set gate [odb::dbInst_create $block $scan_out_cell "scan_out_gate_$chain"]
  lassign [center [lindex $cells end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable
  set out_net [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  [$gate findITerm Y] connect $out_net
  $bterm connect $out_net

  puts $report [format "chain %d  length %5d  first %s  last %s" $chain [llength $cells] \
    [[lindex $cells 0] getName] [[lindex $cells end] getName]]
}
close $report

# ============================================================================
# Balance
# ============================================================================

set lengths [lmap cells $chains { llength $cells }]
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > (1.0 + $scan_balance) * $shortest} {
  error "scan_stitch: chains of $shortest to $longest flops exceed the balance limit"
}

global_connect
puts "stage scan_stitch: $scan_chains chains of $shortest to $longest flops, $lockups lockup latches"

write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
