# ============================================================================
# views.tcl
# Hand-off views of the finished block, one session each
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

set corner    $::env(CORNERS)
set kind      $::env(VIEW_KIND)
set views     $::env(VIEWS_DIR)
set name      $::env(DESIGN_NAME)
set grade     $::env(VIEW_NAME)

read_db $::env(STAGE_IN)
set ::clock_tree_built 1

# ============================================================================
# Abstract and netlist
# ============================================================================

# Every layer that holds a shape is blocked over the whole die. The kept M7
# tracks are opened and the supply straps made pins afterwards.
if {$kind eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.raw.lef
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views/$name.v
  exit
}

# ============================================================================
# Constraints by mode
# ============================================================================

# Each mode's constraints as signed off, driving cells included, with the
# port reference pins found on the routed layout at this corner
if {$kind ni {model parasitics}} {
  read_spef -corner $corner $views/${name}_$corner.spef
  read_sdc $::env(SDC_PREFIX)$kind.sdc
  write_sdc $views/${grade}_$kind.sdc
  puts "sdc $kind: [llength [all_clocks]] clocks"
  exit
}

# ============================================================================
# Parasitics
# ============================================================================

# One extraction a corner serves the models of both grades.
if {$kind eq "parasitics"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${name}_$corner.spef
  exit
}
read_spef -corner $corner $views/${name}_$corner.spef

# The model is written from constraints without driving cells, because the
# timer would count the clock port's driver into every arc.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Clock insertion delay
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

# Each arrival is taken midway between early and late, so the derates cancel.
set arrivals {}
foreach pin $sinks {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "views: no rising clk arrival at [get_full_name $pin] ($corner)"
  }
  lappend arrivals [expr {($early + $late) / 2.0}]
}
if {$banks != 16} {
  error "views: $banks bank clock pins, 16 expected"
}
set label     [dict get {slow SS fast FF} $corner]
set mean      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set insertion [format "clk insertion delay at %s: mean %.1f ps, min %.1f ps, max %.1f ps" \
  $label $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
set counted   [format "over %d sinks, %d of them bank clock pins" [llength $arrivals] $banks]
puts "insertion $insertion $counted"

# ============================================================================
# Timing model
# ============================================================================

set liberty $views/${grade}_$corner.lib
write_timing_model -corner $corner -library_name ${grade}_$corner $liberty

# The writer's own first line names its version, so it gives way to a fixed
# banner and the insertion delay.
set file [open $liberty]
set text [read $file]
close $file
regsub {^/\* generated-by:[^\n]*\n} $text {} text
set rule [string repeat = 76]
set file [open $liberty w]
puts $file "/* $rule"
puts $file "   [file tail $liberty]"
puts $file "   Timing model of VSQ at $label, $::env(GRADE_LABEL) grade"
puts $file "   $rule */"
puts $file "/* Written by make views (flow/views.tcl) from the routed block, with only"
puts $file "   this corner's libraries loaded. */"
puts $file "/* $insertion"
puts $file "   $counted */"
puts -nonewline $file $text
close $file

puts "views $corner"
puts [format "wns %s %.1f" $corner [sta::worst_slack -max -corner $corner]]
puts [format "hold %s %.1f" $corner [sta::worst_slack -min -corner $corner]]
