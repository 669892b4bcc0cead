# npa functional mode, 1 GHz speed grade (ps, fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan shift and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
# test_mode selects the raw resets in place of the synchronizers, so it is held low here
set_case_analysis 0 [get_ports test_mode]

set scan_budget 500
set reset_budget 1000
# The crossings are bounded to one functional core period in both modes
set core_period 1000

source [file join [file dirname [info script]] npa_grade_common.sdc]
