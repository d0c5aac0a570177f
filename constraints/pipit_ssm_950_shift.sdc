# Pipit-SSM scan shift mode, 950 MHz grade
#
# The 850 MHz part's shift constraints, with the grade's core period bounding the
# crossings and setting the scan pins' budget.
set core_period 1052.6
source [file join [file dirname [info script]] pipit_ssm_shift.sdc]
