# CLOCKS
set core_period 889
set detector_budget 578
set fabric_period 2500
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

# MODE
# Functional operation with scan off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ISOLATION
# VDD_SW is off: both isolation registers hold 1 (QN low), so every clamp drives its constant
# and only the always-on paths are timed.
set_case_analysis 0 [get_pins {u_aon/iso_q*/QN}]

source constraints/common.sdc
