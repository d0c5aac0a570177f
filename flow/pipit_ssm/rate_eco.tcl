# Pipit-SSM release 1.1: the functional ECO on the base's routed layout
#
# Starts from a copy of the base's final database ("F4", read only) and applies
# the plan of scripts/feco_cones.py: the release 1.1 synthesis's fan-in cones of
# the key points whose logic changed, copied as new cells (prefix rate_) that
# read the base's own nets of equal function; each changed key point's pin moves
# to its new cone, and the old gates left without loads are swept. A register
# that release 1.1 adds becomes a scan flop (the scan twin of its master) with
# the 1.1 instance name, on an existing leaf net of its clock, on the nearest
# scan flops' enable net, and stitched into the nearest chain of its clock
# (RATE_BASE_CHAINS, the base's chain list; the edited list and the list of
# edits are written beside the stage). Only the new cells are placed (every
# other cell locked), only the nets whose pins changed are routed again, and
# timing repair may size only new cells and buffer only the new nets and the
# base's nets whose pins changed. Clock cells, registers, macros, pins and the
# outline stay as they are; a clock leaf that gains a flop is routed again.

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/hold.tcl
source $::env(FLOW_LIB)/eco.tcl
source $::env(FLOW_LIB)/feco.tcl

set_thread_count $thread_count
set prefix rate_

# Repair rounds at most on the change, and the area that repair may spend for
# time: a percent of the period is worth this many percent of area (the
# change's cells are few, so area counts for little here)
set rate_rounds 4
set rate_area_per_period 20

source $::env(RATE_PLAN)
puts "flow: plan of [llength $feco_reconnect] key points, [llength $feco_cells] new cells,\
  [llength $feco_registers] added registers, [llength $feco_nets] new nets"
set base_chains [feco_read_chains $::env(RATE_BASE_CHAINS)]

# Read the base and time it as it stands: propagated clocks, extracted wires
read_db $::env(RATE_START)
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

proc extract_for_corners {spef_file} {
  global extraction_rules corners
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef_file
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
}

# Worst setup slack at the slow corner and worst hold slack at the fast one
proc worst_slacks {} {
  global setup_corner hold_corner
  return [list [corner_worst_slack $setup_corner max] [corner_worst_slack $hold_corner min]]
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Route what lost its wires, stop on any routing violation, save the stage and
# time it extracted; returns the worst setup and hold slacks and the count of
# slew or capacitance violations, and prints them after the label
# The stage is saved before extraction, which may drop the router's patches.
proc route_save_and_time {label} {
  global setup_slack hold_slack limits
  global_route -end_incremental
  detailed_route -output_drc [stage_file 1_rate.drc.rpt] -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    write_db [stage_file 1_rate.failed.odb]
    error "the detailed route $label left $violations violations; see [stage_file 1_rate.drc.rpt]"
  }
  save_stage 1_rate
  extract_for_corners [stage_file 1_rate.spef]
  lassign [worst_slacks] setup_slack hold_slack
  set limits [limit_violations]
  puts [format "flow: %s: worst setup %.2f ps at SS, hold %.2f ps at FF, %d slew or capacitance violations" \
    $label $setup_slack $hold_slack $limits]
}

# The key points' paths before the change, with the release 1.0 logic
extract_for_corners [stage_file rate_start.spef]
set before [feco_keypoint_slacks [feco_keypoint_pins $feco_reconnect]]
feco_write_slacks [stage_file rate_keypoints_before.txt] "before (the base, release 1.0 logic)" $before
lassign [feco_worst $before] setup_before hold_before
lassign [worst_slacks] base_setup base_hold
puts [format "flow: base: worst setup %.2f ps, hold %.2f ps; at the changed key points setup %s ps, hold %s ps" \
  $base_setup $base_hold [feco_ps $setup_before] [feco_ps $hold_before]]

# Note the start, then free the rows
set start [snapshot_instances]
set fill [take_out_fill]
puts "flow: took out [llength $fill] fill cells"

# Apply the plan and sweep the old cones
global_route -start_incremental
set applied [feco_apply_plan $feco_nets $feco_cells $feco_reconnect]
set new_cells [dict get $applied cells]
set touched [dict get $applied touched]
set new_flops [feco_make_registers $feco_registers [dict get $applied made]]
set removed [feco_sweep [dict get $applied old] touched]
puts "flow: [llength $new_cells] cells and [llength $new_flops] flops added, [llength $removed] old gates swept"
set out [open [stage_file rate_swept.txt] w]
puts $out "# gates of the old cones that drove nothing after the change, taken out: instance master"
foreach entry $removed {
  puts $out $entry
}
close $out

# Place the new cells and flops near their neighbours; hang the flops on their
# clock leaf, scan enable and chain from there; then legalise the new cells alone
feco_seed_places [concat $new_cells $new_flops]
set hung [feco_hang_registers $new_flops $feco_registers $base_chains]
set clock_nets [dict get $hung clock_nets]
foreach net [dict get $hung nets] {
  dict set touched [$net getName] $net
}
feco_write_chains [stage_file scan_chains.txt] [dict get $hung chains]
set locked [lock_all_but [concat $new_cells $new_flops]]
detailed_placement
unlock $locked
check_placement
global_connect
feco_write_scan_edits [stage_file scan_edits.txt] [dict get $hung edits]

# Route every net whose pins changed, and every net of a new or moved cell; the
# clock leaves that gained a flop are routed again too
set unrouted [feco_unroute_changed $start [dict values $touched] $clock_nets]
puts "flow: [llength $unrouted] nets lost their wires"
route_save_and_time "after the change"

# Repair in rounds while a check fails, on the change alone
# The new nets and the base's nets whose pins changed (those that the new cones
# read, the scan enable and chain nets) may be buffered; only new cells may be
# sized, every cell of the base is held dont_touch and stays locked while the
# repair's cells are legalised, and the nets whose pins changed are routed again.
# A base net that gained loads is so buffered apart rather than left slow.
set touched_names [dict keys $touched]
for {set round 1} {$round <= $rate_rounds && ($setup_slack < 0 || $hold_slack < 0 || $limits > 0)} {incr round} {
  set round_start [snapshot_instances]
  set change_nets [feco_change_nets $prefix]
  foreach name $touched_names {
    set net [$block findNet $name]
    if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] != "CLOCK"} {
      lappend change_nets $net
    }
  }
  allow_edits_on $change_nets
  set editable [feco_hold_base $start]
  set locked [lock_all_but $editable]
  global_route -start_incremental
  if {$setup_slack < 0} {
    set_opt_config -area_per_period $rate_area_per_period
    repair_timing -setup -skip_cell_moves
  }
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
  repair_design
  allow_all_edits
  detailed_placement
  unlock $locked
  global_connect
  set unrouted [feco_unroute_changed $round_start $change_nets {}]
  puts "flow: repair round $round unrouted [llength $unrouted] nets"
  route_save_and_time "after repair round $round"
}

# Count the changes against the base, fill apart, and keep what the final stage needs
set counts [count_changes $start [stage_file 1_rate.changes.txt]]
puts "flow: changes $counts"
write_snapshot [stage_file 1_rate.start.txt] $start
write_entries [stage_file 1_rate.fill.txt] $fill
report_stage_timing [stage_file 1_rate.timing.txt]
if {$setup_slack < 0 || $hold_slack < 0 || $limits > 0} {
  error [format "the change misses timing after %d repair rounds: setup %.2f ps, hold %.2f ps, %d limit violations" \
    $rate_rounds $setup_slack $hold_slack $limits]
}
