# CLOCKS
set core_period 833
set detector_budget 542
set fabric_period 2500
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

# MODE
# Functional operation: scan and the clamp override are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc
