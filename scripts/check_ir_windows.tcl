# ============================================================================
# check_ir_windows.tcl
# Static drop averaged over 10 um windows
# ============================================================================

# The drop of each cell and macro supply pin is read from the voltage files
# of the sign-off drop analysis, which runs at the power-virus power. The
# specification's window limit of 2.5% at 1.25 times that power is held as
# 2.0% at the power itself, because the drop scales with the current.
# The banks draw most of the current, so the worst window over a bank and the
# worst elsewhere are given apart. A window is over a bank when it overlaps
# the macro's outline.

set window_um    10.0
set step_um      1.0
set limit_pct    2.0
set scale        1.25
set nets         {VDD VSS}
set bank_master  fakeregfile_64x64
set check        check-ir-windows
set header       "Instance,Terminal,Layer,X location,Y location,Voltage"

proc cannot_run {reason} {
  puts "$::check FAIL cannot run: $reason"
  exit 1
}

# ============================================================================
# Supply
# ============================================================================

set liberty $::env(IR_LIBERTY)
if {![file exists $liberty]} { cannot_run "no Liberty at $liberty" }
set stream [open $liberty]
if {[string match *.gz $liberty]} { zlib push gunzip $stream }
set supply ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> supply]} break
}
close $stream
if {$supply eq ""} { cannot_run "no nom_voltage in $liberty" }

# ============================================================================
# Bank outlines
# ============================================================================

set macro_lef [lindex [array get ::env PLATFORM_DIR] 1]/lef/$bank_master.lef
if {![file exists $macro_lef]} { cannot_run "no abstract of $bank_master at $macro_lef" }
set stream [open $macro_lef]
set size [regexp -inline {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $stream]]
close $stream
if {$size eq ""} { cannot_run "no SIZE in $macro_lef" }
lassign $size -> bank_width bank_height

# Placement of each bank in microns, read up to the end of the components
set def [lindex [array get ::env IR_DEF] 1]
if {$def eq ""} { cannot_run "no DEF given in IR_DEF" }
if {![file exists $def]} { cannot_run "no DEF at $def" }
set stream [open $def]
if {[string match *.gz $def]} { zlib push gunzip $stream }
set units          ""
set in_components  0
set statement      ""
set banks          {}
while {[gets $stream line] >= 0} {
  if {!$in_components} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line -> units
    set in_components [regexp {^\s*COMPONENTS\s} $line]
    continue
  }
  if {[regexp {^\s*END\s+COMPONENTS} $line]} break
  append statement " " $line
  if {[string first ";" $line] < 0} continue
  if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> instance master] && $master eq $bank_master} {
    if {![regexp {\+\s*(?:PLACED|FIXED)\s*\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s*(\S+)} $statement -> x y orient]} {
      cannot_run "bank $instance is not placed in $def"
    }
    lappend banks $x $y $orient
  }
  set statement ""
}
close $stream
if {$units eq ""} { cannot_run "no UNITS DISTANCE MICRONS in $def" }
if {[llength $banks] == 0} { cannot_run "no $bank_master in $def" }

# Turned macros swap their sides.
set outlines {}
foreach {x y orient} $banks {
  set width  $bank_width
  set height $bank_height
  if {$orient in {E W FE FW}} {
    set width  $bank_height
    set height $bank_width
  }
  set left   [expr {double($x) / $units}]
  set bottom [expr {double($y) / $units}]
  lappend outlines [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
}
puts [format "%d %s of %.3f x %.3f um placed in %s" [llength $outlines] $bank_master $bank_width $bank_height $def]

# ============================================================================
# Windows of each net
# ============================================================================

# worst_window NET FILE: the highest window average of the drop in volts,
# with the window's lower-left corner and its number of pins, over a bank and
# elsewhere, then the number of pins of the net
proc worst_window {net file} {
  global supply window_um step_um outlines

  set stream [open $file]
  set first  [gets $stream]
  if {[string trim $first] ne $::header} {
    cannot_run "$file does not start with the header '$::header'"
  }

  # Drop of each pin, binned by the step
  set pins   0
  set number 1
  set xmin   Inf
  set ymin   Inf
  set xmax   -Inf
  set ymax   -Inf
  set rows   {}
  while {[gets $stream line] >= 0} {
    incr number
    if {[string trim $line] eq ""} continue
    set fields [split $line ,]
    if {[llength $fields] < 6} { cannot_run "$file line $number has [llength $fields] fields" }
    lassign [lrange $fields end-2 end] x y volts
    if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $volts]} {
      cannot_run "$file line $number is not numeric: $line"
    }
    set drop [expr {[string match VDD* $net] ? $supply - $volts : $volts}]
    lappend rows $x $y $drop
    set xmin [expr {min($xmin, $x)}]
    set ymin [expr {min($ymin, $y)}]
    set xmax [expr {max($xmax, $x)}]
    set ymax [expr {max($ymax, $y)}]
    incr pins
  }
  close $stream
  if {$pins == 0} { cannot_run "$file holds no pins" }

  set columns [expr {int(floor(($xmax - $xmin) / $step_um)) + 1}]
  set lines   [expr {int(floor(($ymax - $ymin) / $step_um)) + 1}]
  foreach {x y drop} $rows {
    set column [expr {int(floor(($x - $xmin) / $step_um))}]
    set row    [expr {int(floor(($y - $ymin) / $step_um))}]
    set bin    "$column,$row"
    if {[info exists sum($bin)]} {
      set sum($bin)   [expr {$sum($bin) + $drop}]
      incr count($bin)
    } else {
      set sum($bin)   $drop
      set count($bin) 1
    }
  }

  # Prefix sums over the bins
  for {set column -1} {$column < $columns} {incr column} {
    set total(-1,$column) 0.0
    set pins_in(-1,$column) 0
  }
  for {set row 0} {$row < $lines} {incr row} {
    set total($row,-1) 0.0
    set pins_in($row,-1) 0
    set line_sum 0.0
    set line_count 0
    for {set column 0} {$column < $columns} {incr column} {
      set bin "$column,$row"
      if {[info exists sum($bin)]} {
        set line_sum [expr {$line_sum + $sum($bin)}]
        incr line_count $count($bin)
      }
      set above [expr {$row - 1}]
      set total($row,$column) [expr {$total($above,$column) + $line_sum}]
      set pins_in($row,$column) [expr {$pins_in($above,$column) + $line_count}]
    }
  }

  # Every window of the size, stepped across the pins' extent
  set span  [expr {int(round($window_um / $step_um))}]
  set worst(bank)  [list -Inf 0 0 0]
  set worst(other) [list -Inf 0 0 0]
  for {set row0 0} {$row0 == 0 || $row0 + $span <= $lines} {incr row0} {
    set row1 [expr {min($row0 + $span, $lines) - 1}]
    for {set column0 0} {$column0 == 0 || $column0 + $span <= $columns} {incr column0} {
      set column1 [expr {min($column0 + $span, $columns) - 1}]
      set below [expr {$row0 - 1}]
      set left  [expr {$column0 - 1}]
      set inside [expr {$pins_in($row1,$column1) - $pins_in($below,$column1) - $pins_in($row1,$left) + $pins_in($below,$left)}]
      if {$inside == 0} continue
      set drop [expr {($total($row1,$column1) - $total($below,$column1) - $total($row1,$left) + $total($below,$left)) / $inside}]
      set x0 [expr {$xmin + $column0 * $step_um}]
      set y0 [expr {$ymin + $row0 * $step_um}]
      set place other
      foreach outline $outlines {
        lassign $outline left bottom right top
        if {$x0 < $right && $x0 + $window_um > $left && $y0 < $top && $y0 + $window_um > $bottom} {
          set place bank
          break
        }
      }
      if {$drop > [lindex $worst($place) 0]} {
        set worst($place) [list $drop $x0 $y0 $inside]
      }
    }
  }
  return [list $worst(bank) $worst(other) $pins]
}

# ============================================================================
# Verdict
# ============================================================================

set folder $::env(IR_DIR)
set worst  0.0
set parts  {}
foreach net $nets {
  set file $folder/$net.voltage.csv
  if {![file exists $file]} { cannot_run "no voltage file $file" }
  lassign [worst_window $net $file] bank other pins

  # Over a bank and elsewhere
  foreach {label result} [list "over a bank" $bank elsewhere $other] {
    lassign $result drop x y inside
    if {$inside == 0} {
      puts [format "%s worst window %-11s none" $net $label]
      continue
    }
    puts [format "%s worst window %-11s %5.2f%% (%5.1f mV) at (%.1f, %.1f) um, %d %s" $net $label \
      [expr {100.0 * $drop / $supply}] [expr {1000 * $drop}] $x $y $inside [expr {$inside == 1 ? "pin" : "pins"}]]
  }

  lassign [expr {[lindex $bank 0] >= [lindex $other 0] ? $bank : $other}] drop x y inside
  set percent [expr {100.0 * $drop / $supply}]
  set worst   [expr {max($worst, $percent)}]
  lappend parts [format "%s %.2f%% (%.1f mV over %d of %d pins, window at %.0f, %.0f um)" \
    $net $percent [expr {1000 * $drop}] $inside $pins $x $y]
}
set ok [expr {$worst <= $limit_pct}]
puts [format "%s %s worst 10 um window %.2f%% of %.2f V at virus power (limit %.1f%%), %.2f%% at %.2f times (limit %.1f%%): %s" \
  $check [expr {$ok ? "PASS" : "FAIL"}] $worst $supply $limit_pct [expr {$worst * $scale}] $scale [expr {$limit_pct * $scale}] \
  [join $parts "; "]]
if {!$ok} { exit 1 }
