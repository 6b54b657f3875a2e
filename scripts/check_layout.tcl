# ============================================================================
# check_layout.tcl
# Floorplan and scan targets of a placed layout
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(CHECK_DEF)

source flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  source $::env(CHECK_SETTINGS)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set failures 0
set open     0

# Open items: an item that misses its target fails the check unless the
# project's list of open items, signoff/pending, holds a row for it under the
# key check-layout-ITEM (the item's name with hyphens for spaces). Such an
# item prints as "open" and leaves the check open, not passed. A row under
# which the item passes, or which names no item, fails the check.
set pending_file signoff/pending
if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
  set pending_file $::env(CHECK_PENDING)
}
if {[catch {open $pending_file} pending]} {
  puts "FAIL cannot read the list of open items $pending_file"
  exit 1
}
set pending_rows {}
foreach line [split [read $pending] "\n"] {
  set key [lindex [regexp -inline {^\S+} [string trim $line]] 0]
  if {[string match check-layout-* $key]} { lappend pending_rows $key }
}
close $pending

set checked {}

proc check {name ok detail} {
  set key "check-layout-[string map {{ } -} $name]"
  lappend ::checked $key
  set listed [expr {$key in $::pending_rows}]
  if {$ok && !$listed} {
    set verdict pass
  } elseif {!$ok && $listed} {
    set verdict open
    incr ::open
    append detail " (open: $key in $::pending_file)"
  } else {
    set verdict FAIL
    incr ::failures
    if {$listed} { append detail " (passes, but $key stands in $::pending_file)" }
  }
  puts [format "%-4s %-24s %s" $verdict $name $detail]
}

proc um {value} { expr {double($value) / $::dbu} }

# ============================================================================
# Outline
# ============================================================================

set width  [um [$die dx]]
set height [um [$die dy]]
check aspect [expr {abs($height / $width - 1.2) < 0.01 && $core_aspect == 1.2}] \
  [format "%.3f x %.3f um, aspect %.4f" $width $height [expr {$height / $width}]]

# Starting utilization: the synthesized cells and the banks, as the outline
# stage counted them, over the frozen outline
set outline [open $::env(REPORTS_DIR)/outline.rpt]
set text    [read $outline]
close $outline
if {![regexp -line {^cell area\s+([0-9.]+)} $text -> cell_area] || ![regexp -line {^macro area\s+([0-9.]+)} $text -> macro_area]} {
  # A report that can't be read fails, whatever the list of open items says.
  lappend checked check-layout-utilization
  puts [format "%-4s %-24s %s" FAIL utilization "no cell or macro area in $::env(REPORTS_DIR)/outline.rpt"]
  incr failures
} else {
  set start_utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
  check utilization [expr {abs($start_utilization - 0.48) < 0.005 && $core_utilization == 0.48}] \
    [format "starting utilization %.5f (%.1f um2 of cells and %.1f um2 of banks), target 0.48 +- 0.005" \
      $start_utilization $cell_area $macro_area]
}

# ============================================================================
# Bank macros
# ============================================================================

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)} [$inst getName] -> column
    dict set banks $column $inst
  }
}
check "bank count" [expr {[dict size $banks] == 8}] "[dict size $banks] banks"

set band [expr {$height / 4}]
dict for {column inst} $banks {
  set box    [$inst getBBox]
  set x      [um [$box xMin]]
  set y      [um [$box yMin]]
  set centre [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set row    [expr {int($centre / $band)}]
  set legal  [expr {[$inst getOrient] eq "R0" && [$inst isFixed] && [$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax]
                    && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax] && [$box xMin] % 54 == 0 && [$box yMin] % 270 == 0 && [$box yMin] % 48 == 0}]
  check "bank $column place" [expr {$legal && $row == $column / 2}] [format "x %.3f y %.3f %s row %d" $x $y [$inst getOrient] $row]

  # Pin-side channel: no other macro within 6 um west. Keep-out: no row
  # within the halo, so no legal cell can stand there.
  set intruders 0
  foreach other [dict values $banks] {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox xMax] > [$box xMin] - round(6.0 * $dbu) && [$obox xMin] < [$box xMax]
        && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
      incr intruders
    }
  }
  set margin [expr {round($bank_halo * $dbu) - 1}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] > [$box xMin] - $margin && [$rbox xMin] < [$box xMax] + $margin
        && [$rbox yMax] > [$box yMin] - $margin && [$rbox yMin] < [$box yMax] + $margin} {
      incr intruders
    }
  }
  check "bank $column keep-out" [expr {$intruders == 0}] "$intruders macros in the pin channel or rows in the halo"
}

# ============================================================================
# Pins
# ============================================================================

proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge  [edge_of $bterm]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set box   [$bterm getBBox]
  set y     [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set x     [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  switch -glob -- $name {
    st_* - ld_* - cm_* - fl_* { set ok [expr {$edge eq "west" && $layer in $pin_side_layers}] }
    l1_data* - lkr_line* - dr_data* - dr_byte_mask* {
      regexp {\[(\d+)\]} $name -> bit
      set column [expr {[string match dr_byte_mask* $name] ? $bit / 8 : $bit / 64}]
      set ok [expr {$edge eq "east" && $layer in $pin_side_layers && int($y / $band) == $column / 2}]
    }
    l1_* - lkr_* - dr_* { set ok [expr {$edge eq "east" && $layer in $pin_side_layers}] }
    apb_* - test_* - scan_* - mbist_* { set ok [expr {$edge eq "north" && $layer in $pin_north_layers && $x < $width / 2}] }
    clk - rst_n { set ok [expr {$edge eq "north" && abs($x - $width / 2) < 2.0}] }
    default { set ok 0 }
  }
  if {!$ok} { lappend wrong "$name ($edge $layer)" }
}
check "pin sides" [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced [lrange $wrong 0 4]"

# ============================================================================
# Layers
# ============================================================================

lassign [split $signal_layers -] low_layer high_layer
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
check "signal layers" [expr {$high_level <= [[$tech findLayer M7] getRoutingLevel] && $high_level >= 1}] $signal_layers

# Kept M7 tracks: full-height blockages covering one track in three
set m7       [$tech findLayer M7]
set grid     [$block findTrackGrid $m7]
set tracks   [$grid getGridX]
set covered  0
set short    0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} { incr short }
  foreach track $tracks {
    if {$track > [$box xMin] && $track < [$box xMax]} { incr covered }
  }
}
set share [expr {double($covered) / [llength $tracks]}]
check "kept M7 tracks" [expr {$short == 0 && abs($share - 1.0 / 3) < 0.02 && $kept_tracks * 3 == $kept_period}] \
  [format "%d of %d tracks (%.1f%%), %d short" $covered [llength $tracks] [expr {100 * $share}] $short]

set crossing 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m7 && [$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax]} { incr crossing }
      }
    }
  }
}
check "M7 straps" [expr {$crossing == 0}] "$crossing straps on kept tracks"

# ============================================================================
# Scan chains
# ============================================================================

# next_cell NET OUT: the scan cell or lockup latch that the net feeds, or
# OUT when the chain ends there, seen through repair buffers, inverters and
# the scan output gate
proc next_cell {net out} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq $out} { return $out }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin    [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} { return [$iterm getInst] }
      if {[regexp {^(BUF|HB|INV)} $master]} { lappend nets [[[$iterm getInst] findITerm Y] getNet] }
      if {[string match scan_out_gate_* [[$iterm getInst] getName]] && $pin eq "A"} { lappend nets [[[$iterm getInst] findITerm Y] getNet] }
    }
  }
  return ""
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL" && $net ne $out} {
    set cell [next_cell $net $out]
    if {$cell eq ""} break
    if {$cell eq $out} { set net $out; break }
    set output [expr {[string match DLL* [[$cell getMaster] getName]] ? "Q" : "QN"}]
    if {$output eq "QN"} { incr length }
    set net [[$cell findITerm $output] getNet]
  }
  if {$net ne $out} { set length 0 }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
check "scan chains" [expr {$shortest > 0 && $longest <= 1.05 * $shortest && $scan_chains == 8}] "lengths $lengths"

foreach key $pending_rows {
  if {$key ni $checked} {
    puts [format "%-4s %-24s %s" FAIL $key "stands in $pending_file, but names no item"]
    incr failures
  }
}
if {$failures} {
  set verdict FAIL
} elseif {$open} {
  set verdict OPEN
} else {
  set verdict PASS
}
puts "check-layout $verdict: failures $failures, open items $open"
if {$failures} { exit 1 }
