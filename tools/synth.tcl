# ============================================================================
# synth.tcl
# Synthesis of the VSQ block with gatesyn
# ============================================================================

set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# Libraries
# The cell libraries come first because the first one sets the time unit.
# DFFHQx4 has no scan twin, and every flop must become SDFHx1 later.
read_liberty -dont_use $::env(DONT_USE) {*}$::env(CELL_LIBS)
read_liberty $::env(MACRO_LIBS)

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Registers keep their names and are neither joined nor dropped, so that the
# equivalence check pairs them one to one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_slang -top $::env(TOP) {*}$::env(RTL_FILES)
link_design $::env(TOP)

read_sdc -read_dir /opt/signoff -read_dir [pwd]/constraints $::env(SYNTH_SDC)

# High effort builds at high and at medium and keeps the better by period
# times area. At medium the mended RTL of release 2.3 gave 6,595.4 um2 of
# cells, which starts the frozen outline at 0.48525, outside 0.48 +- 0.005;
# at high it gives 6,586.0 um2 (0.48472) and meets the clock in the estimate.
synthesize -effort high -stages $out_dir/stages

# Results
report_results
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max
report_cell_usage -flat
write_netlist $out_dir/$::env(TOP).v
