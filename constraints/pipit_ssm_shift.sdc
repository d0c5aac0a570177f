# Pipit-SSM scan shift mode
#
# The shift clock is 100 MHz in every grade. The core period still sets the
# bound on the crossings and the scan pins' budget: the 850 MHz part's (1,176 ps)
# unless the grade's file set it before sourcing this one.
if {![info exists core_period]} {
  set core_period 1176
}

# Create the shift clocks on the functional clock pins
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold the test pins at their shift values
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Apply the port and crossing constraints
source [file join [file dirname [info script]] pipit_ssm_ports.sdc]
source [file join [file dirname [info script]] pipit_ssm_crossings.sdc]
