# Pipit-SSM release 1.1: the base's netlist, for the functional ECO's plan
#
# Writes the netlist of the base's final database (RATE_START) to RATE_NETLIST,
# so that the plan can map the release 1.1 synthesis onto the layout's own
# instances and nets. The database is only read.

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl

set_thread_count $thread_count
read_db $::env(RATE_START)
write_verilog $::env(RATE_NETLIST)
puts "flow: wrote the netlist of $::env(RATE_START) to $::env(RATE_NETLIST)"
