# ============================================================================
# eco_paths.tcl
# Slack of the paths that an ECO changes
# ============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(PATHS_CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# One corner a session, as sign-off times them
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_def  $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Slack
# ============================================================================

proc worst {pins property} {
  set slack 1e9
  foreach pin $pins { set slack [expr {min($slack, [get_property $pin $property])}] }
  return $slack
}

set counts [get_pins {u_drain.starve_count*/D}]
if {[llength $counts] != 8} { error "eco_paths: [llength $counts] guard count pins, not 8" }
set line [format "%-6s %-5s guard count setup %7.1f hold %6.1f" $::env(PATHS_LAYOUT) $corner \
  [worst $counts slack_max] [worst $counts slack_min]]

# Every net of the list through its driver pin
foreach name $::env(PATHS_NETS) {
  set net [get_nets -quiet $name]
  if {$net eq ""} { append line [format "  %s absent" $name]; continue }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} { error "eco_paths: no driver of $name" }
  append line [format "  %s setup %7.1f" $name [worst $driver slack_max]]
}
puts $line
