# ============================================================================
# vsq_shift.sdc
# Scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# Mode pins
# Shift holds the test pins static for the whole load.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

# ============================================================================
# Test clock
# ============================================================================

set test_period 10000.0

# The tester drives clk and apb_clk together in shift, so one clock stands
# on both ports.
create_clock -name test_clk -period $test_period [get_ports {clk apb_clk}]
set_clock_uncertainty -setup 35.0 [get_clocks test_clk]
set_clock_uncertainty -hold  8.0  [get_clocks test_clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The bank macro has a typical view only, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ============================================================================
# Ports
# ============================================================================

set test_clock [at_mean_arrival test_clk]

set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$test_clock -max [expr {0.4 * $test_period}] $shift_inputs
set_input_delay {*}$test_clock -min 0.0                          $shift_inputs

set_output_delay {*}$test_clock -max [expr {0.4 * $test_period}] [all_outputs]
set_output_delay {*}$test_clock -min 0.0                          [all_outputs]
