# Pipit-SSM release 1.1: the base's netlist, which the functional ECO's plan reads
#
# The plan maps the release 1.1 cones onto this netlist of the base's final
# database, which is only read.

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl

set_thread_count $thread_count
read_db $::env(RATE_START)
write_verilog [stage_file 0_start.v]
