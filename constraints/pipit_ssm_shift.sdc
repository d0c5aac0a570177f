# Pipit-SSM scan shift mode

# Create the shift clocks on the functional clock pins
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold the test pins at their shift values
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Apply the port and crossing constraints
source [file join [file dirname [info script]] pipit_ssm_ports.sdc]
source [file join [file dirname [info script]] pipit_ssm_crossings.sdc]
