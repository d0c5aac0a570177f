# Pipit-SSM functional mode, 950 MHz grade
#
# The 850 MHz part's functional constraints with the core clock at 950 MHz
# (architecture, section 12): every other limit is the same.
set core_period 1052.6
source [file join [file dirname [info script]] pipit_ssm_func.sdc]
