# ============================================================================
# clock_skew.tcl
# Core clock skew and latency over all sinks
# ============================================================================

set platform $::env(PLATFORM_DIR)
set limit    $::env(SKEW_LIMIT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

read_def $::env(SKEW_DEF)
foreach corner {slow fast} {
  read_spef -corner $corner [format $::env(SKEW_SPEF) $corner]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_PREFIX)func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Sinks
# ============================================================================

# Flops, the lockup latch and both clock pins of every bank. Clock gates
# pass the clock on and are no sinks.
set sinks {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend sinks $pin
}
set banks 0
foreach pin [get_pins -quiet {*/rclk */wclk}] {
  if {[lsearch -exact $sinks $pin] < 0} { lappend sinks $pin }
  incr banks
}

# latency PIN CORNER: the rising clock arrival, midway between early and
# late, so that the derates cancel
proc latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_skew: no rising clk arrival at [get_full_name $pin] ($corner): $text"
  }
  expr {($early + $late) / 2.0}
}

# ============================================================================
# Skew by corner
# ============================================================================

set failures 0
puts [format "%-6s %7s %10s %10s %10s %12s %12s" corner sinks "min ps" "max ps" "skew ps" "bank min ps" "bank max ps"]
foreach corner {slow fast} {
  set all {}
  set macro {}
  foreach pin $sinks {
    set time [latency $pin $corner]
    lappend all [list $time [get_full_name $pin]]
    if {[regexp {/(rclk|wclk)$} [get_full_name $pin]]} { lappend macro $time }
  }
  set all   [lsort -real -index 0 $all]
  set early [lindex $all 0]
  set late  [lindex $all end]
  set skew  [expr {[lindex $late 0] - [lindex $early 0]}]
  puts [format "%-6s %7d %10.1f %10.1f %10.1f %12.1f %12.1f" $corner [llength $all] \
    [lindex $early 0] [lindex $late 0] $skew [tcl::mathfunc::min {*}$macro] [tcl::mathfunc::max {*}$macro]]
  puts "       earliest [lindex $early 1], latest [lindex $late 1]"
  if {$skew > $limit} { incr failures }
}

puts "bank clock pins: $banks"
puts [format "skew limit %.1f ps: %s" $limit [expr {$failures ? "FAIL" : "pass"}]]
if {$failures || $banks != 16} { exit 1 }
