# Pipit-SSM ECO revision: header port budgets
#
# The revision moves the header pins to the south edge, where the chip gives the
# block the later budgets of the requirements (ports and timing): 612 ps of
# outside delay on the header outputs and 590 ps on hdr_ready, counted from the
# mean clock arrival at the registers as in the base. This file is read after the
# base's port constraints, whose variables it uses. A -max delay given again for
# the same clock edge replaces the base's 470 ps; the -min delays stay at 0.

set_output_delay {*}$core_outside -max 612 $header_outputs
set_input_delay {*}$core_outside -max 590 [get_ports hdr_ready]
