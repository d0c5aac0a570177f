# Pipit-SSM reset and clock crossings

# Bound the asynchronous reset
# rst_n has no clock: it enters each domain through a synchroniser, and in test mode it
# reaches the registers directly. One core period ($core_period, set by the mode's
# file) keeps its skew inside a cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Hold is not checked on the reset pin, which has no clock to hold against.
set_false_path -hold -from [get_ports rst_n]

# Bound the crossings between the core and ring clocks
# The clocks are asynchronous. Words cross only through the ring FIFOs, whose Gray
# pointers pass two-flop synchronisers, and the reset handshake; one core period keeps
# each crossing path shorter than a synchroniser's settling cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound from the ring side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold is not checked between the asynchronous clocks, whose edges have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same from the ring side.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
