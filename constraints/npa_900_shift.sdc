# npa scan shift mode, 900 MHz speed grade (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Every scan flop shifts and every clock gate is open in shift mode
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed in test, so rst_n and presetn reach the logic directly
set_case_analysis 1 [get_ports test_mode]

set scan_budget 3000
set reset_budget 5000
# The crossings are bounded to one functional core period in both modes
set core_period 1111

source [file join [file dirname [info script]] npa_grade_common.sdc]
