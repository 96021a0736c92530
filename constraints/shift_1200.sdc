# CLOCKS
set core_period 10000
set fabric_period 10000
set detector_budget 542
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

# MODE
# Scan shift: every flop takes its scan input, scan_en opens the clock gates and test_mode
# lifts the isolation clamps.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc
