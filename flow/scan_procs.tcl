# ============================================================================
# scan_procs.tcl
# Procedures shared by scan stitching and ordering
# ============================================================================

# source_of NET: the port or register output that drives the net, seen
# through buffers, inverters and the clock pin of clock gates
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {none ""} }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[[$inst getMaster] isSequential]} {
      return [list register $inst]
    } else {
      return {logic ""}
    }
  }
  return {none ""}
}

# scan_domains BLOCK: the clock port of every scan flop
proc scan_domains {block} {
  set domain_of {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue

    # Spare flops stay out of the chains until a change of function uses one.
    if {[string match ${::spare_prefix}* [$inst getName]]} continue
    lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
    if {$kind ne "port"} { error "scan: no clock port found for [$inst getName]" }
    dict set domain_of $inst $clock
  }
  return $domain_of
}

# first_stages DOMAINS: the flops that sample a foreign register or a reset
# port, which no chain may end on
proc first_stages {domain_of} {
  set found {}
  dict for {inst clock} $domain_of {
    lassign [source_of [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port" && $source in {rst_n apb_rst_n}} {
      lappend found $inst
    } elseif {$kind eq "register" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock} {
      lappend found $inst
    }
  }
  return $found
}

# clear_end FLOPS FIRST_STAGES: the flops with the last one that is no first
# synchronizer stage moved to the end. A chain's last flop and the flop
# before a lockup latch feed a flop or latch outside the scan mux, which a
# first stage must not.
proc clear_end {flops first_stages} {
  set last [expr {[llength $flops] - 1}]
  while {$last >= 0 && [lindex $flops $last] in $first_stages} { incr last -1 }
  if {$last < 0 || $last == [llength $flops] - 1} { return $flops }
  concat [lrange $flops 0 $last-1] [lrange $flops $last+1 end] [list [lindex $flops $last]]
}

# ============================================================================
# Places
# ============================================================================

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine INSTS STRIP: rows of the given height, alternately west to east
# and east to west, from north to south
proc serpentine {insts strip} {
  set rows {}
  foreach inst $insts {
    lassign [center $inst] x y
    dict lappend rows [expr {-int($y / $strip)}] [list $x $inst]
  }
  set order {}
  set reverse 0
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -real -index 0 [dict get $rows $row]]
    if {$reverse} { set line [lreverse $line] }
    foreach item $line { lappend order [lindex $item 1] }
    set reverse [expr {!$reverse}]
  }
  return $order
}

# output_net INST: the net on QN, made if the flop drives nothing yet
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}


# ============================================================================
# Chains as stitched
# ============================================================================

# next_element NET: the scan flop, lockup latch or chain end gate that the
# net feeds, with the pin that it takes. Repair can put buffers or pairs of
# inverters between a flop and the next one's scan input.
proc next_element {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set pin    [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} { return $iterm }
      if {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} { return $iterm }
      if {[regexp {^(BUF|HB|INV)} $master]} { lappend queue [[$inst findITerm Y] getNet] }
    }
  }
  error "scan: net [$net getName] reaches no scan element"
}

# chain_elements BLOCK CHAIN: the flops and latches of a chain in order
proc chain_elements {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  while 1 {
    set iterm [next_element $net]
    set inst  [$iterm getInst]
    if {[string match scan_out_gate_* [$inst getName]]} { return $elements }
    lappend elements $inst
    set net [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
  }
}

# distance A B: Manhattan distance of two places
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# nearest_first ITEMS START: a greedy nearest neighbour tour over items
# given as {place item}, from the place START
proc nearest_first {items start} {
  set tour {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance [distance $here [lindex $items 0 0]]
    for {set index 1} {$index < [llength $items]} {incr index} {
      set gap [distance $here [lindex $items $index 0]]
      if {$gap < $best_distance} { set best $index; set best_distance $gap }
    }
    lassign [lindex $items $best] here item
    lappend tour $item
    set items [lreplace $items $best $best]
  }
  return $tour
}

# leaf_order FLOPS START: the flops leaf by leaf of the clock tree, leaves
# and the flops on each in nearest neighbour order from the place START
proc leaf_order {flops start} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set groups {}
  dict for {net members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [center $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    set count [llength $members]
    lappend groups [list [list [expr {$x / $count}] [expr {$y / $count}]] $members]
  }
  set order {}
  set here $start
  foreach members [nearest_first $groups $start] {
    set items [lmap inst $members { list [center $inst] $inst }]
    set tour [nearest_first $items $here]
    set here [center [lindex $tour end]]
    lappend order {*}$tour
  }
  return $order
}

# hops_on_leaf CHAINS: flop to flop hops of the chains whose flops share a
# leaf net of the clock tree
proc hops_on_leaf {chains} {
  set count 0
  foreach elements $chains {
    set previous ""
    foreach inst $elements {
      set net [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $net eq $previous} { incr count }
      set previous $net
    }
  }
  return $count
}
