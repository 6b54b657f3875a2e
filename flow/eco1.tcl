# ============================================================================
# eco1.tcl
# ECO 1: new STARVE reset value on the routed database
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Change
# ============================================================================

# Registers whose reset value changes, with the new value of the whole
# register. Bits whose reset value already equals it keep their logic.
set eco_registers {
  u_apb_regs.starve      0x20
  u_apb_regs.cfg_starve  0x20
}

# Each domain's reset register and reset pin. With the test port, they are
# all that the domain's reset can depend on. Scan enable is held low, as in
# the equivalence proof.
set reset_domains {
  u_apb_reset_sync.reset_register apb_rst_n
  u_reset_sync.reset_register     rst_n
}
set test_port       test_mode
set held_ports      {scan_en 0}

set and_master      AND2x2_ASAP7_75t_L
set or_master       OR2x2_ASAP7_75t_L
set inverter_master INVx1_ASAP7_75t_L
set cone_depth      6
set search_rows     4
set search_um       12.0

# ============================================================================
# Logic evaluation
# ============================================================================

# Function of a cell pin from its Liberty view
set functions [dict create]
proc pin_function {master pin} {
  global functions
  set key $master/$pin
  if {![dict exists $functions $key]} {
    set ports [get_lib_pins -quiet */$key]
    set function ""
    if {[llength $ports] > 0} { set function [get_property [lindex $ports 0] function] }
    dict set functions $key $function
  }
  return [dict get $functions $key]
}

# Value of a Liberty function over known pin values; X where the unknown
# pins decide it
proc evaluate {function values} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()]|\S} $function]
  set unknown {}
  foreach token $tokens {
    if {[regexp {^[A-Za-z_]} $token] && ([dict get $values $token] eq "X") && [lsearch -exact $unknown $token] < 0} {
      lappend unknown $token
    }
  }
  set results {}
  for {set bits 0} {$bits < (1 << [llength $unknown])} {incr bits} {
    set expression ""
    foreach token $tokens {
      switch -regexp -- $token {
        {^[A-Za-z_]} {
          set index [lsearch -exact $unknown $token]
          if {$index >= 0} {
            append expression [expr {($bits >> $index) & 1}]
          } else {
            append expression [dict get $values $token]
          }
        }
        {^\*$}  { append expression " && " }
        {^\+$}  { append expression " || " }
        {^\^$}  { append expression " ^ " }
        {^[!()]$} { append expression $token }
        default { error "eco1: cannot read function '$function'" }
      }
    }
    dict set results [expr "($expression) ? 1 : 0"] 1
  }
  if {[dict size $results] == 1} { return [lindex [dict keys $results] 0] }
  return X
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Net values that follow from the reset register in STATE, the ports in
# PORTS (port and value) and nothing else
proc follow_reset {register state ports} {
  global block
  set values [dict create]
  set queue  {}
  dict for {port value} $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco1: no port $port" }
    dict set values [[$bterm getNet] getName] $value
    lappend queue [$bterm getNet]
  }
  foreach iterm [$register getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set function [pin_function [[$register getMaster] getName] [[$iterm getMTerm] getName]]
    switch -- $function {
      IQ      { set value $state }
      IQN     { set value [expr {!$state}] }
      default { error "eco1: reset register output $function" }
    }
    dict set values [[$iterm getNet] getName] $value
    lappend queue [$iterm getNet]
  }

  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst   [$sink getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      set inputs [dict create]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set value X
        if {[$iterm getNet] ne "NULL" && [dict exists $values [[$iterm getNet] getName]]} {
          set value [dict get $values [[$iterm getNet] getName]]
        }
        dict set inputs [[$iterm getMTerm] getName] $value
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set out [$iterm getNet]
        if {[dict exists $values [$out getName]]} continue
        set function [pin_function [$master getName] [[$iterm getMTerm] getName]]
        if {$function eq ""} continue
        set value [evaluate $function $inputs]
        if {$value ne "X"} {
          dict set values [$out getName] $value
          lappend queue $out
        }
      }
    }
  }
  return $values
}

# Nets of the combinational fan-in of NET, with their depth
proc fan_in {net depth} {
  set found [dict create [$net getName] 0]
  set level [list $net]
  for {set step 1} {$step <= $depth} {incr step} {
    set next {}
    foreach item $level {
      set iterm [driver_of $item]
      if {$iterm eq ""} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} continue
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set name [[$input getNet] getName]
        if {[dict exists $found $name]} continue
        dict set found $name $step
        lappend next [$input getNet]
      }
    }
    set level $next
  }
  return $found
}

# ============================================================================
# Reset nets of each domain
# ============================================================================

# Each domain is followed from its reset register, reset pin and test port
# in every combination of their values. A net that all of them decide, and
# no other input, is a function of the reset sources alone.
proc find_register {pattern} {
  global block
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match "$pattern*" [$inst getName]] && [[$inst getMaster] isSequential]} { lappend registers $inst }
  }
  if {[llength $registers] != 1} { error "eco1: [llength $registers] registers match $pattern" }
  return [lindex $registers 0]
}

proc follow_domain {pattern pin} {
  global test_port held_ports
  set register [find_register $pattern]
  set combinations {}
  foreach state {0 1} {
    foreach pin_value {0 1} {
      foreach test_value {0 1} {
        set ports [dict merge $held_ports [dict create $pin $pin_value $test_port $test_value]]
        lappend combinations [follow_reset $register $state $ports]
      }
    }
  }
  return $combinations
}

# Values of a net over the combinations, X where it is not decided
proc pattern_of {combinations name} {
  set pattern {}
  foreach values $combinations {
    lappend pattern [expr {[dict exists $values $name] ? [dict get $values $name] : "X"}]
  }
  return $pattern
}

set domains [dict create]
foreach {pattern pin} $reset_domains {
  dict set domains $pattern [follow_domain $pattern $pin]
  puts "eco1: domain of $pattern and $pin followed"
}

# ============================================================================
# Patch
# ============================================================================

# Bits of a register by name, as a list of bit and instance
proc register_bits {register} {
  global block
  set bits {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set plain [string map {\\ ""} [$inst getName]]
    if {[regexp {^([^$]*)\[([0-9]+)\]} $plain -> base bit] && $base eq $register} {
      lappend bits $bit $inst
    }
  }
  return $bits
}

# Lexical order of two lists of integers
proc key_less {a b} {
  foreach x $a y $b {
    if {$x < $y} { return 1 }
    if {$x > $y} { return 0 }
  }
  return 0
}

proc new_cell {master_name name} {
  global block db
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco1: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "eco1: cannot create $name" }
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "eco1: cannot create net $name" }
  return $net
}

set added     {}
set forced_before [dict create]
set touched   [dict create]
set inverters [dict create]
set patched   0
dict for {register value} $eco_registers {
  set bits [register_bits $register]
  if {[llength $bits] == 0} { error "eco1: no register $register" }

  foreach {bit flop} $bits {
    set new_value [expr {($value >> $bit) & 1}]
    set d_iterm   [$flop findITerm D]
    set d_net     [$d_iterm getNet]

    # The domain whose reset decides the D pin, and the old reset value. The
    # D pin is decided exactly where the reset is asserted.
    set domain ""
    dict for {pattern combinations} $domains {
      set forced [pattern_of $combinations [$d_net getName]]
      if {[lsearch -exact $forced 0] >= 0 || [lsearch -exact $forced 1] >= 0} {
        if {$domain ne ""} { error "eco1: two resets decide [$flop getName]" }
        set domain  $pattern
        set d_forced $forced
      }
    }
    if {$domain eq ""} { error "eco1: no reset decides [$flop getName]" }
    set old_values [lsort -unique [lsearch -all -inline -not -exact $d_forced X]]
    if {[llength $old_values] != 1} { error "eco1: [$flop getName] resets to $old_values" }
    set old_value [lindex $old_values 0]
    dict set forced_before [$flop getName] [list $domain $d_forced]
    puts "eco1: [$flop getName] resets to $old_value, now $new_value ($domain)"
    if {$old_value == $new_value} continue

    # Reset net of the fan-in: a net asserted exactly where the D pin is
    # decided. The wanted polarity comes first, then the lowest fanout, so
    # that few other pins share the wire that is drawn again.
    set want [expr {$new_value ? 1 : 0}]
    set best ""
    set combinations [dict get $domains $domain]
    dict for {name depth} [fan_in $d_net $cone_depth] {
      set values [pattern_of $combinations $name]
      if {[lsearch -exact $values X] >= 0} continue
      set first [lsearch -not -exact $d_forced X]
      set polarity [lindex $values $first]
      set match 1
      foreach item $values forced $d_forced {
        if {($item == $polarity) != ($forced ne "X")} { set match 0 }
      }
      if {!$match} continue
      set net [$block findNet $name]
      set key [list [expr {$polarity != $want}] [llength [$net getITerms]] $depth]
      if {$best eq "" || [key_less $key [lindex $best 0]]} {
        set best [list $key $net $polarity]
      }
    }
    if {$best eq ""} { error "eco1: no reset net in the fan-in of [$flop getName]" }
    lassign $best key reset_net polarity
    dict set touched [$reset_net getName] 1

    # A reset of the other polarity goes through one inverter a domain.
    set base eco1_[string map {. _ [ _ ] "" \\ ""} [regsub {\$.*} [$flop getName] ""]]
    if {$polarity != $want} {
      set key $domain/[$reset_net getName]
      if {![dict exists $inverters $key]} {
        set inverter [new_cell $inverter_master ${base}_reset_inv]
        set inverted [new_net ${base}_reset_inv]
        [$inverter findITerm A] connect $reset_net
        [$inverter findITerm Y] connect $inverted
        lappend added [list $inverter $flop]
        dict set inverters $key $inverted
      }
      set reset_net [dict get $inverters $key]
      dict set touched [$reset_net getName] 1
    }

    # In reset the D pin takes the new value, and out of reset the old logic.
    set gate [new_cell [expr {$new_value ? $or_master : $and_master}] ${base}_reset]
    set net  [new_net ${base}_d]
    $d_iterm disconnect
    $d_iterm connect $net
    [$gate findITerm A] connect $d_net
    [$gate findITerm B] connect $reset_net
    [$gate findITerm Y] connect $net
    lappend added [list $gate $flop]
    dict set touched [$d_net getName] 1
    dict set touched [$net getName] 1
    incr patched
    puts "eco1: [$flop getName] D through [$gate getName] ([[$gate getMaster] getName]) with [$reset_net getName]"
  }
}
if {$patched == 0} { error "eco1: no bit changes its reset value" }

# ============================================================================
# Check of the new reset values
# ============================================================================

# Followed again, every bit must now be decided exactly where it was
# before, to its new value.
foreach {pattern pin} $reset_domains {
  dict set domains $pattern [follow_domain $pattern $pin]
}
dict for {register value} $eco_registers {
  foreach {bit inst} [register_bits $register] {
    set name [[[$inst findITerm D] getNet] getName]
    lassign [dict get $forced_before [$inst getName]] domain before
    set after [pattern_of [dict get $domains $domain] $name]
    set expected {}
    foreach item $before {
      lappend expected [expr {$item eq "X" ? "X" : ($value >> $bit) & 1}]
    }
    if {$after ne $expected} { error "eco1: [$inst getName] is decided as $after, not $expected" }
  }
}

# ============================================================================
# Placement
# ============================================================================

# Each new cell takes the nearest run of fill cells wide enough for it, in
# the row of its register or a row near it. Only those fill cells are taken
# out, and no other cell moves.
proc is_fill {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[[$inst getMaster] isFiller] || [string match FILLER* $name] || [string match DECAP* $name]}]
}

set rows [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y fills} $rows { dict set rows $y [lsort -integer -index 0 $fills] }

set removed {}
foreach item $added {
  lassign $item inst flop
  set width   [[$inst getMaster] getWidth]
  set height  [[$inst getMaster] getHeight]
  set target  [[$flop findITerm D] getBBox]
  set target_x [expr {([$target xMin] + [$target xMax]) / 2}]
  set flop_y  [[$flop getBBox] yMin]
  set best    ""
  dict for {y fills} $rows {
    if {abs($y - $flop_y) > $search_rows * $height} continue
    # runs of abutting fill cells
    set start -1
    set run {}
    foreach fill [concat $fills [list {-1 -1 {}}]] {
      lassign $fill x0 x1 cell
      if {$start >= 0 && $x0 == $end} {
        lappend run $fill
        set end $x1
      } else {
        if {$start >= 0 && $end - $start >= $width} {
          set x [expr {max($start, min($end - $width, $target_x - $width / 2))}]
          set distance [expr {abs($x + $width / 2 - $target_x) + abs($y - $flop_y)}]
          if {$distance <= $search_um * $dbu && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $y $x $run]
          }
        }
        set start $x0
        set end   $x1
        set run   [list $fill]
      }
    }
  }
  if {$best eq ""} { error "eco1: no room near [$flop getName]" }
  lassign $best distance y x run

  # Site grid of the row
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set x [expr {[lindex $run 0 0] + (($x - [lindex $run 0 0]) / $site_width) * $site_width}]
  set orient ""
  set keep {}
  foreach fill $run {
    lassign $fill x0 x1 cell
    if {$x1 > $x && $x0 < $x + $width} {
      set orient [$cell getOrient]
      lappend removed [$cell getName]
      odb::dbInst_destroy $cell
    } else {
      lappend keep $fill
    }
  }
  set fills [dict get $rows $y]
  set left {}
  foreach fill $fills {
    lassign $fill x0 x1 cell
    if {!($x1 > $x && $x0 < $x + $width)} { lappend left $fill }
  }
  dict set rows $y $left

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "eco1: %s at (%.3f, %.3f) um, %.2f um from %s" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}] [$flop getName]]
}
puts "eco1: [llength $added] cells added, [llength $removed] fill cells taken out"

# Sites left over beside the new cells are filled again.
filler_placement $filler_masters
global_connect
check_placement -verbose

# ============================================================================
# Routes
# ============================================================================

global_route -start_incremental
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rewired
}
puts "eco1: $rewired nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.rpt]

# ============================================================================
# Figures
# ============================================================================

detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco1_check.rpt
set check   [open $::env(REPORTS_DIR)/eco1_check.rpt]
set markers [regexp -all -line {^violation type} [read $check]]
close $check
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

puts "stage eco1"
puts "cells added [llength $added], fill taken out [llength $removed]"
puts "drc markers $markers"
puts "antenna violations $antennas"
foreach corner $::env(CORNERS) {
  puts [format "wns %s %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts [format "hold %s %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
puts [format "tns %.1f" [sta::total_negative_slack -max]]
set paths $::env(REPORTS_DIR)/eco1_paths.rpt
report_checks -path_delay max -group_path_count 5 -format end > $paths
report_checks -path_delay min -group_path_count 5 -format end >> $paths
foreach item $added {
  report_checks -through [get_pins [[lindex $item 0] getName]/Y] -path_delay max -format end >> $paths
  report_checks -through [get_pins [[lindex $item 0] getName]/Y] -path_delay min -format end >> $paths
}

# ============================================================================
# Results
# ============================================================================

set results [file dirname $::env(STAGE_OUT)]
write_db      $::env(STAGE_OUT)
write_def     $results/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP* TAPCELL*} $results/final_pg.v
