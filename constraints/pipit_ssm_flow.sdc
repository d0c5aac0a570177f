# Pipit-SSM implementation constraints
#
# The layout is built for the 950 MHz grade (architecture, section 12), and the
# same database is signed off at 850 MHz too.
set core_period 1052.6

# Create the core and ring clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

# Apply the port and crossing constraints
source [file join [file dirname [info script]] pipit_ssm_ports.sdc]
source [file join [file dirname [info script]] pipit_ssm_crossings.sdc]

# Time the test pins as ordinary core inputs
# The layout is built in one mode, so scan_en and test_mode stay free here and the
# shift paths get hold repair; the sign-off modes hold them by case analysis.
set test_pins [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $scan_budget $test_pins
set_input_delay {*}$core_outside -min 0 $test_pins
