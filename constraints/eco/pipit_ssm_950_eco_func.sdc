# Pipit-SSM ECO revision, functional mode, 950 MHz grade
#
# The grade's constraints unchanged, then the revision's header budgets.

source [file join [file dirname [info script]] .. pipit_ssm_950_func.sdc]
source [file join [file dirname [info script]] pipit_ssm_eco_budgets.sdc]
