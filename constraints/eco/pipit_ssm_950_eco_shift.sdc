# Pipit-SSM ECO revision, scan shift mode, 950 MHz grade
#
# The grade's constraints unchanged, then the revision's header budgets.

source [file join [file dirname [info script]] .. pipit_ssm_950_shift.sdc]
source [file join [file dirname [info script]] pipit_ssm_eco_budgets.sdc]
