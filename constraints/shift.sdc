# CLOCKS
set core_period 10000
set fabric_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

# MODE
# Scan shift: every flop takes its scan input, and test_mode opens the clock gates, bypasses
# the reset synchronizers and lifts the isolation clamps.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc
