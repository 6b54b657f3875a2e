# ============================================================================
# eco2.tcl
# ECO 2: guard count cleared at a read slot
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set results [file rootname $::env(STAGE_OUT)]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ============================================================================
# Netlist queries
# ============================================================================

proc plain_name {object} { string map {\\ ""} [$object getName] }

proc is_register {inst} { regexp {^(SDFH|DFF|DLL|DHL)} [[$inst getMaster] getName] }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return [lsort -unique $nets]
}

proc intersect {first second} {
  lmap item $first { if {$item ni $second} continue; set item }
}

# Nets that reach PIN through at most DEPTH cells
proc cone {iterm depth} {
  set nets {}
  set frontier [list [$iterm getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || $net in $nets} continue
      lappend nets $net
      set driver [driver_of $net]
      if {$driver eq "" || [is_register [$driver getInst]] || [[[$driver getInst] getMaster] isBlock]} continue
      lappend next {*}[input_nets [$driver getInst]]
    }
    set frontier $next
  }
  return $nets
}

proc pin_slack {iterm} {
  set pin [get_pins -quiet [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} { error "eco2: no timing pin for [plain_name [$iterm getInst]]" }
  return [get_property $pin slack_max]
}

# ============================================================================
# Guard count and its hold term
# ============================================================================

# The count registers keep their RTL names. Each register's next state is
# one gate whose hold term, the inverse of the count enable, holds the value
# while no store waits. ECO 2 clears the count at a read slot, so the hold
# term becomes NOR(enable, read slot): at a read slot the enable is low
# unless reset is asserted, which clears the count anyway.
set registers [lmap inst [$block getInsts] {
  if {![string match {u_drain.starve_count\[*} [plain_name $inst]]} continue
  set inst
}]
if {[llength $registers] != 8} { error "eco2: found [llength $registers] guard count registers, not 8" }

set gates {}
set common {}
foreach register $registers {
  set driver [driver_of [[$register findITerm D] getNet]]
  if {$driver eq ""} { error "eco2: no driver of [plain_name $register]/D" }
  set gate [$driver getInst]
  lappend gates $gate
  set common [expr {[llength $gates] == 1 ? [input_nets $gate] : [intersect $common [input_nets $gate]]}]
}

set holds {}
foreach net $common {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match INV* [[[$driver getInst] getMaster] getName]]} continue
  set source [[[$driver getInst] findITerm A] getNet]
  if {$source in $common} { lappend holds [list $net $source] }
}
if {[llength $holds] != 1} { error "eco2: [llength $holds] hold terms shared by the count gates, not one" }
lassign [lindex $holds 0] hold_net enable_net
puts "hold term [$hold_net getName] = !([$enable_net getName]) into [llength $gates] count gates"

set hold_pins {}
foreach gate $gates {
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $hold_net} { lappend hold_pins $iterm }
  }
}

# ============================================================================
# Read slot
# ============================================================================

# The read slot is the one net that enables every bank read and the line
# arrival register.
set banks [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set inst
}]
set arrival [lmap inst [$block getInsts] {
  if {![string match {u_drain.arrival$*} [plain_name $inst]]} continue
  set inst
}]
if {[llength $banks] != 8 || [llength $arrival] != 1} { error "eco2: [llength $banks] banks and [llength $arrival] arrival registers" }

set candidates [input_nets [[driver_of [[[lindex $arrival 0] findITerm D] getNet]] getInst]]
foreach bank $banks {
  set candidates [intersect $candidates [cone [$bank findITerm ren_in] 5]]
}
if {[llength $candidates] != 1} {
  error "eco2: [llength $candidates] read slot nets: [lmap net $candidates { $net getName }]"
}
set read_net [lindex $candidates 0]

# Buffered copies of the read slot, and the one with most setup slack
set copies [list $read_net]
for {set index 0} {$index < [llength $copies]} {incr index} {
  foreach iterm [[lindex $copies $index] getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    lappend copies [[[$iterm getInst] findITerm Y] getNet]
  }
}
set tap_net  ""
set tap_slack -1e9
foreach net $copies {
  set slack [pin_slack [driver_of $net]]
  puts [format "read slot copy %-24s slack %8.1f ps, %d loads" [$net getName] $slack [llength [$net getITerms]]]
  if {$slack > $tap_slack} { set tap_net $net; set tap_slack $slack }
}
puts [format "read slot taken from %s at %.1f ps" [$tap_net getName] $tap_slack]

# ============================================================================
# Spare gate
# ============================================================================

# The NOR2 of the group nearest to the count gates
set sum_x 0; set sum_y 0
foreach gate $gates {
  set box [$gate getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {$sum_x / [llength $gates]}]
set centre_y [expr {$sum_y / [llength $gates]}]
set spare ""
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}*_nor2 [$inst getName]]} continue
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y)}]
  if {$spare eq "" || $distance < $spare_distance} { set spare $inst; set spare_distance $distance }
}
if {$spare eq ""} { error "eco2: no spare NOR2" }
puts [format "spare %s at %.1f um from the count gates" [$spare getName] [expr {double($spare_distance) / $dbu}]]

# ============================================================================
# Timing before the change
# ============================================================================

set report $::env(REPORTS_DIR)/eco2_paths.rpt
set endpoints [lmap register $registers { get_pins [plain_name $register]/D }]
report_checks -path_delay max -to $endpoints -format end > $report
report_checks -path_delay max -through [get_nets [$tap_net getName]] -digits 1 >> $report
report_checks -path_delay min -to $endpoints -format end >> $report
set setup 1e9
set hold  1e9
foreach pin $endpoints {
  set setup [expr {min($setup, [get_property $pin slack_max])}]
  set hold  [expr {min($hold, [get_property $pin slack_min])}]
}
puts [format "guard count: setup %.1f ps, hold %.1f ps" $setup $hold]

# ============================================================================
# Change
# ============================================================================

# Spare inputs leave their tie net for the enable and the read slot, and the
# spare output takes the count gates' hold pins.
set tie_net [[$spare findITerm A] getNet]
set changed [list $enable_net $tap_net $hold_net $tie_net]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm B] disconnect
[$spare findITerm A] connect $enable_net
[$spare findITerm B] connect $tap_net
set new_net [odb::dbNet_create $block eco2_guard_hold]
[$spare findITerm Y] connect $new_net
foreach iterm $hold_pins {
  $iterm disconnect
  $iterm connect $new_net
}
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1
lappend changed $new_net

set nets_file [open $results\_nets.txt w]
foreach net $changed {
  puts $nets_file [$net getName]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $nets_file
set used [open [file dirname $results]/spare_used.tsv w]
puts $used "[$spare getName]\tA=[$enable_net getName],B=[$tap_net getName],Y=[$new_net getName]"
close $used

puts "stage eco2"
puts "changed nets [llength $changed]: [lmap net $changed { $net getName }]"
write_db  $::env(STAGE_OUT)
write_def $results\_patched.def

# ============================================================================
# Scratch layout
# ============================================================================

# Every other net becomes special wiring with its own shapes, so that the
# router sees it as fixed metal and draws only the changed nets.
set shape [odb::dbShape]
set walk  [odb::dbWireShapeItr]
set held  0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "scratch: $held nets held as special wiring"
write_def $results\_scratch.def
