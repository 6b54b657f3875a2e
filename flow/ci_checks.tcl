# ============================================================================
# ci_checks.tcl
# Constraint coverage and supply connections of a placed stage
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

read_db $::env(STAGE_IN)

set failures 0

# ============================================================================
# Constraints of one mode
# ============================================================================

set mode $::env(MODE)
read_sdc $::env(SDC_PREFIX)$mode.sdc

with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set open_ends [regexp -all -line {^  \S} $text]
puts "check $mode: $open_ends unconstrained endpoints"
if {$open_ends} {
  puts $text
  incr failures
}

# ============================================================================
# Supply pins
# ============================================================================

set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
puts "check supply pins: $open_pins open"
if {$open_pins} { incr failures }

# Cells are not legal before detailed placement, so the grid is checked as
# at the floorplan: every shape joined, macros and pins included.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "check power grid $net: $message"
    incr failures
  } else {
    puts "check power grid $net: connected"
  }
}

puts "check failures: $failures"
if {$failures} { exit 1 }
