# ============================================================================
# vsq_mission.sdc
# Clocks and port budgets of functional and BIST modes
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Core clock
# ============================================================================

# The grade file read before this one sets the period and the outside
# delays of the core ports.
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# ============================================================================
# APB clock
# ============================================================================

set apb_period 10000.0

create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 35.0 [get_clocks apb_clk]
set_clock_uncertainty -hold  8.0  [get_clocks apb_clk]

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
# Store, lookup, commit and flush (west)
# ============================================================================

set core_clock [at_mean_arrival clk]

set west_inputs [get_ports {st_addr_valid st_line_addr* st_byte_mask* st_data_valid st_data[*] ld_valid ld_line_addr* ld_byte_mask* ld_age_ptr* ld_tag* cm_* fl_*}]
set_input_delay {*}$core_clock -max $west_input_delay $west_inputs
set_input_delay {*}$core_clock -min 0.0               $west_inputs

set west_outputs [get_ports {st_addr_ready st_data_ready st_head_ptr* ld_ready}]
set_output_delay {*}$core_clock -max $west_output_delay $west_outputs
set_output_delay {*}$core_clock -min 0.0                $west_outputs

# ============================================================================
# L1 data, lookup result and drain (east)
# ============================================================================

set l1_inputs [get_ports {l1_* dr_ready}]
set_input_delay {*}$core_clock -max $l1_input_delay $l1_inputs
set_input_delay {*}$core_clock -min 0.0             $l1_inputs

set result_outputs [get_ports lkr_*]
set_output_delay {*}$core_clock -max $result_output_delay $result_outputs
set_output_delay {*}$core_clock -min 0.0                  $result_outputs

set drain_outputs [get_ports {dr_valid dr_line_addr* dr_byte_mask* dr_data*}]
set_output_delay {*}$core_clock -max $drain_output_delay $drain_outputs
set_output_delay {*}$core_clock -min 0.0                 $drain_outputs

# ============================================================================
# Test and BIST (north)
# ============================================================================

set test_inputs [get_ports {test_mode scan_en scan_in* mbist_en}]
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay {*}$core_clock -min 0.0                          $test_inputs

set test_outputs [get_ports {scan_out* mbist_done mbist_fail}]
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $test_outputs
set_output_delay {*}$core_clock -min 0.0                          $test_outputs

# ============================================================================
# APB (north)
# ============================================================================

set apb_clock [at_mean_arrival apb_clk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_clock -max [expr {0.4 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_clock -min 0.0                         $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max [expr {0.4 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_clock -min 0.0                         $apb_outputs

# ============================================================================
# Resets
# ============================================================================

# Both resets are asynchronous and enter through their own two-flop
# synchronizer. Each is clocked by its domain at zero delay, so that the
# synchronizer is timed, and the bound of one core period replaces the
# port budget.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$apb_clock  0.0 [get_ports apb_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# ============================================================================
# Crossings between clk and apb_clk
# ============================================================================

# The two clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or is held stable under a synchronized handshake, so the data
# path is bounded to one core period and needs no hold check. The bound also
# keeps the BIST done and fail bits, which can change at one core edge, less
# than one APB cycle apart, and STATUS delays the rise of done and the fall
# of fail by one APB cycle to keep their order.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
