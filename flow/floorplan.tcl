# ============================================================================
# floorplan.tcl
# Outline, bank macros, pins, kept tracks and taps
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

# ============================================================================
# Outline
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set width      $die_width
set height     $die_height

initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

set outline_report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $outline_report [format "%-22s %10.1f um2" "cell area"        $cell_area]
puts $outline_report [format "%-22s %10.1f um2" "macro area"       $macro_area]
puts $outline_report [format "%-22s %10.3f"     "utilization"      [expr {($cell_area + $macro_area) / ($width * $height)}]]
puts $outline_report [format "%-22s %10.3f um"  "width"            $width]
puts $outline_report [format "%-22s %10.3f um"  "height"           $height]
puts $outline_report [format "%-22s %10.4f"     "aspect"           [expr {$height / $width}]]
close $outline_report
puts [format "stage floorplan: %.3f x %.3f um from %.1f um2 of cells and %.1f um2 of macros" \
  $width $height $cell_area $macro_area]

# ============================================================================
# Bank macros
# ============================================================================

# Banks are ordered by the column index in their instance name. Row k holds
# columns 2k (west) and 2k+1 (east), level with that pair's east-edge pins.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  regexp {(\d+)} [$inst getName] -> column
  lappend banks [list $column $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 2 * $bank_rows} {
  error "floorplan: found [llength $banks] banks, expected [expr {2 * $bank_rows}]"
}

set bank_master_db [[lindex $banks 0 1] getMaster]
set bank_width     [expr {double([$bank_master_db getWidth]) / $dbu}]
set bank_height    [expr {double([$bank_master_db getHeight]) / $dbu}]
set band_height    [expr {$height / $bank_rows}]

# Bank pins are on M4 at the west edge, and the router reaches them only
# on M4 tracks, so a bank's y is a multiple of both the row height and
# the M4 track pitch.
set m4_grid    [$block findTrackGrid [$tech findLayer M4]]
set m4_pitch   [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]
set row_dbu    [$site getHeight]
set bank_step  $row_dbu
while {$bank_step % $m4_pitch} { incr bank_step $row_dbu }
set bank_step  [expr {double($bank_step) / $dbu}]

set east_x [expr {floor(($width * (1.0 - $bank_east_strip) - $bank_width) / $site_width) * $site_width}]
set west_x [expr {floor(($east_x - $bank_channel - $bank_width) / $site_width) * $site_width}]

foreach entry $banks {
  lassign $entry column inst
  set row [expr {$column / 2}]
  set x   [expr {$column % 2 ? $east_x : $west_x}]
  set y   [expr {round((($row + 0.5) * $band_height - $bank_height / 2) / $bank_step) * $bank_step}]
  $inst setOrient $bank_orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "bank %d  %-40s  x %8.3f  y %8.3f  %s" $column [$inst getName] $x $y $bank_orient]
}

# Keep the pin-side channel of each column light, so that hold buffers find room there.
foreach x [list $west_x $east_x] {
  set x1 [expr {round(($x - $bank_channel) * $dbu)}]
  set x2 [expr {round($x * $dbu)}]
  set y1 [expr {round((0.5 * $band_height - $bank_height / 2) * $dbu)}]
  set y2 [expr {round(($height - 0.5 * $band_height + $bank_height / 2) * $dbu)}]
  set channel [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $channel setSoft
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

# ============================================================================
# Pins
# ============================================================================

# Every signal pin stands where release 1.1 placed it, so the abstract's
# pins and their order do not change for integration. The places were chosen
# in release 1.0 by the data flow (specification section 6.3): store, lookup,
# commit and flush on the west edge, each column's line buses beside its bank
# on the east edge, APB and test on the west half of the north edge, clk and
# rst_n at its middle, and no pin under a supply strap.
set pin_file   flow/pin_places.tsv
set stream     [open $pin_file]
set placed     0
while {[gets $stream line] >= 0} {
  if {$line eq "" || [string match "#*" $line]} continue
  lassign [split $line \t] name layer x1 y1 x2 y2
  if {[$block findBTerm $name] eq "NULL" || [llength [[$block findBTerm $name] getBPins]] > 0} {
    error "floorplan: $pin_file names $name, which is no port or is placed twice"
  }
  # The rectangle is copied exactly. Placing a pin by its centre rounds a
  # rectangle of an odd width outwards, past the die edge.
  set bterm  [$block findBTerm $name]
  set bpin   [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $bpin setPlacementStatus FIRM
  incr placed
}
close $stream

set ports [llength [$block getBTerms]]
set supplies 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { incr supplies }
}
if {$placed != $ports - $supplies} {
  error "floorplan: $placed pins placed from $pin_file, [expr {$ports - $supplies}] signal ports"
}
puts "pins $placed placed as in release 1.1"

# ============================================================================
# Kept M7 tracks
# ============================================================================

# One third of the M7 tracks stays free over the full height for the level
# above: the first kept_tracks of every kept_period tracks.
set kept_db     [$tech findLayer $kept_layer]
set kept_grid   [$block findTrackGrid $kept_db]
set kept_x0     [lindex [$kept_grid getGridX] 0]
set kept_pitch  [expr {[lindex [$kept_grid getGridX] 1] - $kept_x0}]
set die_top     [expr {round($height * $dbu)}]
set die_right   [expr {round($width * $dbu)}]
for {set track 0} {$kept_x0 + $track * $kept_pitch < $die_right} {incr track $kept_period} {
  set x1 [expr {max(0, $kept_x0 + $track * $kept_pitch - $kept_pitch / 2)}]
  set x2 [expr {min($die_right, $kept_x0 + ($track + $kept_tracks) * $kept_pitch - $kept_pitch / 2)}]
  odb::dbObstruction_create $block $kept_db $x1 0 $x2 $die_top
}

write_db $::env(STAGE_OUT)
