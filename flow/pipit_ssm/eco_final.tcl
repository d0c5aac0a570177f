# Pipit-SSM ECO revision: fill, checks and stream
#
# Puts back the base's fill wherever no changed cell now stands, fills the gaps
# left with new fill, checks the routing, times the revision and streams it.

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/eco.tcl

set_thread_count $thread_count
open_stage 1_pins
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill: the base's cells where they still fit, new ones in the gaps
set start [read_snapshot [stage_file 1_pins.start.txt]]
set fill [read_entries [stage_file 1_pins.fill.txt]]
lassign [fill_back $fill $start $fill_cells ECO_FILL_] restored dropped fill_added
puts "flow: fill: $restored of the base's cells put back, $dropped left out where changed cells stand, $fill_added new"
global_connect
check_placement -verbose

# Check the routing with the fill in place
detailed_route -check_only -output_drc [stage_file 6_final.drc.rpt]
set violations [detailed_route_num_drvs]
set wiring_faults [check_wiring]
puts "flow: $violations routing violations and $wiring_faults wiring faults after fill"
if {$violations > 0 || $wiring_faults > 0} {
  error "the filled revision has $violations routing violations and $wiring_faults wiring faults"
}
if {![design_is_routed -verbose]} {
  error "some nets of the revision are not routed"
}

# Count the changes against the base, fill apart, and save
# The database and DEF are written before extraction, which may drop the router's patches.
set counts [count_changes $start [stage_file 6_final.changes.txt]]
puts "flow: changes against the base: $counts"
set out [open [stage_file 6_final.counts.txt] w]
dict for {kind count} $counts {
  puts $out [format "%-13s %7d" $kind $count]
}
close $out
report_cell_counts [stage_file 6_final.cells.txt]
save_stage 6_final

# Extract and time: setup at SS, hold at FF, slew and capacitance limits
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file 6_final.spef]
foreach corner $corners {
  read_spef -corner $corner [stage_file 6_final.spef]
}
report_stage_timing [stage_file 6_final.timing.txt]
set header_outputs [get_ports {hdr_data[*] hdr_desc[*] hdr_valid}]
report_port_slacks final $header_outputs [get_ports hdr_ready] [stage_file eco_ports.txt]
set setup_slack [corner_worst_slack $setup_corner max]
set hold_slack [corner_worst_slack $hold_corner min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "flow: revision: worst setup %.2f ps at SS, worst hold %.2f ps at FF, %d slew or capacitance violations" \
  $setup_slack $hold_slack $limits]
if {$setup_slack < 0 || $hold_slack < 0 || $limits > 0} {
  error "the revision misses timing: setup $setup_slack ps, hold $hold_slack ps, $limits limit violations"
}

# Stream the revision with the kit's cells
write_gds -tech $stream_tech -cells $stream_cells -allow_empty $stream_empty_cells \
  [stage_file 6_final.stream.gds]
