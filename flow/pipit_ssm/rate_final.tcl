# Pipit-SSM release 1.1: fill, checks, report and stream of the fixed base
#
# Puts back the base's fill wherever no new cell now stands, fills the gaps
# left, checks the routing, counts the changes against the base ("F4"), times
# the fixed base (setup at SS, hold at FF, slew and capacitance limits) and
# writes the functional ECO's report: the changed key points, the cones rebuilt
# with their cell counts, the added registers with their clock, enable and
# chain places, the counts of cells added, removed, moved and resized, and the
# changed key points' slacks before and after. It fails if a check fails or the
# change exceeds its budget (cells added and moved together, rate_change_budget).

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/eco.tcl
source $::env(FLOW_LIB)/feco.tcl

# New and moved cells that the change may take, against the base
set rate_change_budget 2000

set_thread_count $thread_count
source $::env(RATE_PLAN)
open_stage 1_rate
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill: the base's cells where they still fit, new ones in the gaps
set start [read_snapshot [stage_file 1_rate.start.txt]]
set fill [read_entries [stage_file 1_rate.fill.txt]]
lassign [fill_back $fill $start $fill_cells RATE_FILL_] restored dropped fill_added
puts "flow: fill: $restored of the base's cells put back, $dropped left out where new cells stand, $fill_added new"
global_connect
check_placement -verbose

# Check the routing with the fill in place
detailed_route -check_only -output_drc [stage_file 6_final.drc.rpt]
set violations [detailed_route_num_drvs]
set wiring_faults [check_wiring]
puts "flow: $violations routing violations and $wiring_faults wiring faults after fill"
if {$violations > 0 || $wiring_faults > 0} {
  error "the filled fixed base has $violations routing violations and $wiring_faults wiring faults"
}
if {![design_is_routed -verbose]} {
  error "some nets of the fixed base are not routed"
}

# Count the changes against the base, fill apart
# Only new cells may stand in new places: a moved or resized cell of the base
# fails the stage, as does a change over its budget.
set counts [count_changes $start [stage_file 6_final.changes.txt]]
puts "flow: changes against the base: $counts"
set out [open [stage_file 6_final.counts.txt] w]
dict for {kind count} $counts {
  puts $out [format "%-13s %7d" $kind $count]
}
close $out
set changed_base [expr {[dict get $counts moved] + [dict get $counts resized]}]
set spent [expr {[dict get $counts added] + [dict get $counts moved]}]
if {$changed_base > 0} {
  error "the change moved or resized $changed_base cells of the base; see [stage_file 6_final.changes.txt]"
}
if {$spent > $rate_change_budget} {
  error "the change added and moved $spent cells, over its budget of $rate_change_budget"
}

# Write the database and DEF before extraction, which may drop the router's patches
report_cell_counts [stage_file 6_final.cells.txt]
save_stage 6_final

# Extract and time: setup at SS, hold at FF, slew and capacitance limits
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file 6_final.spef]
foreach corner $corners {
  read_spef -corner $corner [stage_file 6_final.spef]
}
report_stage_timing [stage_file 6_final.timing.txt]
set setup_slack [corner_worst_slack $setup_corner max]
set hold_slack [corner_worst_slack $hold_corner min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "flow: fixed base: worst setup %.2f ps at SS, worst hold %.2f ps at FF, %d slew or capacitance violations" \
  $setup_slack $hold_slack $limits]

# The changed key points' slacks after the change: the plan's key points and
# the added flops' data inputs
set pins [feco_keypoint_pins $feco_reconnect]
foreach entry $feco_registers {
  lappend pins [get_pins [string map {[ \\[ ] \\]} "[lindex $entry 0]/D"]]
}
set after [feco_keypoint_slacks $pins]
feco_write_slacks [stage_file rate_keypoints_after.txt] "after (the fixed base, release 1.1 logic)" $after

# The stage's report
feco_write_report [stage_file rate_eco.rpt] $::env(RATE_PLAN_LOG) [stage_file rate_keypoints_before.txt] \
  [stage_file rate_keypoints_after.txt] [stage_file scan_edits.txt] $counts [stage_file rate_swept.txt] \
  [list $setup_slack $hold_slack $limits $violations]

if {$setup_slack < 0 || $hold_slack < 0 || $limits > 0} {
  error "the fixed base misses timing: setup $setup_slack ps, hold $hold_slack ps, $limits limit violations"
}

# Stream the fixed base with the kit's cells
write_gds -tech $stream_tech -cells $stream_cells -allow_empty $stream_empty_cells \
  [stage_file 6_final.stream.gds]
