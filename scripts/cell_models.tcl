# ============================================================================
# cell_models.tcl
# Netlist simulation models of the kit's cells
# ============================================================================

# The kit's own Verilog models cover its RVT cells only, so the models of the
# LVT and SLVT cells come from the function of each cell in its Liberty view.
# The clock gate has a state table that this reader skips, so its model is
# the project's own one in sim/cells.

set platform $::env(PLATFORM_DIR)
set output   $::env(MODELS_OUT)

# Logic cells from Liberty
foreach library $::env(MODEL_LIBS) {
  yosys read_liberty -ignore_miss_func $library
}
yosys write_verilog -noattr $output

# Physical cells
# Taps, fill and decaps have no Liberty view and no signal pins, so each gets
# an empty module under its LEF name.
set stream [open $output a]
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  set file [open $lef]
  set master ""
  while {[gets $file line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      set master $name
    } elseif {$master ne "" && [regexp {^\s+CLASS\s+(CORE\s+(SPACER|WELLTAP)|ENDCAP)} $line]} {
      puts $stream "module $master ();\nendmodule\n"
      set master ""
    }
  }
  close $file
}
close $stream
