# Pipit-SSM functional mode
#
# The core period is the 850 MHz part's (1,176 ps) unless the grade's file set it
# before sourcing this one (pipit_ssm_950_func.sdc: 1,052.6 ps).
if {![info exists core_period]} {
  set core_period 1176
}

# Create the core and ring clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

# Hold the test pins at their functional values
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Apply the port and crossing constraints
source [file join [file dirname [info script]] pipit_ssm_ports.sdc]
source [file join [file dirname [info script]] pipit_ssm_crossings.sdc]
