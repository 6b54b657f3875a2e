# ============================================================================
# scan_chains.tcl
# Scan chain lengths and polarity traced in a netlist
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog $::env(SCAN_NETLIST)
link_design vsq

set block  [ord::get_db_block]
set chains 8

# next_stage NET OUT: the scan flop or lockup latch that the net feeds, with
# the inverters passed on the way, or OUT when the chain ends there
proc next_stage {net out} {
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverters
    if {$net eq $out} { return [list $out $inverters] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set pin    [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
        return [list $inst $inverters]
      }
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverters]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverters + 1}]]
      } elseif {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
        # Chain end gate, open while scan_en is high
        lappend queue [list [[$inst findITerm Y] getNet] $inverters]
      }
    }
  }
  return {}
}

# Trace from each scan input
set arguments {}
set lengths   {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
    puts "check-scan FAIL chain $chain has no connected scan_in or scan_out port"
    exit 1
  }
  set net      [$in_port getNet]
  set out      [$out_port getNet]
  set flops    0
  set latches  0
  set inverted 0
  set seen     {}
  while {$net ne $out} {
    set stage [next_stage $net $out]
    if {$stage eq ""} {
      puts "check-scan FAIL chain $chain stops at net [$net getName] after $flops flops"
      exit 1
    }
    lassign $stage cell inverters
    incr inverted $inverters
    if {$cell eq $out} break
    if {[dict exists $seen $cell]} {
      puts "check-scan FAIL chain $chain loops at [$cell getName]"
      exit 1
    }
    dict set seen $cell 1

    # Every scan flop drives the chain from QN, the latch from Q.
    if {[string match DLL* [[$cell getMaster] getName]]} {
      incr latches
      set net [[$cell findITerm Q] getNet]
    } else {
      incr flops
      incr inverted
      set net [[$cell findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      puts "check-scan FAIL chain $chain ends unconnected at [$cell getName]"
      exit 1
    }
  }
  lappend lengths $flops
  lappend arguments "+length$chain=$flops" "+invert$chain=[expr {$inverted % 2}]"
  puts [format "chain %d  flops %5d  latches %d  inversions %5d" $chain $flops $latches $inverted]
}

# Stitch report
# The lengths in the netlist must be those that stitching wrote.
set report [open $::env(SCAN_REPORT)]
set stitched {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^chain\s+(\d+)\s+length\s+(\d+)} $line -> chain length]} {
    lappend stitched $length
  }
}
close $report
if {[llength $stitched] == 0} {
  puts "check-scan FAIL cannot run: no chain lines in $::env(SCAN_REPORT)"
  exit 1
}
if {$stitched ne $lengths} {
  puts "check-scan FAIL netlist lengths $lengths differ from the stitch report's $stitched"
  exit 1
}

set stream [open $::env(SCAN_ARGS) w]
puts $stream [join $arguments "\n"]
close $stream
