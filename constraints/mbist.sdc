# Memory-BIST mode of pdc, with the BIST paths to the macros timed at the core clock

# Speed grade
# Each sign-off configuration and the flow name the grade in the environment (PDC_GRADE: 133 or
# 160), and its file sets the core clock's period and the port budgets that scale with it.
source [file join [file dirname [info script]] grade_$::env(PDC_GRADE).sdc]

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AHB fabric clock
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# TAP clock
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Test controls
# The chip ties test_mode and scan_en low outside test, which selects the synchronized resets,
# enables the macros and leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] crossings.sdc]
