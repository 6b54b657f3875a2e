# ============================================================================
# scan_swap.tcl
# Every flop swapped to a scan flop
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

read_db $::env(STAGE_IN)

set block     [ord::get_db_block]
set scan_cell [[ord::get_db] findMaster $scan_master]
set enable    [[$block findBTerm $scan_enable_port] getNet]

# Swapping in place needs equal pin lists, so each flop is made anew under
# its own name. Both the plain flop and the scan flop drive QN with the complement of the
# captured data, so the swap keeps every register's polarity.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_flops} {
    set name  [$inst getName]
    set nets  {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_cell $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
    error "scan_swap: $master at [$inst getName] has no scan twin"
  }
}
global_connect
puts "stage scan_swap: $swapped flops swapped to $scan_master"

write_db $::env(STAGE_OUT)
