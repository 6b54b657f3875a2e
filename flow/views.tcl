# ============================================================================
# views.tcl
# Hand-off views of the finished block at one corner
# ============================================================================

source flow/settings.tcl
source flow/read_kit.tcl

set corner    $::env(CORNERS)
set views     $::env(VIEWS_DIR)
set name      $::env(DESIGN_NAME)

read_db $::env(STAGE_IN)

# The view SDC has no driving cells, because a model with them would count
# the driver of the clock port into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${name}_$corner.spef
read_spef -corner $corner $views/${name}_$corner.spef

# ============================================================================
# Timing model
# ============================================================================

write_timing_model -corner $corner -library_name ${name}_$corner $views/${name}_$corner.lib

puts "views $corner"
puts [format "wns %s %.1f" $corner [sta::worst_slack -max -corner $corner]]
puts [format "hold %s %.1f" $corner [sta::worst_slack -min -corner $corner]]

# ============================================================================
# Corner-free views
# ============================================================================

if {$::env(VIEW_MAIN)} {
  write_abstract_lef $views/$name.raw.lef
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views/$name.v
  write_sdc $views/$name.sdc
}
