# Pipit-SSM ECO revision, implementation constraints, for the revision's layout stages
#
# The base's constraints unchanged, then the revision's header budgets.

source [file join [file dirname [info script]] .. pipit_ssm_flow.sdc]
source [file join [file dirname [info script]] pipit_ssm_eco_budgets.sdc]
