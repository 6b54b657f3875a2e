# ============================================================================
# check_vt.tcl
# Threshold voltage mix of the placed cells
# ============================================================================

# Counted are the standard cells with a logic function, by the suffix of
# their master (_SL, _L, _R). Taps, fill, decaps and the bank macros carry no
# logic and stay out of the count.

set slvt_limit 32.0
set check      check-vt

set def $::env(VT_DEF)
if {![file exists $def]} {
  puts "$check FAIL cannot run: no placed DEF at $def"
  exit 1
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def

# ============================================================================
# Count
# ============================================================================

set counts   [dict create SL 0 L 0 R 0]
set physical 0
set macros   0
set unknown  {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}

# ============================================================================
# Verdict
# ============================================================================

set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$cells == 0 || [llength $unknown]} {
  puts "$check FAIL cannot run: $cells cells counted, masters of no known flavour: [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set ok    [expr {$share <= $slvt_limit}]
puts [format "%s %s SLVT %.1f%% of %d logic cells (limit %.0f%%): %d SLVT, %d LVT, %d RVT; %d taps, fill and decaps and %d macros not counted" \
  $check [expr {$ok ? "PASS" : "FAIL"}] $share $cells $slvt_limit [dict get $counts SL] [dict get $counts L] [dict get $counts R] \
  $physical $macros]
if {!$ok} { exit 1 }
