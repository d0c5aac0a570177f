# Pipit-SSM final stage

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl

set_thread_count $thread_count
open_stage 5_eco
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]

# Fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routing again with the fill in place
detailed_route -check_only -output_drc [stage_file 6_final.drc.rpt]
set violations [detailed_route_num_drvs]
set wiring_faults [check_wiring]
puts "flow: $violations routing violations and $wiring_faults wiring faults after fill"
if {$violations > 0 || $wiring_faults > 0} {
  error "the filled layout has $violations routing violations and $wiring_faults wiring faults"
}
if {![design_is_routed -verbose]} {
  error "some nets are not routed"
}

# Write the database and DEF before extraction, which may drop the router's patches
report_cell_counts [stage_file 6_final.cells.txt]
save_stage 6_final

# Extract, and time setup at SS and hold at FF
# The kit has one set of extraction rules, so both corners read the same file.
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file 6_final.spef]
foreach corner $corners {
  read_spef -corner $corner [stage_file 6_final.spef]
}
report_stage_timing [stage_file 6_final.timing.txt]

# Stream the layout with the kit's cells
write_gds -tech $stream_tech -cells $stream_cells -allow_empty $stream_empty_cells \
  [stage_file 6_final.stream.gds]
