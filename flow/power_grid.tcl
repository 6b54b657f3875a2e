# ============================================================================
# power_grid.tcl
# Supply rails, straps and bank macro grids
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# M7 straps
# One pair stands in the middle of the free two thirds of every kept period,
# so no strap touches the kept tracks.
set m7_grid    [$block findTrackGrid [[ord::get_db_tech] findLayer $kept_layer]]
set m7_x0      [expr {double([lindex [$m7_grid getGridX] 0]) / $dbu}]
set m7_track   [expr {double([lindex [$m7_grid getGridX] 1]) / $dbu - $m7_x0}]
set m7_pitch   [expr {$kept_period * $m7_track}]
set free_mid   [expr {$m7_x0 + ($kept_tracks + ($kept_period - $kept_tracks) / 2.0) * $m7_track - $m7_track / 2}]
set m7_offset  [expr {$free_mid - $m7_width - $m7_spacing / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]

# M9 straps
# The east column of bumps overhangs the block, and only its last 3.6 um lie
# over it. Both nets have bumps in that column, so a narrower pair of straps,
# one of each net, is centred there, and the regular pairs stop short of it.
# Below 1 um of width the M9 spacing rule asks 0.5 um instead of 1 um, which
# lets the pair fit.
set m9_offset  [expr {$m9_pitch / 4}]
set east_bump  [expr {$bump_origin + $bump_pitch * floor(($die_width - $bump_origin + $bump_size / 2) / $bump_pitch)}]
set east_strip [expr {$die_width - ($east_bump - $bump_size / 2)}]
set east_pair  [expr {2 * $m9_east_width + $m9_east_spacing}]
set east_left  [expr {$die_width - $east_strip + ($east_strip - $east_pair) / 2}]
set last_right [expr {$east_left - $m9_east_spacing - $m9_width / 2 - ($m9_width + $m9_spacing) - $m9_offset}]
set m9_pairs   [expr {int(floor($last_right / $m9_pitch)) + 1}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset \
  -number_of_straps $m9_pairs
add_pdn_stripe -grid core -layer M9 -width $m9_east_width -spacing $m9_east_spacing -pitch $m9_pitch \
  -offset [expr {$east_left + $m9_east_width / 2}] -number_of_straps 1 -starts_with GROUND
puts [format "M9: %d pairs at %.1f um, east pair from %.3f um under the bump column at %.0f um" \
  $m9_pairs $m9_pitch $east_left $east_bump]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock vias between M6 and M7, and between M8 and M9, break the cut
# spacing rules, so their cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ============================================================================
# Bank macro grids
# ============================================================================

# M5 straps cross the horizontal M4 supply pins of each bank. The core
# grid's M6 straps stop at every bank's halo, so the bank grid has M6 straps
# of its own, which join its M5 straps to the M7 straps over the bank. The
# merge buses cross the banks on M6, and with these straps every 2.16 um
# global routing failed with congestion at the bank edges.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -halo $bank_halo
add_pdn_stripe -grid banks -layer M5 -width $bank_strap_width -spacing $bank_strap_spacing -pitch $bank_strap_pitch \
  -offset [expr {$bank_strap_pitch / 4}]
add_pdn_stripe -grid banks -layer M6 -width $bank_m6_width -spacing $bank_m6_spacing -pitch $bank_m6_pitch \
  -offset [expr {$bank_m6_pitch / 4}]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(STAGE_OUT)
