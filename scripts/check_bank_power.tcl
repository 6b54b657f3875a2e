# ============================================================================
# check_bank_power.tcl
# Bank power at the virus load against the SRAM figure
# ============================================================================

# The specification analyses each bank at 3.5 mW with a read and a write
# every cycle. The sign-off drop analysis counts each bank at the power of
# its Liberty view under the virus activity, so that power must not lie below
# 3.5 mW at any of the eight banks.

set bank_master fakeregfile_64x64
set banks       8
set floor_mw    3.5
set check       check-bank-power
set header      {instance cell internal_w switching_w leakage_w total_w}

proc cannot_run {reason} {
  puts "$::check FAIL cannot run: $reason"
  exit 1
}

# ============================================================================
# Instances
# ============================================================================

set path $::env(POWER_TSV)
if {![file exists $path]} { cannot_run "no instance power at $path" }
set stream [open $path]
gets $stream first
if {[split $first "\t"] ne $header} { cannot_run "unexpected header in $path: $first" }

set power [dict create]
set line_number 1
while {[gets $stream line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  if {[llength $fields] != [llength $header]} { cannot_run "line $line_number of $path has [llength $fields] fields" }
  lassign $fields instance cell internal switching leakage total
  if {$cell ne $bank_master} continue
  if {![string is double -strict $total]} { cannot_run "line $line_number of $path: no power for $instance" }
  dict set power $instance [expr {$total * 1000.0}]
}
close $stream

# ============================================================================
# Verdict
# ============================================================================

if {[dict size $power] != $banks} {
  puts "$check FAIL [dict size $power] instances of $bank_master in $path, $banks expected"
  exit 1
}

set low {}
set least ""
foreach instance [lsort -dictionary [dict keys $power]] {
  set mw [dict get $power $instance]
  puts [format "%-34s %6.3f mW" $instance $mw]
  if {$least eq "" || $mw < $least} { set least $mw }
  if {$mw < $floor_mw} { lappend low [format "%s %.3f mW" $instance $mw] }
}

if {[llength $low] > 0} {
  puts [format "$check FAIL %d of %d banks below %.1f mW: %s" [llength $low] $banks $floor_mw [join $low ", "]]
  exit 1
}
puts [format "$check PASS least bank power %.3f mW, at least %.1f mW at each of %d banks" $least $floor_mw $banks]
