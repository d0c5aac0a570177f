# Pipit-SSM clock tree

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/clocks.tcl

set_thread_count $thread_count
open_stage 4_place
load_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the SRAM clock pins off the core clock
set detached [detach_macro_clock_pins clk]

# Build the trees of clk and ring_clk
# The builder buffers clk from its west-edge pin to a buffer near the core
# centre and balances the tree below it, gated branches included. A trunk put
# in by hand ahead of it added 30 to 95 ps of insertion, since the builder
# then rebuilt its own levels below the trunk's end.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr $clock_ndr
report_trunk clk
report_trunk ring_clk
puts "flow: [count_ruled_nets] clock nets carry a non-default rule"

# Hang the SRAM clock pins on the register tree, level with the registers
estimate_parasitics -placement
set hung [hang_macro_clock_pins $detached clk $macro_clock_radius]
align_macro_clocks $hung clk $macro_clock_radius $macro_clock_tolerance $macro_clock_rounds
global_connect
detailed_placement

# Time the ports against the built tree
# The constraints place port budgets at the registers' mean clock arrival once
# the tree is marked built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
puts "flow: before repair"
report_checks -path_delay max -scenes $setup_corner -format slack_only
report_checks -path_delay min -scenes $hold_corner -format slack_only

# Repair setup, then hold with a margin, then legalise
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report timing: setup at SS, hold at FF, and skew
estimate_parasitics -placement
set timing_file [stage_file 5_cts.timing.txt]
report_stage_timing $timing_file
report_clock_skew -corner $setup_corner >> $timing_file
report_clock_skew -hold -corner $hold_corner >> $timing_file

global_connect
report_cell_counts [stage_file 5_cts.cells.txt]
save_stage 5_cts
