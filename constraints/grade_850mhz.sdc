# ============================================================================
# grade_850mhz.sdc
# Core period and outside delays at 850 MHz
# ============================================================================

# Core clock
set core_period         1176.0

# Outside delays of the core ports
set west_input_delay    530.0
set west_output_delay   590.0
set l1_input_delay      590.0
set result_output_delay 590.0
set drain_output_delay  470.0
