# Pipit-SSM functional mode

# Create the core and ring clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

# Hold the test pins at their functional values
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Apply the port and crossing constraints
source [file join [file dirname [info script]] pipit_ssm_ports.sdc]
source [file join [file dirname [info script]] pipit_ssm_crossings.sdc]
