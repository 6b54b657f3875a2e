# ============================================================================
# spare_cells.tcl
# Spare cell groups placed before legalization
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

read_db $::env(STAGE_IN)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ============================================================================
# Keep-out
# ============================================================================

# The bank columns with their halos, the pin-side channel west of each
# column and the channels between the banks
set banks [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set inst
}]
set keep_x1 [$core xMax]; set keep_y1 [$core yMax]; set keep_x2 [$core xMin]; set keep_y2 [$core yMin]
foreach bank $banks {
  set box [$bank getBBox]
  set keep_x1 [expr {min($keep_x1, [$box xMin])}]
  set keep_y1 [expr {min($keep_y1, [$box yMin])}]
  set keep_x2 [expr {max($keep_x2, [$box xMax])}]
  set keep_y2 [expr {max($keep_y2, [$box yMax])}]
}
set halo    [expr {round($bank_halo * $dbu)}]
set keep_x1 [expr {$keep_x1 - round($bank_channel * $dbu) - $halo}]
set keep_y1 [expr {$keep_y1 - $halo}]
set keep_x2 [expr {$keep_x2 + $halo}]
set keep_y2 [expr {$keep_y2 + $halo}]
puts [format "keep-out %.3f %.3f %.3f %.3f" \
  [expr {double($keep_x1) / $dbu}] [expr {double($keep_y1) / $dbu}] [expr {double($keep_x2) / $dbu}] [expr {double($keep_y2) / $dbu}]]

# ============================================================================
# Rows and fixed cells
# ============================================================================

set group_masters {}
set group_width 0
foreach {kind name level} $spare_group {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spare_cells: no master $name" }
  lappend group_masters $kind $master $level
  incr group_width [$master getWidth]
}
foreach name [list $spare_tie_high $spare_tie_low] {
  if {[$db findMaster $name] eq "NULL"} { error "spare_cells: no master $name" }
  incr group_width [[$db findMaster $name] getWidth]
}

# Fixed cells by row, as x intervals
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex $rows 0 5] getSite] getHeight]

set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
  set box [$inst getBBox]
  set x1 [$box xMin]; set x2 [$box xMax]
  if {[[$inst getMaster] getName] eq $bank_master} {
    set x1 [expr {$x1 - $halo}]; set x2 [expr {$x2 + $halo}]
  }
  for {set y [expr {[$box yMin] / $row_height * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list $x1 $x2]
  }
}

# free X1 X2 Y: no fixed cell, bank or group in the span, and outside the keep-out
proc free {x1 x2 y} {
  global taken keep_x1 keep_x2 keep_y1 keep_y2 row_height
  if {$x2 > $keep_x1 && $x1 < $keep_x2 && $y + $row_height > $keep_y1 && $y < $keep_y2} { return 0 }
  if {![dict exists $taken $y]} { return 1 }
  foreach span [dict get $taken $y] {
    if {$x2 > [lindex $span 0] && $x1 < [lindex $span 1]} { return 0 }
  }
  return 1
}

# place_group X Y: the nearest free span of a row to the point, in dbu
proc place_group {x y} {
  global rows group_width spare_search dbu
  set reach [expr {round($spare_search * $dbu)}]
  set best {}
  foreach entry $rows {
    lassign $entry row_y row_x1 row_x2 orient site
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach} continue
    for {set step 0} {$step <= $reach} {incr step $site} {
      foreach sign {1 -1} {
        set left [expr {$row_x1 + (($x - $group_width / 2 + $sign * $step - $row_x1) / $site) * $site}]
        if {$left < $row_x1 || $left + $group_width > $row_x2} continue
        if {![free $left [expr {$left + $group_width}] $row_y]} continue
        set distance [expr {$dy + abs($left + $group_width / 2 - $x)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $left $row_y $orient] }
        break
      }
      if {$best ne {} && $step > [lindex $best 0]} break
    }
  }
  return $best
}

# ============================================================================
# Targets
# ============================================================================

# A regular grid over each standard-cell region beside the bank columns,
# at the pitch rounded to fit the region
set targets {}
set regions [list [list [$core xMin] $keep_x1] [list $keep_x2 [$core xMax]]]
set pitch   [expr {round($spare_pitch * $dbu)}]
set height  [$core dy]
set count_y [expr {max(1, round(double($height) / $pitch))}]
foreach region $regions {
  lassign $region x1 x2
  set count_x [expr {max(1, round(double($x2 - $x1) / $pitch))}]
  for {set i 0} {$i < $count_x} {incr i} {
    for {set j 0} {$j < $count_y} {incr j} {
      lappend targets [list grid \
        [expr {$x1 + round(($i + 0.5) * ($x2 - $x1) / $count_x)}] \
        [expr {[$core yMin] + round(($j + 0.5) * $height / $count_y)}]]
    }
  }
}

# Control units: registers by name, in clusters of equal count from south
# to north, each cluster's centre a target
foreach {unit count patterns} $spare_control {
  set points {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  if {[llength $points] < $count} { error "spare_cells: unit $unit has [llength $points] registers for $count groups" }
  set points [lsort -integer -index 1 $points]
  for {set k 0} {$k < $count} {incr k} {
    set cluster [lrange $points [expr {$k * [llength $points] / $count}] [expr {($k + 1) * [llength $points] / $count - 1}]]
    set sum_x 0; set sum_y 0
    foreach point $cluster { incr sum_x [lindex $point 0]; incr sum_y [lindex $point 1] }
    lappend targets [list $unit [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
  }
  puts [format "unit %-8s %5d registers, %d groups" $unit [llength $points] $count]
}

# ============================================================================
# Groups
# ============================================================================

set table [open [file rootname $::env(STAGE_OUT)].tsv w]
puts $table "# instance\tmaster\tx\ty\torient\tpins"
set groups 0
set cells  0
set area   0.0
set numbers [dict create]
foreach target $targets {
  lassign $target region x y

  # A cluster centre over the banks moves to the nearer side of them.
  if {$x > $keep_x1 && $x < $keep_x2 && $y > $keep_y1 && $y < $keep_y2} {
    set x [expr {$x - $keep_x1 < $keep_x2 - $x ? $keep_x1 - $group_width / 2 : $keep_x2 + $group_width / 2}]
  }
  set place [place_group $x $y]
  if {$place eq {}} { error "spare_cells: no room for a $region group near [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]" }
  lassign $place distance left row_y orient
  dict incr numbers $region
  set prefix [format "%s%s_%02d" $spare_prefix $region [dict get $numbers $region]]
  incr groups

  # Tie cells first, then the group from west to east. The tie nets are not
  # named after their cells, since a netlist can't hold a net and a cell of
  # one name.
  set tie_net(high) [odb::dbNet_create $block ${prefix}_high]
  set tie_net(low)  [odb::dbNet_create $block ${prefix}_low]
  set members [list tie_high [$db findMaster $spare_tie_high] tie tie_low [$db findMaster $spare_tie_low] tie {*}$group_masters]
  set x $left
  foreach {kind master level} $members {
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set cell_x $x
    incr x [$master getWidth]
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

    set inputs {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$level eq "tie"} {
        if {[$mterm getIoType] ne "OUTPUT"} continue
        set net $tie_net([string range $kind 4 end])
        $iterm connect $net
        lappend inputs "[$mterm getName]=[$net getName]"
        continue
      }
      if {[$mterm getIoType] ne "INPUT"} continue
      $iterm connect $tie_net($level)
      lappend inputs "[$mterm getName]=[$tie_net($level) getName]"
    }

    # The flop stays free, since a dont-touch flop stops the tree builder.
    if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    puts $table [join [list [$inst getName] [$master getName] $cell_x $row_y $orient [join $inputs ,]] "\t"]
  }
  $tie_net(high) setDoNotTouch 1
  $tie_net(low)  setDoNotTouch 1
  dict lappend taken $row_y [list [lindex $place 1] $x]
}
close $table
global_connect

puts "stage spare_cells"
puts [format "spare groups %d, cells %d, area %.2f um2" $groups $cells $area]
dict for {region count} $numbers { puts [format "spare %-8s %d groups" $region $count] }

write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
