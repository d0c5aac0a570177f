# Pipit-SSM placement

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/ports.tcl

set_thread_count $thread_count
open_stage 3_scan
load_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every input port but the clocks, which the tree takes
# A port that reaches logic with no buffer between breaks the port rule of the
# electrical sign-off, and its load is then the outside driver's to carry.
buffer_input_ports BUFx4_ASAP7_75t_L {clk ring_clk}

# Place for timing, from the places of the scan stage
global_placement -timing_driven -skip_initial_place -density $place_density

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup, then legalise
repair_timing -setup
detailed_placement
check_placement -verbose

# Report placed timing at the slow corner
estimate_parasitics -placement
set timing_file [stage_file 4_place.timing.txt]
report_worst_slack -max > $timing_file
report_tns >> $timing_file
report_checks -path_delay max -corner $setup_corner -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $timing_file
report_worst_slack -max
report_tns

global_connect
report_cell_counts [stage_file 4_place.cells.txt]
save_stage 4_place
