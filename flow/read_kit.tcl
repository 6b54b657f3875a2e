# ============================================================================
# read_kit.tcl
# Technology, cell and macro views for every stage
# ============================================================================

set platform $::env(PLATFORM_DIR)

# Layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# Cells on the dont-use list stay out of repair too. The delay cells are
# not on it here, so that hold repair can use them.
set_dont_use $::env(DONT_USE)

# Parasitics
source $platform/setRC.tcl

# The kit's clock wire value is about M5's resistance times 2.7, and the
# trunks are routed on M5 and above.
set_wire_rc -clock -layer M5

# The kit gives M8 and M9 no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_thread_count $::env(THREADS)
