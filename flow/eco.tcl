# ============================================================================
# eco.tcl
# Last timing fixes on the routed database
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

# The stage that sources this script may name other constraints.
if {![info exists eco_sdc]} { set eco_sdc $::env(SDC_FILE) }

read_db $::env(STAGE_IN)
set ::clock_tree_built 1

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $eco_sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Cells before the repair
# ============================================================================

set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental

# A stage may ask for the design rules alone (eco_rules_only).
if {[info exists eco_rules_only]} {
  repair_design

  # Clock pin slew
  # The tree aims its leaves before routing, and a routed leaf can end over
  # sign-off's clock pin limit at typical, mostly on its wire. The register
  # pins of a leaf that exceed the slow corner's bound get a buffer of their
  # own next to them.
  set splits {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_pin_slew} continue
    dict lappend splits [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  dict for {net pins} $splits {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double([$block getDbUnitsPerMicron]) / [llength $pins]}]
      set y [expr {$y + $pin_y / double([$block getDbUnitsPerMicron]) / [llength $pins]}]
    }
    insert_buffer -load_pins $pins -buffer_cell $clock_split_buffer -buffer_name clock_split \
      -net_name clock_split -location [list $x $y]
    puts "eco: clock buffer for [llength $pins] pins of $net"
  }

  # Delay cells given back on the slow corner's worst paths
  # The stage that repairs hold at FF alone sees no setup at SS, and in run
  # 47 it put an HB4xp67 before u_drain.head_line[355]/D, whose hold at FF
  # then read +71 ps in sign-off while setup at SS fell below the 50 ps
  # margin. With both corners loaded here, each delay cell in the chain
  # that drives alone an endpoint under the setup margin is made the
  # smallest HB cell that keeps the endpoint's hold at least at the hold
  # margin; otherwise it stays.
  set short_ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
    set end [get_full_name [get_property $path_end endpoint]]
    if {![llength [get_pins -quiet $end]]} continue
    lappend short_ends $end
  }
  set traded 0
  foreach end [lsort -unique $short_ends] {
    set pin [get_pins $end]
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && [get_property $pin slack_max] < $setup_margin} {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { incr loads }
      }
      if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]]} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || ![regexp {^HB([1-4])xp67_ASAP7_75t_(\w+)$} $master -> size vt]} break
      set setup_before [get_property $pin slack_max]
      set hold_before [get_property $pin slack_min]
      set kept $master
      for {set smaller 1} {$smaller < $size} {incr smaller} {
        replace_cell [$inst getName] HB${smaller}xp67_ASAP7_75t_$vt
        if {[get_property $pin slack_min] >= $hold_margin} {
          set kept HB${smaller}xp67_ASAP7_75t_$vt
          break
        }
        replace_cell [$inst getName] $master
      }
      if {$kept ne $master} {
        incr traded
        puts [format "eco: %s %s to %s before %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
          [$inst getName] $master $kept $end $setup_before [get_property $pin slack_max] \
          $hold_before [get_property $pin slack_min]]
      }
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    }
  }
  puts "eco: $traded delay cells made smaller on [llength [lsort -unique $short_ends]] endpoints under the setup margin"
} else {
  if {$eco_sdc eq $::env(SDC_FILE) && "slow" in $::env(CORNERS)} {
    repair_design
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
}
detailed_placement
check_placement -verbose

# Wires of every net on a new, moved, resized or removed cell are taken
# out, so that the router draws them again to the new pins.
set touched {}
set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
  }
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach net $nets { dict set touched $net 1 }
    if {[dict exists $before $name]} {
      foreach net [lindex [dict get $before $name] 3] { dict set touched $net 1 }
    }
  }
}
dict for {name state} $before {
  if {![dict exists $now $name]} {
    foreach net [lindex $state 3] { dict set touched $net 1 }
  }
}

set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [expr {[dict size $now] - [dict size $before]}] cells added, $rewired nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_[file rootname [file tail $::env(STAGE_OUT)]].rpt

# ============================================================================
# Routes
# ============================================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $::env(STAGE_OUT)]]_drc.rpt -verbose 1

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/[file rootname [file tail $::env(STAGE_OUT)]]_antennas.rpt]

# ============================================================================
# Figures
# ============================================================================

detailed_route -check_only -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $::env(STAGE_OUT)]]_check.rpt
set check   [open $::env(REPORTS_DIR)/[file rootname [file tail $::env(STAGE_OUT)]]_check.rpt]
set markers [regexp -all -line {^violation type} [read $check]]
close $check
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $eco_sdc
set_propagated_clock [all_clocks]

puts "stage eco [file rootname [file tail $eco_sdc]] $::env(CORNERS)"
puts "drc markers $markers"
puts "antenna violations $antennas"
foreach corner $::env(CORNERS) {
  puts [format "wns %s %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts [format "hold %s %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
puts [format "tns %.1f" [sta::total_negative_slack -max]]
set paths $::env(REPORTS_DIR)/[file rootname [file tail $::env(STAGE_OUT)]]_paths.rpt
report_checks -path_delay max -group_path_count 5 -format end > $paths
report_checks -path_delay min -group_path_count 5 -format end >> $paths

write_db $::env(STAGE_OUT)
