# Pipit-SSM release 1.1: the functional ECO on the base's routed layout
#
# Starts from a copy of the base's final database ("F4", read only) and applies
# the plan of scripts/feco_cones.py: the release 1.1 synthesis's fan-in cones of
# the key points whose logic changed, as new cells (prefix rate_) that read the
# base's own nets of equal function; each changed key point's pin moves to its
# new cone, and the old gates left without loads are swept. Only the new cells
# are placed (every other cell locked), and only the nets whose pins changed are
# routed again. Timing repair may touch only the paths through the change: the
# new cells and the cells in the changed key points' fan-in. Clock cells,
# registers, macros, pins and the outline stay as they are.

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/hold.tcl
source $::env(FLOW_LIB)/eco.tcl
source $::env(FLOW_LIB)/feco.tcl

set_thread_count $thread_count
source $::env(RATE_PLAN)

# Rounds of repair at most, the percent of area that 1 % of the period is worth
# in the repair of the change, and the rounds that only size cells after the
# first: buffers and moved cells count against the change, sizes do not
set rate_repair_rounds 7
set rate_area_per_period 20
set rate_sizing_rounds 3
puts "flow: plan of [llength $feco_reconnect] key points, [llength $feco_cells] new cells, [llength $feco_nets] new nets"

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

# The key points' paths before the change, with the release 1.0 logic
feco_extract [stage_file rate_start.spef]
set before [feco_keypoint_slacks [feco_keypoint_pins $feco_reconnect]]
feco_write_slacks [stage_file rate_keypoints_before.txt] "before (the base, release 1.0 logic)" $before
lassign [feco_worst $before] setup_before hold_before
lassign [feco_checks] base_setup base_hold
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
set removed [feco_sweep [dict get $applied old] touched]
puts "flow: [llength $new_cells] cells added, [llength $removed] old gates swept"
set out [open [stage_file rate_swept.txt] w]
puts $out "# gates of the old cones that drove nothing after the change, taken out: instance master"
foreach entry $removed {
  puts $out $entry
}
close $out

# Place the new cells near their neighbours, then legalise them alone
feco_seed_places $new_cells
set locked [lock_all_but $new_cells]
detailed_placement
unlock $locked
check_placement
global_connect

# Route every net whose pins changed, and every net of a new or moved cell
feco_route_again $start [dict values $touched] 1_rate

# Time the changed layout; save before extraction, which may drop the router's patches
save_stage 1_rate
feco_extract [stage_file 1_rate.spef]
lassign [feco_checks] setup_slack hold_slack limits
puts [format "flow: after the change: worst setup %.2f ps at SS, hold %.2f ps at FF, %d slew or capacitance violations" \
  $setup_slack $hold_slack $limits]
report_check_types -max_slew -max_capacitance -violators > [stage_file 1_rate.limits.txt]
report_checks -path_delay max -scenes $setup_corner -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} > [stage_file 1_rate.unrepaired.txt]

# Repair in rounds while a check fails, on the paths through the change alone
# Every net and cell outside the changed key points' fan-in is held dont_touch
# and locked, so repair buffers and sizes only the new cones and the cells that
# feed them; registers, clock cells and macros stay held and locked, no register
# is copied and the clock tree is not touched. Only the new and the repair's
# cells, and fan-in cells that a new size no longer fits, are legalised, and the
# nets whose pins changed are routed again.
set keypoint_iterms [feco_keypoint_iterms $feco_reconnect]
# The base's own holds (port, scan enable and scan out buffers, port nets) stay
set held [feco_held]
# The change's cones are small beside the core, which has room: area is cheap
# against period here, and the repair runs its longer effort.
set_opt_config -effort high -area_per_period $rate_area_per_period -copy_registers off
for {set round 1} {$round <= $rate_repair_rounds && ($setup_slack < 0 || $hold_slack < 0 || $limits > 0)} {incr round} {
  set round_start [snapshot_instances]
  set change_nets [feco_fanin_nets $keypoint_iterms]
  puts "flow: repair round $round may edit [llength $change_nets] nets in the fan-in of the changed key points"
  set editable [feco_without [allow_edits_on $change_nets] $held]
  feco_hold $held
  set locked [lock_all_but [concat $editable [feco_new_cells $start]]]
  global_route -start_incremental
  if {$setup_slack < 0} {
    # the first round swaps thresholds and sizes only within a cell's area, which
    # moves no cell; the next ones size freely; the later ones may also clone
    # gates, and the repair's steps for that buffer a few nets. A full buffering
    # pass put 655 buffers on the credit path's cone to win its last 17 ps;
    # this took 33 for 25 ps on the same database.
    set_opt_config -limit_sizing_area [expr {$round == 1 ? 1.0 : 100.0}]
    set moves [expr {$round <= $rate_sizing_rounds + 1 ? {-skip_buffering -skip_gate_cloning} : {-skip_buffering}}]
    repair_timing -setup -skip_cell_moves -skip_last_gasp {*}$moves
  }
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
  if {$limits > 0} {
    repair_design
  }
  allow_all_edits
  feco_hold $held
  # only the new cells and the cells that took a new size may move
  unlock $locked
  set locked [lock_all_but [concat [feco_new_cells $start] [feco_resized_cells $round_start]]]
  detailed_placement
  unlock $locked
  global_connect
  feco_route_again $round_start {} 1_rate
  save_stage 1_rate
  feco_extract [stage_file 1_rate.spef]
  lassign [feco_checks] setup_slack hold_slack limits
  puts [format "flow: after repair round %d: worst setup %.2f ps at SS, hold %.2f ps at FF, %d slew or capacitance violations" \
    $round $setup_slack $hold_slack $limits]
}

# Count the changes against the base, fill apart, and keep what the final stage needs
set counts [count_changes $start [stage_file 1_rate.changes.txt]]
puts "flow: changes $counts"
write_snapshot [stage_file 1_rate.start.txt] $start
write_entries [stage_file 1_rate.fill.txt] $fill
report_stage_timing [stage_file 1_rate.timing.txt]
if {$setup_slack < 0 || $hold_slack < 0 || $limits > 0} {
  error [format "the change misses timing after %d repair rounds: setup %.2f ps, hold %.2f ps, %d limit violations" \
    $rate_repair_rounds $setup_slack $hold_slack $limits]
}
