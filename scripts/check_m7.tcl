# ============================================================================
# check_m7.tcl
# Kept M7 tracks free of routed wires
# ============================================================================

# The specification keeps the first 32 of every 96 M7 tracks, counted from
# the first track of the layer, free of signal and supply wires over the full
# height of the block. Any M7 shape over a kept track fails it, vias included.

set kept_tracks 32
set kept_period 96
set check       check-m7

set def $::env(M7_DEF)
if {![file exists $def]} {
  puts "$check FAIL cannot run: no routed DEF at $def"
  exit 1
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def

set block [ord::get_db_block]
set m7    [[ord::get_db_tech] findLayer M7]
set grid  [$block findTrackGrid $m7]
if {$grid eq "NULL" || [llength [$grid getGridX]] < $kept_period} {
  puts "$check FAIL cannot run: $def has no vertical M7 tracks"
  exit 1
}

# ============================================================================
# Kept tracks
# ============================================================================

set tracks      [$grid getGridX]
set track_count [llength $tracks]
set first       [lindex $tracks 0]
set pitch       [expr {[lindex $tracks 1] - $first}]
set half        [expr {[$m7 getWidth] / 2}]
if {[lindex $tracks end] != $first + ($track_count - 1) * $pitch} {
  puts "$check FAIL cannot run: the M7 tracks of $def are not evenly spaced"
  exit 1
}
set kept 0
for {set index 0} {$index < $track_count} {incr index} {
  if {$index % $kept_period < $kept_tracks} { incr kept }
}

# hit XMIN XMAX: the number of kept tracks whose wire footprint the span touches
proc hit {xmin xmax} {
  global first pitch half track_count kept_period kept_tracks
  set low  [expr {max(0, int(floor(double($xmin - $half - $first) / $pitch)) + 1)}]
  set high [expr {min($track_count - 1, int(ceil(double($xmax + $half - $first) / $pitch)) - 1)}]
  set hits 0
  for {set index $low} {$index <= $high} {incr index} {
    if {$index % $kept_period < $kept_tracks} { incr hits }
  }
  return $hits
}

# m7_spans VIA X Y: the x spans of the via's M7 metal when placed at X, Y
proc m7_spans {via x y} {
  set spans {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::m7} {
      lappend spans [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
    }
  }
  return $spans
}

# shape_spans SHAPE: the x spans of a wire or via shape on M7
proc shape_spans {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getBlockVia] }
    return [m7_spans $via {*}[$shape getViaXY]]
  }
  if {[$shape getTechLayer] eq $::m7} {
    return [list [list [$shape xMin] [$shape xMax]]]
  }
  return {}
}

# ============================================================================
# Wires
# ============================================================================

set signal_hits  0
set supply_hits  0
set signal_nets  {}
set m7_shapes    0
set path         [odb::dbWirePath]
set path_shape   [odb::dbWirePathShape]
set iterator     [odb::dbWirePathItr]

foreach net [$block getNets] {
  # Supply straps and their vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach span [shape_spans $box] {
        incr m7_shapes
        incr supply_hits [hit {*}$span]
      }
    }
  }

  # Routed signal wires and their vias
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      foreach span [shape_spans [$path_shape cget -shape]] {
        incr m7_shapes
        set crossed [hit {*}$span]
        if {$crossed} {
          incr signal_hits $crossed
          dict set signal_nets [$net getName] 1
        }
      }
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

set share [expr {100.0 * $kept / $track_count}]
set hits  [expr {$signal_hits + $supply_hits}]
set ok    [expr {$hits == 0 && 3 * $kept >= $track_count}]
puts [format "%s %s %d wire crossings of kept tracks (%d signal on %d nets, %d supply) among %d M7 shapes, %d of %d tracks kept (%.1f%%)" \
  $check [expr {$ok ? "PASS" : "FAIL"}] $hits $signal_hits [dict size $signal_nets] $supply_hits $m7_shapes \
  $kept $track_count $share]
if {[dict size $signal_nets]} {
  puts "nets on kept tracks: [lrange [dict keys $signal_nets] 0 9]"
}
if {!$ok} { exit 1 }
