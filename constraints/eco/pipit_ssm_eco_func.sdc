# Pipit-SSM ECO revision, functional mode
#
# The base's constraints unchanged, then the revision's header budgets.

source [file join [file dirname [info script]] .. pipit_ssm_func.sdc]
source [file join [file dirname [info script]] pipit_ssm_eco_budgets.sdc]
