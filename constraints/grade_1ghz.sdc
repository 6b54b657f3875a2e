# ============================================================================
# grade_1ghz.sdc
# Core period and outside delays at 1 GHz
# ============================================================================

# Core clock
set core_period         1000.0

# Outside delays of the core ports
# The blocks around VSQ run at the same clock, so the 850 MHz delays scale
# by 0.85 and are rounded up to the next picosecond.
set west_input_delay    451.0
set west_output_delay   502.0
set l1_input_delay      502.0
set result_output_delay 502.0
set drain_output_delay  400.0
